module brf_corr
  import brf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_valid,
  input  logic [23:0] wr_data,
  input  logic [8:0] wr_word,
  input  logic [6:0] wr_band,
  input  logic wr_first,
  input  logic [10:0] frm_length,
  input  logic [7:0] frm_bands,
  input  logic frame_start,
  input  logic [15:0] frame_count,
  input  logic band_done,
  input  logic [6:0] band_done_band,
  input  logic [11:0] band_done_base,
  input  logic refit_enable,
  input  logic ref_band,
  input  logic [3:0] refit_stride,
  input  logic [15:0] peak_threshold,
  output logic corr_rd_req,
  output logic [11:0] corr_rd_addr,
  input  logic corr_rd_gnt,
  input  logic corr_rd_valid,
  input  logic [23:0] corr_rd_data,
  output logic ws_men,
  output logic ws_wen,
  output logic ws_ren,
  output logic [7:0] ws_addr,
  output logic [63:0] ws_din,
  input  logic [63:0] ws_dout,
  output logic sc_men,
  output logic sc_wen,
  output logic sc_ren,
  output logic [5:0] sc_addr,
  output logic [63:0] sc_din,
  input  logic [63:0] sc_dout,
  output logic meas_valid,
  output logic [6:0] meas_band,
  output logic [15:0] meas_frame,
  output logic meas_last,
  output logic meas_keystone_ok,
  output logic [95:0] meas_shift,
  output logic smile_valid,
  output logic smile_ok,
  output logic [79:0] smile_shift,
  output logic corr_overrun,
  output logic frame_dropped,
  output logic [15:0] dropped_frame
);

  // a second butterfly would not raise the refit rate, because band selection and the
  // single-port scratch set it, so the correlator is built for one
  if (BUTTERFLIES != 1) begin : g_butterflies
    $fatal(1, "brf_corr implements exactly one butterfly");
  end

  // datapath clock, stopped while the correlator has no work
  logic active;
  logic engine_active;
  logic fetch_busy;
  logic copy_busy;
  logic gclk;

  // a stopped task can leave the window copy and its store reads unfinished, so they keep the
  // clock running until they end
  assign active = engine_active || copy_busy || fetch_busy;

  brf_cg u_cg (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // sram read data
  logic [63:0] ws_q;
  logic [63:0] sc_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ws_q <= '0;
      sc_q <= '0;
    end else begin
      ws_q <= ws_dout;
      sc_q <= sc_dout;
    end
  end

  // scheduler
  logic sampling;
  logic [9:0] column_position [5];
  logic copy_start;
  logic [11:0] copy_line;
  logic [9:0] copy_window [6];
  logic [2:0] region_free;
  logic copy_pair_done;
  logic copy_done;
  logic load_start;
  logic [1:0] load_source;
  logic [7:0] load_base;
  logic [2:0] load_column_a;
  logic [2:0] load_column_b;
  logic [6:0] load_column_limit;
  logic [11:0] load_line;
  logic [9:0] load_start_a;
  logic [9:0] load_start_b;
  logic load_done;
  logic bfly_start;
  logic bfly_inverse;
  logic bfly_half;
  logic bfly_done;
  logic xpow_start;
  logic xpow_reference;
  logic xpow_centre;
  logic [7:0] xpow_base_a;
  logic [7:0] xpow_base_b;
  logic xpow_done;
  logic peak_start;
  logic [10:0] peak_limit;
  logic peak_done;
  logic [15:0] peak_shift_a;
  logic [15:0] peak_shift_b;
  logic peak_ok_a;
  logic peak_ok_b;
  logic [2:0] phase;

  brf_corr_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .frm_length(frm_length),
    .frm_bands(frm_bands),
    .frame_start(frame_start),
    .frame_count(frame_count),
    .band_done(band_done),
    .band_done_band(band_done_band),
    .band_done_base(band_done_base),
    .refit_enable(refit_enable),
    .ref_band(ref_band),
    .refit_stride(refit_stride),
    .sampling(sampling),
    .column_position(column_position),
    .copy_start(copy_start),
    .copy_line(copy_line),
    .copy_window(copy_window),
    .region_free(region_free),
    .copy_busy(copy_busy),
    .copy_pair_done(copy_pair_done),
    .copy_done(copy_done),
    .load_start(load_start),
    .load_source(load_source),
    .load_base(load_base),
    .load_column_a(load_column_a),
    .load_column_b(load_column_b),
    .load_column_limit(load_column_limit),
    .load_line(load_line),
    .load_start_a(load_start_a),
    .load_start_b(load_start_b),
    .load_done(load_done),
    .bfly_start(bfly_start),
    .bfly_inverse(bfly_inverse),
    .bfly_half(bfly_half),
    .bfly_done(bfly_done),
    .xpow_start(xpow_start),
    .xpow_reference(xpow_reference),
    .xpow_centre(xpow_centre),
    .xpow_base_a(xpow_base_a),
    .xpow_base_b(xpow_base_b),
    .xpow_done(xpow_done),
    .peak_start(peak_start),
    .peak_limit(peak_limit),
    .peak_done(peak_done),
    .peak_shift_a(peak_shift_a),
    .peak_shift_b(peak_shift_b),
    .peak_ok_a(peak_ok_a),
    .peak_ok_b(peak_ok_b),
    .phase(phase),
    .meas_valid(meas_valid),
    .meas_band(meas_band),
    .meas_frame(meas_frame),
    .meas_last(meas_last),
    .meas_keystone_ok(meas_keystone_ok),
    .meas_shift(meas_shift),
    .smile_valid(smile_valid),
    .smile_ok(smile_ok),
    .smile_shift(smile_shift),
    .corr_overrun(corr_overrun),
    .frame_dropped(frame_dropped),
    .dropped_frame(dropped_frame),
    .active(engine_active)
  );

  // column samples from the receiver's write stream
  logic col_ws_req;
  logic [7:0] col_ws_addr;
  logic [63:0] col_ws_wdata;
  logic col_ws_gnt;

  brf_corr_colsamp u_colsamp (
    .clk(clk),
    .rst_n(rst_n),
    .sampling(sampling),
    .position(column_position),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_word(wr_word),
    .wr_band(wr_band),
    .ws_req(col_ws_req),
    .ws_addr(col_ws_addr),
    .ws_wdata(col_ws_wdata),
    .ws_gnt(col_ws_gnt)
  );

  // store reads for the window copy and the reference band
  logic [1:0] job_req;
  logic [11:0] job_base [2];
  logic [9:0] job_start_a [2];
  logic [9:0] job_start_b [2];
  logic [1:0] job_gnt;
  logic quad_valid;
  logic quad_owner;
  logic [47:0] quad_data;
  logic copy_pop;
  logic load_pop;

  brf_corr_fetch u_fetch (
    .clk(gclk),
    .rst_n(rst_n),
    .job_req(job_req),
    .job_base(job_base),
    .job_start_a(job_start_a),
    .job_start_b(job_start_b),
    .job_gnt(job_gnt),
    .busy(fetch_busy),
    .quad_valid(quad_valid),
    .quad_owner(quad_owner),
    .quad_data(quad_data),
    .quad_pop(quad_owner ? load_pop : copy_pop),
    .corr_rd_req(corr_rd_req),
    .corr_rd_addr(corr_rd_addr),
    .corr_rd_gnt(corr_rd_gnt),
    .corr_rd_valid(corr_rd_valid),
    .corr_rd_data(corr_rd_data)
  );

  logic copy_ws_req;
  logic [7:0] copy_ws_addr;
  logic [63:0] copy_ws_wdata;
  logic copy_ws_gnt;

  brf_corr_copy u_copy (
    .clk(gclk),
    .rst_n(rst_n),
    .start(copy_start),
    .base(copy_line),
    .window_start(copy_window),
    .region_free(region_free),
    .busy(copy_busy),
    .pair_done(copy_pair_done),
    .done(copy_done),
    .job_req(job_req[0]),
    .job_base(job_base[0]),
    .job_start_a(job_start_a[0]),
    .job_start_b(job_start_b[0]),
    .job_gnt(job_gnt[0]),
    .quad_valid(quad_valid && !quad_owner),
    .quad_data(quad_data),
    .quad_pop(copy_pop),
    .ws_req(copy_ws_req),
    .ws_addr(copy_ws_addr),
    .ws_wdata(copy_ws_wdata),
    .ws_gnt(copy_ws_gnt)
  );

  // transform input
  logic load_ws_req;
  logic [7:0] load_ws_addr;
  logic load_sc_req;
  logic [5:0] load_sc_addr;
  logic [63:0] load_sc_wdata;

  brf_corr_load u_load (
    .clk(gclk),
    .rst_n(rst_n),
    .start(load_start),
    .source(load_source),
    .base(load_base),
    .column_a(load_column_a),
    .column_b(load_column_b),
    .column_limit(load_column_limit),
    .line(load_line),
    .start_a(load_start_a),
    .start_b(load_start_b),
    .done(load_done),
    .job_req(job_req[1]),
    .job_base(job_base[1]),
    .job_start_a(job_start_a[1]),
    .job_start_b(job_start_b[1]),
    .job_gnt(job_gnt[1]),
    .quad_valid(quad_valid && quad_owner),
    .quad_data(quad_data),
    .quad_pop(load_pop),
    .ws_req(load_ws_req),
    .ws_addr(load_ws_addr),
    .ws_rdata(ws_q),
    .sc_req(load_sc_req),
    .sc_addr(load_sc_addr),
    .sc_wdata(load_sc_wdata)
  );

  // butterfly, and the complex multiplier it lends to the cross-power step
  logic bfly_sc_req;
  logic bfly_sc_we;
  logic [5:0] bfly_sc_addr;
  logic [63:0] bfly_sc_wdata;
  logic signed [16:0] bfly_x_re;
  logic signed [16:0] bfly_x_im;
  logic signed [15:0] bfly_c_re;
  logic signed [15:0] bfly_c_im;
  logic signed [15:0] bfly_c_imn;
  logic signed [35:0] mul_p_re;
  logic signed [35:0] mul_p_im;

  brf_corr_bfly u_bfly (
    .clk(gclk),
    .rst_n(rst_n),
    .start(bfly_start),
    .inverse(bfly_inverse),
    .half(bfly_half),
    .done(bfly_done),
    .sc_req(bfly_sc_req),
    .sc_we(bfly_sc_we),
    .sc_addr(bfly_sc_addr),
    .sc_wdata(bfly_sc_wdata),
    .sc_rdata(sc_q),
    .mul_x_re(bfly_x_re),
    .mul_x_im(bfly_x_im),
    .mul_c_re(bfly_c_re),
    .mul_c_im(bfly_c_im),
    .mul_c_imn(bfly_c_imn),
    .mul_p_re(mul_p_re),
    .mul_p_im(mul_p_im)
  );

  logic xpow_busy;
  logic xpow_sc_req;
  logic xpow_sc_we;
  logic [5:0] xpow_sc_addr;
  logic [63:0] xpow_sc_wdata;
  logic xpow_ws_req;
  logic xpow_ws_we;
  logic [7:0] xpow_ws_addr;
  logic [63:0] xpow_ws_wdata;
  logic signed [16:0] xpow_x_re;
  logic signed [16:0] xpow_x_im;
  logic signed [15:0] xpow_c_re;
  logic signed [15:0] xpow_c_im;
  logic signed [15:0] xpow_c_imn;

  brf_corr_xpow u_xpow (
    .clk(gclk),
    .rst_n(rst_n),
    .start(xpow_start),
    .reference(xpow_reference),
    .centre(xpow_centre),
    .base_a(xpow_base_a),
    .base_b(xpow_base_b),
    .done(xpow_done),
    .busy(xpow_busy),
    .sc_req(xpow_sc_req),
    .sc_we(xpow_sc_we),
    .sc_addr(xpow_sc_addr),
    .sc_wdata(xpow_sc_wdata),
    .sc_rdata(sc_q),
    .ws_req(xpow_ws_req),
    .ws_we(xpow_ws_we),
    .ws_addr(xpow_ws_addr),
    .ws_wdata(xpow_ws_wdata),
    .ws_rdata(ws_q),
    .mul_x_re(xpow_x_re),
    .mul_x_im(xpow_x_im),
    .mul_c_re(xpow_c_re),
    .mul_c_im(xpow_c_im),
    .mul_c_imn(xpow_c_imn),
    .mul_p_re(mul_p_re),
    .mul_p_im(mul_p_im)
  );

  logic cross_phase;

  assign cross_phase = phase == 3'd3;

  // the multiplier inputs follow the cross-power unit's busy flag rather than the phase decode,
  // which keeps their select loads off the scheduler's state; the butterfly is idle meanwhile
  brf_corr_cmul u_cmul (
    .clk(gclk),
    .rst_n(rst_n),
    .x_re(xpow_busy ? xpow_x_re : bfly_x_re),
    .x_im(xpow_busy ? xpow_x_im : bfly_x_im),
    .c_re(xpow_busy ? xpow_c_re : bfly_c_re),
    .c_im(xpow_busy ? xpow_c_im : bfly_c_im),
    .c_imn(xpow_busy ? xpow_c_imn : bfly_c_imn),
    .round(!xpow_busy),
    .p_re(mul_p_re),
    .p_im(mul_p_im)
  );

  logic peak_sc_req;
  logic [5:0] peak_sc_addr;

  brf_corr_peak u_peak (
    .clk(gclk),
    .rst_n(rst_n),
    .start(peak_start),
    .threshold(peak_threshold),
    .limit(peak_limit),
    .done(peak_done),
    .sc_req(peak_sc_req),
    .sc_addr(peak_sc_addr),
    .sc_rdata(sc_q),
    .shift_a(peak_shift_a),
    .shift_b(peak_shift_b),
    .ok_a(peak_ok_a),
    .ok_b(peak_ok_b)
  );

  // scratch port, one owner per phase
  always_comb begin
    sc_men = 1'b0;
    sc_wen = 1'b0;
    sc_addr = '0;
    sc_din = '0;
    case (phase)
      3'd1: begin
        sc_men = load_sc_req;
        sc_wen = load_sc_req;
        sc_addr = load_sc_addr;
        sc_din = load_sc_wdata;
      end
      3'd2, 3'd4: begin
        sc_men = bfly_sc_req;
        sc_wen = bfly_sc_we;
        sc_addr = bfly_sc_addr;
        sc_din = bfly_sc_wdata;
      end
      3'd3: begin
        sc_men = xpow_sc_req;
        sc_wen = xpow_sc_we;
        sc_addr = xpow_sc_addr;
        sc_din = xpow_sc_wdata;
      end
      3'd5: begin
        sc_men = peak_sc_req;
        sc_addr = peak_sc_addr;
      end
      default: begin
      end
    endcase
    sc_ren = sc_men && !sc_wen;
  end

  // workspace port, engine first, then column samples, then the window copy
  logic engine_ws_req;
  logic engine_ws_we;
  logic [7:0] engine_ws_addr;
  logic [63:0] engine_ws_wdata;

  always_comb begin
    engine_ws_req = 1'b0;
    engine_ws_we = 1'b0;
    engine_ws_addr = load_ws_addr;
    engine_ws_wdata = xpow_ws_wdata;
    if (phase == 3'd1) begin
      engine_ws_req = load_ws_req;
    end
    if (cross_phase) begin
      engine_ws_req = xpow_ws_req;
      engine_ws_we = xpow_ws_we;
      engine_ws_addr = xpow_ws_addr;
    end
    col_ws_gnt = !engine_ws_req && col_ws_req;
    copy_ws_gnt = !engine_ws_req && !col_ws_req && copy_ws_req;
    ws_men = engine_ws_req || col_ws_req || copy_ws_req;
    ws_wen = engine_ws_req ? engine_ws_we : 1'b1;
    ws_addr = engine_ws_req ? engine_ws_addr : (col_ws_req ? col_ws_addr : copy_ws_addr);
    ws_din = engine_ws_req ? engine_ws_wdata : (col_ws_req ? col_ws_wdata : copy_ws_wdata);
    ws_ren = ws_men && !ws_wen;
  end

endmodule

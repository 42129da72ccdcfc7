module brf_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        sens_clk,
  input  logic [23:0] sens_pix,
  input  logic        sens_valid,
  input  logic        sens_sof,

  output logic        out_clk,
  output logic [23:0] out_pix,
  output logic        out_valid,
  output logic        out_sof,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // clocks and resets
  logic         sens_clock;
  logic         spi_clock;
  logic         clk_div2;
  logic         div2_phase;
  logic         core_rst_n;
  logic         pipe_rst_n;
  logic         rx_rst_n;
  logic         sens_rst_n;
  logic         spi_rst_n;
  logic         spi_clear_n;

  // register port
  logic         req_toggle;
  logic         req_write;
  logic         req_commit;
  logic [6:0]   req_addr;
  logic [15:0]  req_data;
  logic         ack_toggle;
  logic [15:0]  read_data;

  // control registers
  logic         rx_reset;
  logic         pipe_reset;
  logic         refit_enable;
  logic         ref_band;
  logic         bist_start;
  logic         bist_march_x;
  logic [10:0]  line_length;
  logic [7:0]   band_count;
  logic [2:0]   refit_smooth;
  logic [3:0]   refit_stride;
  logic [15:0]  peak_threshold;
  logic [15:0]  scale1;
  logic [15:0]  scale2;

  // coefficient port of the register file
  logic         sp_req;
  logic         sp_we;
  logic [7:0]   sp_addr;
  logic [63:0]  sp_wdata;
  logic         sp_gnt;
  logic         sp_rvalid;
  logic [63:0]  sp_rdata;

  // memory test
  logic         bist_running;
  logic         bist_done;
  logic [12:0]  bist_fail;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic         bist_bg;
  logic [12:0]  collar_fail;

  // receiver
  logic         wr_valid;
  logic [23:0]  wr_data;
  logic [8:0]   wr_word;
  logic [6:0]   wr_band;
  logic         wr_first;
  logic         wr_band_last;
  logic         wr_frame_last;
  logic [10:0]  frm_length;
  logic [7:0]   frm_bands;
  logic         frame_start;
  logic [15:0]  frame_count;
  logic         err_early_sof;
  logic         drop_pulse;
  logic [16:0]  frame_cycles;

  // band store
  logic         band_done;
  logic [6:0]   band_done_band;
  logic [11:0]  band_done_base;
  logic         corr_rd_req;
  logic [11:0]  corr_rd_addr;
  logic         corr_rd_gnt;
  logic         corr_rd_valid;
  logic [23:0]  corr_rd_data;
  logic [9:0]   strip_men;
  logic [9:0]   strip_wen;
  logic [9:0]   strip_ren;
  logic [79:0]  strip_addr;
  logic [319:0] strip_din;
  logic [319:0] strip_dout;
  logic [9:0]   strip_bist_en;
  logic [9:0]   strip_bist_men;
  logic [9:0]   strip_bist_wen;
  logic [9:0]   strip_bist_ren;
  logic [79:0]  strip_bist_addr;
  logic [319:0] strip_bist_din;

  // warp
  logic         pair_start;
  logic [6:0]   pair_band;
  logic         pair_first;
  logic         pair_last;
  logic         warp_ready;
  logic         run_valid;
  logic [9:0]   run_x;
  logic         run_sof;
  logic [10:0]  rd_length;
  logic [119:0] win_a;
  logic [119:0] win_b;
  logic [119:0] win_c;
  logic [119:0] win_d;
  logic         pos_valid;
  logic         pos_sof;
  logic         pos_odd;
  logic [3:0]   pos0_r0_line0;
  logic [3:0]   pos0_r1_line0;
  logic [3:0]   pos0_r0_line1;
  logic [3:0]   pos0_r1_line1;
  logic         pos0_sel_b0;
  logic         pos0_sel_b1;
  logic [7:0]   pos0_fx;
  logic [7:0]   pos0_fy;
  logic [3:0]   pos1_r0_line0;
  logic [3:0]   pos1_r1_line0;
  logic [3:0]   pos1_r0_line1;
  logic [3:0]   pos1_r1_line1;
  logic         pos1_sel_b0;
  logic         pos1_sel_b1;
  logic [7:0]   pos1_fx;
  logic [7:0]   pos1_fy;

  // coefficient SRAM
  logic         coef_men;
  logic         coef_wen;
  logic         coef_ren;
  logic [7:0]   coef_addr;
  logic [63:0]  coef_din;
  logic [63:0]  coef_dout;
  logic         coef_bist_en;
  logic         coef_bist_men;
  logic         coef_bist_wen;
  logic         coef_bist_ren;
  logic [7:0]   coef_bist_addr;
  logic [63:0]  coef_bist_din;

  // lanes, binner, output port
  logic         lane_valid;
  logic         lane_sof;
  logic         lane_odd;
  logic [11:0]  lane0_pix;
  logic [11:0]  lane1_pix;
  logic         bin_valid;
  logic         bin_sof;
  logic         bin_odd;
  logic [11:0]  bin_pix;
  logic [23:0]  out_pix_q;
  logic         out_valid_q;
  logic         out_sof_q;
  logic [7:0]   scan_out;

  // correlator and refit
  logic         ws_men;
  logic         ws_wen;
  logic         ws_ren;
  logic [7:0]   ws_addr;
  logic [63:0]  ws_din;
  logic [63:0]  ws_dout;
  logic         ws_bist_en;
  logic         ws_bist_men;
  logic         ws_bist_wen;
  logic         ws_bist_ren;
  logic [7:0]   ws_bist_addr;
  logic [63:0]  ws_bist_din;
  logic         sc_men;
  logic         sc_wen;
  logic         sc_ren;
  logic [5:0]   sc_addr;
  logic [63:0]  sc_din;
  logic [63:0]  sc_dout;
  logic         sc_bist_en;
  logic         sc_bist_men;
  logic         sc_bist_wen;
  logic         sc_bist_ren;
  logic [5:0]   sc_bist_addr;
  logic [63:0]  sc_bist_din;
  logic         meas_valid;
  logic [6:0]   meas_band;
  logic [15:0]  meas_frame;
  logic         meas_last;
  logic         meas_keystone_ok;
  logic [95:0]  meas_shift;
  logic         smile_valid;
  logic         smile_ok;
  logic [79:0]  smile_shift;
  logic         corr_overrun;
  logic         frame_dropped;
  logic [15:0]  dropped_frame;
  logic         rf_req;
  logic         rf_we;
  logic [7:0]   rf_addr;
  logic [63:0]  rf_wdata;
  logic         rf_gnt;
  logic         rf_rvalid;
  logic [63:0]  rf_rdata;
  logic [7:0]   refit_count;

  brf_clkrst u_clkrst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sens_clk_pad(sens_clk),
    .spi_sclk_pad(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .rx_reset(rx_reset),
    .pipe_reset(pipe_reset),
    .sens_clk(sens_clock),
    .spi_sclk(spi_clock),
    .clk_div2(clk_div2),
    .div2_phase(div2_phase),
    .out_clk(out_clk),
    .core_rst_n(core_rst_n),
    .pipe_rst_n(pipe_rst_n),
    .rx_rst_n(rx_rst_n),
    .sens_rst_n(sens_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_clear_n(spi_clear_n)
  );

  // control
  brf_spi u_spi (
    .spi_sclk(spi_clock),
    .spi_rst_n(spi_rst_n),
    .spi_clear_n(spi_clear_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_commit(req_commit),
    .req_addr(req_addr),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .read_data(read_data)
  );

  brf_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_commit(req_commit),
    .req_addr(req_addr),
    .req_data(req_data),
    .ack_toggle(ack_toggle),
    .read_data(read_data),
    .rx_reset(rx_reset),
    .pipe_reset(pipe_reset),
    .refit_enable(refit_enable),
    .ref_band(ref_band),
    .bist_start(bist_start),
    .bist_march_x(bist_march_x),
    .line_length(line_length),
    .band_count(band_count),
    .refit_smooth(refit_smooth),
    .refit_stride(refit_stride),
    .peak_threshold(peak_threshold),
    .scale1(scale1),
    .scale2(scale2),
    .sp_req(sp_req),
    .sp_we(sp_we),
    .sp_addr(sp_addr),
    .sp_wdata(sp_wdata),
    .sp_gnt(sp_gnt),
    .sp_rvalid(sp_rvalid),
    .sp_rdata(sp_rdata),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .corr_overrun(corr_overrun),
    .frame_error(err_early_sof),
    .frame_drop(drop_pulse),
    .frame_count(frame_count),
    .refit_count(refit_count),
    .frame_cycles(frame_cycles)
  );

  // imaging
  brf_rx u_rx (
    .sens_clk(sens_clock),
    .sens_rst_n(sens_rst_n),
    .sens_pix(sens_pix),
    .sens_valid(sens_valid),
    .sens_sof(sens_sof),
    .clk(clk),
    .rst_n(rx_rst_n),
    .pipe_rst_n(pipe_rst_n),
    .line_length(line_length),
    .band_count(band_count),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_word(wr_word),
    .wr_band(wr_band),
    .wr_first(wr_first),
    .wr_band_last(wr_band_last),
    .wr_frame_last(wr_frame_last),
    .frm_length(frm_length),
    .frm_bands(frm_bands),
    .frame_start(frame_start),
    .frame_count(frame_count),
    .err_early_sof(err_early_sof),
    .drop_pulse(drop_pulse),
    .frame_cycles(frame_cycles),
    .frame_cycles_valid()
  );

  brf_store u_store (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_band(wr_band),
    .wr_first(wr_first),
    .wr_band_last(wr_band_last),
    .wr_frame_last(wr_frame_last),
    .frm_length(frm_length),
    .frm_bands(frm_bands),
    .band_done(band_done),
    .band_done_band(band_done_band),
    .band_done_base(band_done_base),
    .corr_rd_req(corr_rd_req),
    .corr_rd_addr(corr_rd_addr),
    .corr_rd_gnt(corr_rd_gnt),
    .corr_rd_valid(corr_rd_valid),
    .corr_rd_data(corr_rd_data),
    .strip_men(strip_men),
    .strip_wen(strip_wen),
    .strip_ren(strip_ren),
    .strip_addr(strip_addr),
    .strip_din(strip_din),
    .strip_dout(strip_dout),
    .pair_start(pair_start),
    .pair_band(pair_band),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .warp_ready(warp_ready),
    .run_valid(run_valid),
    .run_x(run_x),
    .run_sof(run_sof),
    .rd_length(rd_length),
    .win_a(win_a),
    .win_b(win_b),
    .win_c(win_c),
    .win_d(win_d)
  );

  // the coefficient port serves SPI while pipe_reset is set, so the warp
  // takes the core reset as well as the pipeline reset
  brf_warp u_warp (
    .clk(clk),
    .rst_n(core_rst_n),
    .pipe_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .pair_start(pair_start),
    .pair_band(pair_band),
    .pair_first(pair_first),
    .pair_last(pair_last),
    .warp_ready(warp_ready),
    .run_valid(run_valid),
    .run_x(run_x),
    .run_sof(run_sof),
    .rd_length(rd_length),
    .pos_valid(pos_valid),
    .pos_sof(pos_sof),
    .pos_odd(pos_odd),
    .pos0_r0_line0(pos0_r0_line0),
    .pos0_r1_line0(pos0_r1_line0),
    .pos0_r0_line1(pos0_r0_line1),
    .pos0_r1_line1(pos0_r1_line1),
    .pos0_sel_b0(pos0_sel_b0),
    .pos0_sel_b1(pos0_sel_b1),
    .pos0_fx(pos0_fx),
    .pos0_fy(pos0_fy),
    .pos1_r0_line0(pos1_r0_line0),
    .pos1_r1_line0(pos1_r1_line0),
    .pos1_r0_line1(pos1_r0_line1),
    .pos1_r1_line1(pos1_r1_line1),
    .pos1_sel_b0(pos1_sel_b0),
    .pos1_sel_b1(pos1_sel_b1),
    .pos1_fx(pos1_fx),
    .pos1_fy(pos1_fy),
    .coef_men(coef_men),
    .coef_wen(coef_wen),
    .coef_ren(coef_ren),
    .coef_addr(coef_addr),
    .coef_din(coef_din),
    .coef_dout(coef_dout),
    .rf_req(rf_req),
    .rf_we(rf_we),
    .rf_addr(rf_addr),
    .rf_wdata(rf_wdata),
    .rf_gnt(rf_gnt),
    .rf_rvalid(rf_rvalid),
    .rf_rdata(rf_rdata),
    .sp_req(sp_req),
    .sp_we(sp_we),
    .sp_addr(sp_addr),
    .sp_wdata(sp_wdata),
    .sp_gnt(sp_gnt),
    .sp_rvalid(sp_rvalid),
    .sp_rdata(sp_rdata)
  );

  brf_lane u_lane0 (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .in_valid(pos_valid),
    .in_sof(pos_sof),
    .in_odd(pos_odd),
    .in_r0_line0(pos0_r0_line0),
    .in_r1_line0(pos0_r1_line0),
    .in_r0_line1(pos0_r0_line1),
    .in_r1_line1(pos0_r1_line1),
    .in_sel_b0(pos0_sel_b0),
    .in_sel_b1(pos0_sel_b1),
    .in_fx(pos0_fx),
    .in_fy(pos0_fy),
    .win0(win_a),
    .win1(win_b),
    .win2(win_c),
    .out_valid(lane_valid),
    .out_sof(lane_sof),
    .out_odd(lane_odd),
    .out_pix(lane0_pix)
  );

  // lane 1 runs in step with lane 0, so its own flags are left open
  brf_lane u_lane1 (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .in_valid(pos_valid),
    .in_sof(pos_sof),
    .in_odd(pos_odd),
    .in_r0_line0(pos1_r0_line0),
    .in_r1_line0(pos1_r1_line0),
    .in_r0_line1(pos1_r0_line1),
    .in_r1_line1(pos1_r1_line1),
    .in_sel_b0(pos1_sel_b0),
    .in_sel_b1(pos1_sel_b1),
    .in_fx(pos1_fx),
    .in_fy(pos1_fy),
    .win0(win_b),
    .win1(win_c),
    .win2(win_d),
    .out_valid(),
    .out_sof(),
    .out_odd(),
    .out_pix(lane1_pix)
  );

  brf_binner u_binner (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .in_valid(lane_valid),
    .in_sof(lane_sof),
    .in_odd(lane_odd),
    .in_pix0(lane0_pix),
    .in_pix1(lane1_pix),
    .bin_valid(bin_valid),
    .bin_sof(bin_sof),
    .bin_odd(bin_odd),
    .bin_pix(bin_pix)
  );

  brf_tx u_tx (
    .clk(clk),
    .clk_div2(clk_div2),
    .rst_n(core_rst_n),
    .pipe_rst_n(pipe_rst_n),
    .div2_phase(div2_phase),
    .bin_valid(bin_valid),
    .bin_sof(bin_sof),
    .bin_odd(bin_odd),
    .bin_pix(bin_pix),
    .out_pix_q(out_pix_q),
    .out_valid_q(out_valid_q),
    .out_sof_q(out_sof_q)
  );

  // correlator
  brf_corr u_corr (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_word(wr_word),
    .wr_band(wr_band),
    .wr_first(wr_first),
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
    .peak_threshold(peak_threshold),
    .corr_rd_req(corr_rd_req),
    .corr_rd_addr(corr_rd_addr),
    .corr_rd_gnt(corr_rd_gnt),
    .corr_rd_valid(corr_rd_valid),
    .corr_rd_data(corr_rd_data),
    .ws_men(ws_men),
    .ws_wen(ws_wen),
    .ws_ren(ws_ren),
    .ws_addr(ws_addr),
    .ws_din(ws_din),
    .ws_dout(ws_dout),
    .sc_men(sc_men),
    .sc_wen(sc_wen),
    .sc_ren(sc_ren),
    .sc_addr(sc_addr),
    .sc_din(sc_din),
    .sc_dout(sc_dout),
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
    .dropped_frame(dropped_frame)
  );

  brf_refit u_refit (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .meas_valid(meas_valid),
    .meas_band(meas_band),
    .meas_frame(meas_frame),
    .meas_last(meas_last),
    .meas_keystone_ok(meas_keystone_ok),
    .meas_shift(meas_shift),
    .smile_valid(smile_valid),
    .smile_ok(smile_ok),
    .smile_shift(smile_shift),
    .frame_dropped(frame_dropped),
    .dropped_frame(dropped_frame),
    .refit_smooth(refit_smooth),
    .scale1(scale1),
    .scale2(scale2),
    .rf_req(rf_req),
    .rf_we(rf_we),
    .rf_addr(rf_addr),
    .rf_wdata(rf_wdata),
    .rf_gnt(rf_gnt),
    .rf_rvalid(rf_rvalid),
    .rf_rdata(rf_rdata),
    .refit_count(refit_count)
  );

  // memory test
  brf_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .march_x(bist_march_x),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_bg(bist_bg),
    .collar_fail(collar_fail)
  );

  // band store strips

  brf_sram_256x32 u_strip_0 (
    .clk(clk),
    .men(strip_men[0]),
    .wen(strip_wen[0]),
    .ren(strip_ren[0]),
    .addr(strip_addr[7:0]),
    .din(strip_din[31:0]),
    .dout(strip_dout[31:0]),
    .bist_en(strip_bist_en[0]),
    .bist_men(strip_bist_men[0]),
    .bist_wen(strip_bist_wen[0]),
    .bist_ren(strip_bist_ren[0]),
    .bist_addr(strip_bist_addr[7:0]),
    .bist_din(strip_bist_din[31:0])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_0_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[0]),
    .bist_men(strip_bist_men[0]),
    .bist_wen(strip_bist_wen[0]),
    .bist_ren(strip_bist_ren[0]),
    .bist_addr(strip_bist_addr[7:0]),
    .bist_din(strip_bist_din[31:0]),
    .sram_dout(strip_dout[31:0]),
    .fail(collar_fail[0])
  );

  brf_sram_256x32 u_strip_1 (
    .clk(clk),
    .men(strip_men[1]),
    .wen(strip_wen[1]),
    .ren(strip_ren[1]),
    .addr(strip_addr[15:8]),
    .din(strip_din[63:32]),
    .dout(strip_dout[63:32]),
    .bist_en(strip_bist_en[1]),
    .bist_men(strip_bist_men[1]),
    .bist_wen(strip_bist_wen[1]),
    .bist_ren(strip_bist_ren[1]),
    .bist_addr(strip_bist_addr[15:8]),
    .bist_din(strip_bist_din[63:32])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_1_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[1]),
    .bist_men(strip_bist_men[1]),
    .bist_wen(strip_bist_wen[1]),
    .bist_ren(strip_bist_ren[1]),
    .bist_addr(strip_bist_addr[15:8]),
    .bist_din(strip_bist_din[63:32]),
    .sram_dout(strip_dout[63:32]),
    .fail(collar_fail[1])
  );

  brf_sram_256x32 u_strip_2 (
    .clk(clk),
    .men(strip_men[2]),
    .wen(strip_wen[2]),
    .ren(strip_ren[2]),
    .addr(strip_addr[23:16]),
    .din(strip_din[95:64]),
    .dout(strip_dout[95:64]),
    .bist_en(strip_bist_en[2]),
    .bist_men(strip_bist_men[2]),
    .bist_wen(strip_bist_wen[2]),
    .bist_ren(strip_bist_ren[2]),
    .bist_addr(strip_bist_addr[23:16]),
    .bist_din(strip_bist_din[95:64])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_2_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[2]),
    .bist_men(strip_bist_men[2]),
    .bist_wen(strip_bist_wen[2]),
    .bist_ren(strip_bist_ren[2]),
    .bist_addr(strip_bist_addr[23:16]),
    .bist_din(strip_bist_din[95:64]),
    .sram_dout(strip_dout[95:64]),
    .fail(collar_fail[2])
  );

  brf_sram_256x32 u_strip_3 (
    .clk(clk),
    .men(strip_men[3]),
    .wen(strip_wen[3]),
    .ren(strip_ren[3]),
    .addr(strip_addr[31:24]),
    .din(strip_din[127:96]),
    .dout(strip_dout[127:96]),
    .bist_en(strip_bist_en[3]),
    .bist_men(strip_bist_men[3]),
    .bist_wen(strip_bist_wen[3]),
    .bist_ren(strip_bist_ren[3]),
    .bist_addr(strip_bist_addr[31:24]),
    .bist_din(strip_bist_din[127:96])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_3_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[3]),
    .bist_men(strip_bist_men[3]),
    .bist_wen(strip_bist_wen[3]),
    .bist_ren(strip_bist_ren[3]),
    .bist_addr(strip_bist_addr[31:24]),
    .bist_din(strip_bist_din[127:96]),
    .sram_dout(strip_dout[127:96]),
    .fail(collar_fail[3])
  );

  brf_sram_256x32 u_strip_4 (
    .clk(clk),
    .men(strip_men[4]),
    .wen(strip_wen[4]),
    .ren(strip_ren[4]),
    .addr(strip_addr[39:32]),
    .din(strip_din[159:128]),
    .dout(strip_dout[159:128]),
    .bist_en(strip_bist_en[4]),
    .bist_men(strip_bist_men[4]),
    .bist_wen(strip_bist_wen[4]),
    .bist_ren(strip_bist_ren[4]),
    .bist_addr(strip_bist_addr[39:32]),
    .bist_din(strip_bist_din[159:128])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_4_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[4]),
    .bist_men(strip_bist_men[4]),
    .bist_wen(strip_bist_wen[4]),
    .bist_ren(strip_bist_ren[4]),
    .bist_addr(strip_bist_addr[39:32]),
    .bist_din(strip_bist_din[159:128]),
    .sram_dout(strip_dout[159:128]),
    .fail(collar_fail[4])
  );

  brf_sram_256x32 u_strip_5 (
    .clk(clk),
    .men(strip_men[5]),
    .wen(strip_wen[5]),
    .ren(strip_ren[5]),
    .addr(strip_addr[47:40]),
    .din(strip_din[191:160]),
    .dout(strip_dout[191:160]),
    .bist_en(strip_bist_en[5]),
    .bist_men(strip_bist_men[5]),
    .bist_wen(strip_bist_wen[5]),
    .bist_ren(strip_bist_ren[5]),
    .bist_addr(strip_bist_addr[47:40]),
    .bist_din(strip_bist_din[191:160])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_5_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[5]),
    .bist_men(strip_bist_men[5]),
    .bist_wen(strip_bist_wen[5]),
    .bist_ren(strip_bist_ren[5]),
    .bist_addr(strip_bist_addr[47:40]),
    .bist_din(strip_bist_din[191:160]),
    .sram_dout(strip_dout[191:160]),
    .fail(collar_fail[5])
  );

  brf_sram_256x32 u_strip_6 (
    .clk(clk),
    .men(strip_men[6]),
    .wen(strip_wen[6]),
    .ren(strip_ren[6]),
    .addr(strip_addr[55:48]),
    .din(strip_din[223:192]),
    .dout(strip_dout[223:192]),
    .bist_en(strip_bist_en[6]),
    .bist_men(strip_bist_men[6]),
    .bist_wen(strip_bist_wen[6]),
    .bist_ren(strip_bist_ren[6]),
    .bist_addr(strip_bist_addr[55:48]),
    .bist_din(strip_bist_din[223:192])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_6_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[6]),
    .bist_men(strip_bist_men[6]),
    .bist_wen(strip_bist_wen[6]),
    .bist_ren(strip_bist_ren[6]),
    .bist_addr(strip_bist_addr[55:48]),
    .bist_din(strip_bist_din[223:192]),
    .sram_dout(strip_dout[223:192]),
    .fail(collar_fail[6])
  );

  brf_sram_256x32 u_strip_7 (
    .clk(clk),
    .men(strip_men[7]),
    .wen(strip_wen[7]),
    .ren(strip_ren[7]),
    .addr(strip_addr[63:56]),
    .din(strip_din[255:224]),
    .dout(strip_dout[255:224]),
    .bist_en(strip_bist_en[7]),
    .bist_men(strip_bist_men[7]),
    .bist_wen(strip_bist_wen[7]),
    .bist_ren(strip_bist_ren[7]),
    .bist_addr(strip_bist_addr[63:56]),
    .bist_din(strip_bist_din[255:224])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_7_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[7]),
    .bist_men(strip_bist_men[7]),
    .bist_wen(strip_bist_wen[7]),
    .bist_ren(strip_bist_ren[7]),
    .bist_addr(strip_bist_addr[63:56]),
    .bist_din(strip_bist_din[255:224]),
    .sram_dout(strip_dout[255:224]),
    .fail(collar_fail[7])
  );

  brf_sram_256x32 u_strip_8 (
    .clk(clk),
    .men(strip_men[8]),
    .wen(strip_wen[8]),
    .ren(strip_ren[8]),
    .addr(strip_addr[71:64]),
    .din(strip_din[287:256]),
    .dout(strip_dout[287:256]),
    .bist_en(strip_bist_en[8]),
    .bist_men(strip_bist_men[8]),
    .bist_wen(strip_bist_wen[8]),
    .bist_ren(strip_bist_ren[8]),
    .bist_addr(strip_bist_addr[71:64]),
    .bist_din(strip_bist_din[287:256])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_8_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[8]),
    .bist_men(strip_bist_men[8]),
    .bist_wen(strip_bist_wen[8]),
    .bist_ren(strip_bist_ren[8]),
    .bist_addr(strip_bist_addr[71:64]),
    .bist_din(strip_bist_din[287:256]),
    .sram_dout(strip_dout[287:256]),
    .fail(collar_fail[8])
  );

  brf_sram_256x32 u_strip_9 (
    .clk(clk),
    .men(strip_men[9]),
    .wen(strip_wen[9]),
    .ren(strip_ren[9]),
    .addr(strip_addr[79:72]),
    .din(strip_din[319:288]),
    .dout(strip_dout[319:288]),
    .bist_en(strip_bist_en[9]),
    .bist_men(strip_bist_men[9]),
    .bist_wen(strip_bist_wen[9]),
    .bist_ren(strip_bist_ren[9]),
    .bist_addr(strip_bist_addr[79:72]),
    .bist_din(strip_bist_din[319:288])
  );

  brf_bist_collar #(
    .WIDTH(32),
    .ADDR_BITS(8)
  ) u_strip_9_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(strip_bist_en[9]),
    .bist_men(strip_bist_men[9]),
    .bist_wen(strip_bist_wen[9]),
    .bist_ren(strip_bist_ren[9]),
    .bist_addr(strip_bist_addr[79:72]),
    .bist_din(strip_bist_din[319:288]),
    .sram_dout(strip_dout[319:288]),
    .fail(collar_fail[9])
  );

  // coefficients

  brf_sram_256x64 u_coef_ram (
    .clk(clk),
    .men(coef_men),
    .wen(coef_wen),
    .ren(coef_ren),
    .addr(coef_addr),
    .din(coef_din),
    .dout(coef_dout),
    .bist_en(coef_bist_en),
    .bist_men(coef_bist_men),
    .bist_wen(coef_bist_wen),
    .bist_ren(coef_bist_ren),
    .bist_addr(coef_bist_addr),
    .bist_din(coef_bist_din)
  );

  brf_bist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8)
  ) u_coef_ram_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(coef_bist_en),
    .bist_men(coef_bist_men),
    .bist_wen(coef_bist_wen),
    .bist_ren(coef_bist_ren),
    .bist_addr(coef_bist_addr),
    .bist_din(coef_bist_din),
    .sram_dout(coef_dout),
    .fail(collar_fail[10])
  );

  // correlator workspace

  brf_sram_256x64 u_work_ram (
    .clk(clk),
    .men(ws_men),
    .wen(ws_wen),
    .ren(ws_ren),
    .addr(ws_addr),
    .din(ws_din),
    .dout(ws_dout),
    .bist_en(ws_bist_en),
    .bist_men(ws_bist_men),
    .bist_wen(ws_bist_wen),
    .bist_ren(ws_bist_ren),
    .bist_addr(ws_bist_addr),
    .bist_din(ws_bist_din)
  );

  brf_bist_collar #(
    .WIDTH(64),
    .ADDR_BITS(8)
  ) u_work_ram_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(ws_bist_en),
    .bist_men(ws_bist_men),
    .bist_wen(ws_bist_wen),
    .bist_ren(ws_bist_ren),
    .bist_addr(ws_bist_addr),
    .bist_din(ws_bist_din),
    .sram_dout(ws_dout),
    .fail(collar_fail[11])
  );

  // correlator scratch

  brf_sram_64x64 u_scratch_ram (
    .clk(clk),
    .men(sc_men),
    .wen(sc_wen),
    .ren(sc_ren),
    .addr(sc_addr),
    .din(sc_din),
    .dout(sc_dout),
    .bist_en(sc_bist_en),
    .bist_men(sc_bist_men),
    .bist_wen(sc_bist_wen),
    .bist_ren(sc_bist_ren),
    .bist_addr(sc_bist_addr),
    .bist_din(sc_bist_din)
  );

  brf_bist_collar #(
    .WIDTH(64),
    .ADDR_BITS(6)
  ) u_scratch_ram_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bcast_en(bist_en),
    .bcast_men(bist_men),
    .bcast_wen(bist_wen),
    .bcast_ren(bist_ren),
    .bcast_addr(bist_addr),
    .bcast_bg(bist_bg),
    .bist_en(sc_bist_en),
    .bist_men(sc_bist_men),
    .bist_wen(sc_bist_wen),
    .bist_ren(sc_bist_ren),
    .bist_addr(sc_bist_addr),
    .bist_din(sc_bist_din),
    .sram_dout(sc_dout),
    .fail(collar_fail[12])
  );

  // scan outputs
  // each buffer stands for the end of scan chain i until the flow rewires
  // its input. The input is tied low here, and keep holds the buffer through synthesis
  (* keep *)
  sg13g2_buf_1 u_scan_out_0 (
    .A(1'b0),
    .X(scan_out[0])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_1 (
    .A(1'b0),
    .X(scan_out[1])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_2 (
    .A(1'b0),
    .X(scan_out[2])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_3 (
    .A(1'b0),
    .X(scan_out[3])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_4 (
    .A(1'b0),
    .X(scan_out[4])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_5 (
    .A(1'b0),
    .X(scan_out[5])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_6 (
    .A(1'b0),
    .X(scan_out[6])
  );

  (* keep *)
  sg13g2_buf_1 u_scan_out_7 (
    .A(1'b0),
    .X(scan_out[7])
  );

  // output port, scan chains on out_pix[7:0] in test_mode
  assign out_pix[23:8] = out_pix_q[23:8];
  assign out_pix[7:0] = test_mode ? scan_out : out_pix_q[7:0];
  assign out_valid = out_valid_q;
  assign out_sof = out_sof_q;

endmodule

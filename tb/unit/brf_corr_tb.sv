`timescale 1ns / 1ps

module brf_corr_tb;

  localparam int MAX_WORDS = 1 << 20;

  // case parameters, in the order run_corr.py writes them
  logic [31:0] params [16];
  int length;
  int bands;
  int frames;
  int refit_enable_value;
  int ref_band_value;
  int stride;
  int smooth;
  int threshold;
  int scale1_value;
  int scale2_value;
  int write_rate;
  int store_grant;
  int coef_grant;
  int seed;
  int reset_cycle;
  int restart_frame = 0;

  logic [23:0] pixels [MAX_WORDS];
  logic [63:0] coef [256];
  string case_dir;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // receiver stream and band store
  logic wr_valid;
  logic [23:0] wr_data;
  logic [8:0] wr_word;
  logic [6:0] wr_band;
  logic wr_first;
  logic frame_start;
  logic [15:0] frame_count;
  logic band_done;
  logic [6:0] band_done_band;
  logic [11:0] band_done_base;

  logic corr_rd_req;
  logic [11:0] corr_rd_addr;
  logic corr_rd_gnt;
  logic corr_rd_valid;
  logic [23:0] corr_rd_data;

  logic ws_men;
  logic ws_wen;
  logic ws_ren;
  logic [7:0] ws_addr;
  logic [63:0] ws_din;
  logic [63:0] ws_dout;
  logic sc_men;
  logic sc_wen;
  logic sc_ren;
  logic [5:0] sc_addr;
  logic [63:0] sc_din;
  logic [63:0] sc_dout;

  logic meas_valid;
  logic [6:0] meas_band;
  logic [15:0] meas_frame;
  logic meas_last;
  logic meas_keystone_ok;
  logic [95:0] meas_shift;
  logic smile_valid;
  logic smile_ok;
  logic [79:0] smile_shift;
  logic corr_overrun;
  logic frame_dropped;
  logic [15:0] dropped_frame;

  logic rf_req;
  logic rf_we;
  logic [7:0] rf_addr;
  logic [63:0] rf_wdata;
  logic rf_gnt;
  logic rf_rvalid;
  logic [63:0] rf_rdata;
  logic [7:0] refit_count;

  brf_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_word(wr_word),
    .wr_band(wr_band),
    .wr_first(wr_first),
    .frm_length(11'(length)),
    .frm_bands(8'(bands)),
    .frame_start(frame_start),
    .frame_count(frame_count),
    .band_done(band_done),
    .band_done_band(band_done_band),
    .band_done_base(band_done_base),
    .refit_enable(1'(refit_enable_value)),
    .ref_band(1'(ref_band_value)),
    .refit_stride(4'(stride)),
    .peak_threshold(16'(threshold)),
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

  brf_refit refit (
    .clk(clk),
    .rst_n(rst_n),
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
    .refit_smooth(3'(smooth)),
    .scale1(16'(scale1_value)),
    .scale2(16'(scale2_value)),
    .rf_req(rf_req),
    .rf_we(rf_we),
    .rf_addr(rf_addr),
    .rf_wdata(rf_wdata),
    .rf_gnt(rf_gnt),
    .rf_rvalid(rf_rvalid),
    .rf_rdata(rf_rdata),
    .refit_count(refit_count)
  );

  // workspace and scratch, one cycle read latency
  logic [63:0] workspace [256];
  logic [63:0] scratch [64];

  always_ff @(posedge clk) begin
    if (ws_men && ws_wen) begin
      workspace[ws_addr] <= ws_din;
    end
    if (ws_men && ws_ren) begin
      ws_dout <= workspace[ws_addr];
    end
    if (sc_men && sc_wen) begin
      scratch[sc_addr] <= sc_din;
    end
    if (sc_men && sc_ren) begin
      sc_dout <= scratch[sc_addr];
    end
  end

  // write stream at write_rate words in four cycles
  int stream_frame;
  int stream_band;
  int stream_word;
  int line_counter;
  int band_done_frame;
  int wr_frame;
  int cycle = 0;
  logic streaming;
  // ring of 2560 words, ten a row, with line n at word 512 * (n mod 5)
  logic [23:0] store [2560];

  function automatic logic [11:0] ring_address(int word);
    return {8'(word / 10), 4'(word % 10)};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_data <= '0;
      wr_word <= '0;
      wr_band <= '0;
      wr_first <= 1'b0;
      frame_start <= 1'b0;
      frame_count <= '0;
      band_done <= 1'b0;
      band_done_band <= '0;
      band_done_base <= '0;
      stream_frame <= restart_frame;
      stream_band <= 0;
      stream_word <= 0;
      line_counter <= 0;
    end else begin
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      frame_start <= 1'b0;
      band_done <= 1'b0;
      if (wr_valid) begin
        store[(line_counter % 5) * 512 + 32'(wr_word)] <= wr_data;
        if (32'(wr_word) == length / 2 - 1) begin
          band_done <= 1'b1;
          band_done_band <= wr_band;
          band_done_base <= ring_address((line_counter % 5) * 512);
          band_done_frame <= wr_frame;
          line_counter <= line_counter + 1;
        end
      end
      if (streaming && stream_frame < frames && (cycle % 4) < write_rate) begin
        wr_valid <= 1'b1;
        wr_data <= pixels[(stream_frame * bands + stream_band) * (length / 2) + stream_word];
        wr_word <= 9'(stream_word);
        wr_frame <= stream_frame;
        wr_band <= 7'(stream_band);
        if (stream_band == 0 && stream_word == 0) begin
          wr_first <= 1'b1;
          frame_start <= 1'b1;
          frame_count <= 16'(stream_frame - restart_frame);
        end
        if (stream_word == length / 2 - 1) begin
          stream_word <= 0;
          if (stream_band == bands - 1) begin
            stream_band <= 0;
            stream_frame <= stream_frame + 1;
          end else begin
            stream_band <= stream_band + 1;
          end
        end else begin
          stream_word <= stream_word + 1;
        end
      end
    end
  end

  // store read port, granted at random, data two cycles after the grant
  logic store_ok;
  logic [23:0] read_pipe [2];
  logic [1:0] read_valid_pipe;

  assign corr_rd_gnt = corr_rd_req && store_ok;
  assign corr_rd_valid = read_valid_pipe[1];
  assign corr_rd_data = read_pipe[1];

  // each port draws from its own generator, so the grant pattern does not depend on the
  // order in which the simulator runs these blocks
  logic [31:0] store_random;
  logic [31:0] coef_random;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  always_ff @(posedge clk) begin
    store_random <= rst_n ? xorshift(store_random) : 32'(seed) * 32'd2654435761 | 32'd1;
    store_ok <= (store_random % 100) < store_grant;
    read_valid_pipe <= rst_n ? {read_valid_pipe[0], corr_rd_gnt} : 2'b00;
    read_pipe[1] <= read_pipe[0];
    read_pipe[0] <= store[32'(corr_rd_addr[11:4]) * 10 + 32'(corr_rd_addr[3:0])];
  end

  // coefficient port behind the warp evaluator
  logic coef_ok;
  logic [63:0] coef_pipe [2];
  logic [1:0] coef_valid_pipe;

  assign rf_gnt = rf_req && coef_ok;
  assign rf_rvalid = coef_valid_pipe[1];
  assign rf_rdata = coef_pipe[1];

  always_ff @(posedge clk) begin
    coef_random <= rst_n ? xorshift(coef_random) : 32'(seed) * 32'd2246822519 | 32'd1;
    coef_ok <= (coef_random % 100) < coef_grant;
    coef_valid_pipe <= rst_n ? {coef_valid_pipe[0], rf_gnt && !rf_we} : 2'b00;
    coef_pipe[1] <= coef_pipe[0];
    coef_pipe[0] <= coef[rf_addr];
    if (rf_gnt && rf_we) begin
      coef[rf_addr] <= rf_wdata;
    end
  end

  // results
  int overruns = 0;
  int last_event = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (meas_valid) begin
      last_event <= cycle;
      $write("MEAS %0d %0d %0d %0d", meas_frame, meas_band, meas_last, meas_keystone_ok);
      for (int i = 0; i < 6; i++) begin
        $write(" %0d", $signed(meas_shift[16*i +: 16]));
      end
      $write("\n");
      $write("REF %0d", meas_frame);
      for (int i = 0; i < 96; i++) begin
        $write(" %h", workspace[i]);
      end
      $write("\n");
    end
    if (smile_valid) begin
      last_event <= cycle;
      $write("SMILE %0d %0d", frame_count, smile_ok);
      for (int i = 0; i < 5; i++) begin
        $write(" %0d", $signed(smile_shift[16*i +: 16]));
      end
      $write("\nRC");
      for (int i = 96; i < 112; i++) begin
        $write(" %h", workspace[i]);
      end
      $write("\n");
    end
    if (corr_overrun) begin
      overruns <= overruns + 1;
      $display("OVERRUN %0d %0d", band_done_frame, band_done_band);
    end
  end

  // scratch port use per correlator phase, and per measured band
  logic [2:0] phase_seen;
  int phase_accesses;
  int phase_cycles;
  int band_accesses;
  int band_start;

  always @(posedge clk) begin
    if (dut.u_sched.phase != phase_seen) begin
      // a phase cut short by the reset is not reported
      if (phase_seen != 3'd0 && rst_n) begin
        $display("PHASE %0d %0d %0d %0d", phase_seen, dut.u_sched.task_kind, phase_accesses, phase_cycles);
      end else if (dut.u_sched.task_kind == 2'd1) begin
        band_accesses <= 0;
        band_start <= cycle;
      end
      phase_seen <= dut.u_sched.phase;
      phase_accesses <= int'(sc_men);
      phase_cycles <= 1;
    end else begin
      phase_accesses <= phase_accesses + int'(sc_men);
      phase_cycles <= phase_cycles + 1;
    end
    if (sc_men && dut.u_sched.task_kind == 2'd1 && dut.u_sched.phase != 3'd0) begin
      band_accesses <= band_accesses + 1;
    end
    if (meas_valid) begin
      $display("BANDCOST %0d %0d %0d", meas_band, band_accesses, cycle - band_start);
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/pixels.hex"}, pixels);
    $readmemh({case_dir, "/coef.hex"}, coef);
    length = params[0];
    bands = params[1];
    frames = params[2];
    refit_enable_value = params[3];
    ref_band_value = params[4];
    stride = params[5];
    smooth = params[6];
    threshold = params[7];
    scale1_value = params[8];
    scale2_value = params[9];
    write_rate = params[10];
    store_grant = params[11];
    coef_grant = params[12];
    seed = params[13];
    reset_cycle = params[14];
    void'($urandom(seed));
    for (int i = 0; i < 256; i++) begin
      workspace[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < 64; i++) begin
      scratch[i] = {$urandom, $urandom};
    end
    streaming = 1'b0;
    phase_seen = 3'd0;
    read_valid_pipe = '0;
    coef_valid_pipe = '0;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    streaming = 1'b1;

    // a pipeline reset in mid-frame restarts the stream at a later frame, numbered 0 again
    if (reset_cycle != 0) begin
      wait (cycle == reset_cycle);
      restart_frame = params[15];
      rst_n = 1'b0;
      $display("RESET %0d", cycle);
      repeat (10) @(posedge clk);
      rst_n = 1'b1;
    end

    // stream every frame, then wait for the correlator and refit to go quiet
    wait (stream_frame == frames);
    while (cycle - last_event < 20000 || dut.u_sched.phase != 3'd0) begin
      @(posedge clk);
      if (cycle > 200 * frames * bands * length) begin
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end

    for (int i = 0; i < 2 * bands; i++) begin
      $display("COEF %0d %h", i, coef[i]);
    end
    $display("REFIT_COUNT %0d", refit_count);
    $display("OVERRUNS %0d", overruns);
    $display("CYCLES %0d", cycle);
    $display("END");
    $finish;
  end

endmodule

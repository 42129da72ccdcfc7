`timescale 1ns / 1ps

module brf_refit_tb;

  localparam int MAX_JOBS = 4096;

  // one job a word, packed by run_refit.py
  logic [255:0] jobs [MAX_JOBS];
  logic [31:0] params [4];
  logic [63:0] coef [256];
  string case_dir;
  int job_count;
  int coef_grant;
  int seed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic meas_valid = 1'b0;
  logic [6:0] meas_band = '0;
  logic [15:0] meas_frame = '0;
  logic meas_last = 1'b0;
  logic meas_keystone_ok = 1'b0;
  logic [95:0] meas_shift = '0;
  logic smile_valid = 1'b0;
  logic smile_ok = 1'b0;
  logic [79:0] smile_shift = '0;
  logic frame_dropped = 1'b0;
  logic [15:0] dropped_frame = '0;
  logic [2:0] smooth = '0;
  logic [15:0] scale1 = '0;
  logic [15:0] scale2 = '0;
  logic rf_req;
  logic rf_we;
  logic [7:0] rf_addr;
  logic [63:0] rf_wdata;
  logic rf_gnt;
  logic rf_rvalid;
  logic [63:0] rf_rdata;
  logic [7:0] refit_count;

  always #3.75 clk = ~clk;

  brf_refit dut (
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
    .refit_smooth(smooth),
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

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // coefficient port with random grants and data two cycles after a read grant
  logic [31:0] coef_random;
  logic coef_ok;
  logic [63:0] coef_pipe [2];
  logic [1:0] coef_valid_pipe;
  int cycle = 0;

  assign rf_gnt = rf_req && coef_ok;
  assign rf_rvalid = coef_valid_pipe[1];
  assign rf_rdata = coef_pipe[1];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    coef_random <= rst_n ? xorshift(coef_random) : 32'(seed) * 32'd2246822519 | 32'd1;
    coef_ok <= (coef_random % 100) < coef_grant;
    coef_valid_pipe <= rst_n ? {coef_valid_pipe[0], rf_gnt && !rf_we} : 2'b00;
    coef_pipe[1] <= coef_pipe[0];
    coef_pipe[0] <= coef[rf_addr];
    if (rf_gnt && rf_we) begin
      coef[rf_addr] <= rf_wdata;
      $display("WRITE %0d %h", rf_addr, rf_wdata);
    end
  end

  // cycles from a keystone event to the first coefficient request
  int event_cycle = -1;

  always_ff @(posedge clk) begin
    if (meas_valid) begin
      event_cycle <= cycle;
    end else if (rf_req && event_cycle >= 0) begin
      $display("LATENCY %0d", cycle - event_cycle);
      event_cycle <= -1;
    end
  end

  task automatic wait_idle(int limit);
    int waited = 0;
    while (dut.state != 0 || dut.meas_pending || dut.smile_pending) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $display("BENCH FAIL refit still busy %0d cycles after a job", limit);
        $finish;
      end
    end
  endtask

  // inputs change on the falling edge
  initial begin
    logic [255:0] job;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/jobs.hex"}, jobs);
    $readmemh({case_dir, "/coef.hex"}, coef);
    job_count = params[0];
    coef_grant = params[1];
    seed = params[2];

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int i = 0; i < job_count; i++) begin
      job = jobs[i];
      smooth = job[188:186];
      scale1 = job[204:189];
      scale2 = job[220:205];
      @(negedge clk);

      // column fit
      if (job[184]) begin
        smile_shift = job[175:96];
        smile_valid = 1'b1;
        smile_ok = 1'b1;
        @(negedge clk);
        smile_valid = 1'b0;
        smile_ok = 1'b0;
        @(negedge clk);
        wait_idle(2000);
      end

      // band fit and write-back, each job a frame of its own, which may be abandoned as
      // its fit starts
      if (job[185]) begin
        meas_shift = job[95:0];
        meas_band = job[182:176];
        meas_keystone_ok = job[183];
        meas_frame = 16'(i);
        meas_valid = 1'b1;
        @(negedge clk);
        meas_valid = 1'b0;
        frame_dropped = job[221];
        dropped_frame = 16'(i);
        @(negedge clk);
        frame_dropped = 1'b0;
        wait_idle(4000);
      end
      $display("COUNT %0d %0d", i, refit_count);
    end

    repeat (10) @(negedge clk);
    $display("CYCLES %0d", cycle);
    $display("END");
    $finish;
  end

endmodule

module strait_brf_tb;

  localparam realtime SENS_HALF = 5.0;
  localparam realtime SENS_PHASE = 2.35;
  localparam realtime SPI_HALF = 40.0;
  localparam realtime MOSI_DELAY = 6.0;
  localparam int MAX_PAIRS = 1 << 19;
  localparam int MAX_WORDS = 1 << 18;
  localparam int SHOWN = 12;
  localparam int SETTLE_CYCLES = 16000;
  localparam realtime SHIFT_PERIOD = 40.0;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_LINE_LENGTH = 7'h02;
  localparam logic [6:0] REG_BAND_COUNT = 7'h03;
  localparam logic [6:0] REG_REFIT_CTRL = 7'h04;
  localparam logic [6:0] REG_PEAK_THRESHOLD = 7'h05;
  localparam logic [6:0] REG_SCALE1 = 7'h06;
  localparam logic [6:0] REG_SCALE2 = 7'h07;
  localparam logic [6:0] REG_COEF_ADDR = 7'h08;
  localparam logic [6:0] REG_COEF_DATA3 = 7'h09;
  localparam logic [6:0] REG_COEF_DATA2 = 7'h0A;
  localparam logic [6:0] REG_COEF_DATA1 = 7'h0B;
  localparam logic [6:0] REG_COEF_DATA0 = 7'h0C;
  localparam logic [6:0] REG_STATUS = 7'h0D;
  localparam logic [6:0] REG_BIST_FAIL = 7'h0E;
  localparam logic [6:0] REG_FRAME_ERRORS = 7'h0F;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h10;
  localparam logic [6:0] REG_REFIT_COUNT = 7'h11;
  localparam logic [6:0] REG_FRAME_CYCLES_LO = 7'h12;
  localparam logic [6:0] REG_FRAME_CYCLES_HI = 7'h13;
  localparam logic [6:0] REG_DROP_COUNT = 7'h14;

  localparam logic [15:0] CHIP_ID = 16'hB7F1;
  localparam logic [15:0] RX_RESET = 16'h0001;
  localparam logic [15:0] PIPE_RESET = 16'h0002;
  localparam logic [15:0] BIST_START = 16'h0008;
  localparam logic [15:0] BIST_MARCH_X = 16'h0010;
  localparam logic [15:0] BIST_DONE = 16'h0001;
  localparam logic [15:0] BIST_RUNNING = 16'h0002;
  localparam logic [15:0] BIST_FAILED = 16'h0004;
  localparam logic [15:0] BIST_REFUSED = 16'h0010;

  // pads
  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 0;
  logic test_mode = 0;
  logic sens_clk = 0;
  logic [23:0] sens_pix = '0;
  logic sens_valid = 0;
  logic sens_sof = 0;
  wire out_clk;
  wire [23:0] out_pix;
  wire out_valid;
  wire out_sof;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire spi_miso;
  wire [3:0] ana_io;

  strait_brf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .sens_clk(sens_clk),
    .sens_pix(sens_pix),
    .sens_valid(sens_valid),
    .sens_sof(sens_sof),
    .out_clk(out_clk),
    .out_pix(out_pix),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .ana_io(ana_io)
  );

  int errors = 0;
  int mismatches = 0;
  real period_ns = 7.5;
  realtime watchdog_ns = 1.0e6;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // case files
  logic [31:0] params [0:15] = '{default: '0};
  logic [63:0] coef_start [0:255];
  logic [63:0] coef_end [0:255];
  logic [24:0] sens_mem [0:MAX_PAIRS-1];
  logic [24:0] out_mem [0:MAX_WORDS-1];
  logic [63:0] coef_read [int];
  int line_length = 1024;
  int band_count = 128;
  int frames = 1;
  int frame_pairs = 65536;
  int frame_words = 32768;

  // geometry of each frame of the case, and where its pairs and words begin in the case files
  logic [31:0] geometry [0:63];
  int frame_length [$];
  int frame_bands [$];
  int frame_pair_base [$];
  int frame_word_base [$];

  function automatic int pairs_of(int frame);
    return frame_length[frame] * frame_bands[frame] / 2;
  endfunction

  function automatic int words_of(int frame);
    return pairs_of(frame) / 2;
  endfunction

  `include "strait_brf_tb_spi.svh"
  `include "strait_brf_tb_stream.svh"
  `include "strait_brf_tb_scoreboard.svh"
  `include "strait_brf_tb_ports.svh"

  // clocks
  // Clearing clock_running holds clk low from its next falling edge on, as a
  // tester stops the clock, and the edges keep their grid when it resumes.
  bit clock_running = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((test_mode ? SHIFT_PERIOD : period_ns) / 2.0);
      sample_port();
      if (clock_running || clk) clk = ~clk;
    end
  end

  // The sensor clock runs 2.35 ns off the core clock's grid, so its edges
  // fall 1.1, 3.6 and 6.1 ns after core edges in turn.
  initial begin
    #(SENS_PHASE);
    forever begin
      sens_clk = ~sens_clk;
      #(SENS_HALF);
    end
  end

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    $display("ERROR: watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // A mixed case lists each frame's geometry in frames.hex, and its BAND_COUNT in params.hex
  // is the number of bands with coefficients.
  task automatic read_case(string name, bit mixed = 0);
    string folder;
    int pairs;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "coef.hex"}, coef_start);
    $readmemh({folder, "coef_end.hex"}, coef_end);
    $readmemh({folder, "sens.hex"}, sens_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    if (mixed) $readmemh({folder, "frames.hex"}, geometry);
    line_length = int'(params[0]);
    band_count = int'(params[1]);
    frames = int'(params[2]);
    frame_pairs = line_length * band_count / 2;
    frame_words = frame_pairs / 2;

    frame_length.delete();
    frame_bands.delete();
    frame_pair_base.delete();
    frame_word_base.delete();
    pairs = 0;
    for (int f = 0; f < frames; f++) begin
      frame_length.push_back(mixed ? int'(geometry[f][19:8]) : line_length);
      frame_bands.push_back(mixed ? int'(geometry[f][7:0]) : band_count);
      frame_pair_base.push_back(pairs);
      frame_word_base.push_back(pairs / 2);
      pairs += pairs_of(f);
    end
    if (params[11] != pairs || params[12] != pairs / 2 || params[13] != 2 * band_count)
      fail($sformatf("case %s: file sizes in params.hex do not match its geometry", name));
    $display("case %s: L %0d, NB %0d, %0d frames", name, line_length, band_count, frames);
  endtask

  // reset and set-up
  task automatic pulse_reset(realtime width);
    rst_n = 0;
    #(4 * period_ns);
    pipe_quiet = 1;
    monitor_on = 1;
    #(width - 4 * period_ns);
    rst_n = 1;
  endtask

  task automatic program_case();
    logic [15:0] refit_ctrl;
    refit_ctrl = 16'((params[5] << 4) | params[6]);
    spi_write(REG_LINE_LENGTH, 16'(line_length));
    spi_write(REG_BAND_COUNT, 16'(band_count));
    spi_write(REG_REFIT_CTRL, refit_ctrl);
    spi_write(REG_PEAK_THRESHOLD, params[7][15:0]);
    spi_write(REG_SCALE1, params[8][15:0]);
    spi_write(REG_SCALE2, params[9][15:0]);
    spi_expect(REG_LINE_LENGTH, 16'(line_length), "LINE_LENGTH");
    spi_expect(REG_BAND_COUNT, 16'(band_count), "BAND_COUNT");
    spi_expect(REG_REFIT_CTRL, refit_ctrl, "REFIT_CTRL");
    spi_expect(REG_PEAK_THRESHOLD, params[7][15:0], "PEAK_THRESHOLD");
    spi_expect(REG_SCALE1, params[8][15:0], "SCALE1");
    spi_expect(REG_SCALE2, params[9][15:0], "SCALE2");
  endtask

  task automatic load_case_coefficients();
    logic [63:0] words [$];
    for (int i = 0; i < 2 * band_count; i++) words.push_back(coef_start[i]);
    write_coefficients(0, words);
  endtask

  function automatic logic [15:0] imaging_ctrl(bit refit);
    return 16'((params[4][0] << 5) | (refit << 2));
  endfunction

  task automatic start_imaging(bit refit);
    pipe_quiet = 0;
    spi_write(REG_CTRL, imaging_ctrl(refit));
  endtask

  task automatic start_case(string name, bit mixed = 0);
    read_case(name, mixed);
    pulse_reset(200.0);
    #(20.0);
    program_case();
    load_case_coefficients();
  endtask

  task automatic settle();
    while ($realtime < last_pair_ns + SETTLE_CYCLES * period_ns) @(posedge clk);
  endtask

  task automatic read_frame_cycles(output int cycles);
    logic [15:0] low;
    logic [15:0] high;
    spi_read(REG_FRAME_CYCLES_LO, low);
    spi_read(REG_FRAME_CYCLES_HI, high);
    if (high[15:1] != 0) fail($sformatf("FRAME_CYCLES_HI reads 0x%04x, unused bits set", high));
    cycles = int'({high[0], low});
  endtask

  // A gap-free frame is written at the sensor's rate, one pair every 10 ns.
  // The first writes may lag behind by up to the FIFO's 16 entries.
  function automatic void check_frame_cycles(int cycles);
    int nominal;
    nominal = int'($floor((frame_pairs - 1) * 2.0 * SENS_HALF / period_ns)) + 1;
    if (cycles < nominal - 24 || cycles > nominal + 3)
      fail($sformatf("FRAME_CYCLES is %0d, expected %0d to %0d", cycles, nominal - 24, nominal + 3));
  endfunction

  task automatic check_counters(int frame_count, int refit_count);
    spi_expect(REG_FRAME_COUNT, 16'(frame_count), "FRAME_COUNT");
    spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS");
    spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT");
    spi_expect(REG_STATUS, 16'h0000, "STATUS");
    spi_expect(REG_REFIT_COUNT, 16'(refit_count), "REFIT_COUNT");
  endtask

  task automatic read_bands(int bands [$]);
    foreach (bands[i]) read_coefficients(2 * bands[i], 2);
  endtask

  function automatic void compare_word(int word, logic [63:0] expected, string what);
    string kind;
    kind = (word % 2 == 1) ? "smile" : "keystone";
    if (!coef_read.exists(word)) fail($sformatf("coefficient word %0d was not read", word));
    else if (coef_read[word] !== expected)
      fail($sformatf("coefficient word %0d (band %0d, %s) reads %016x, %s %016x", word, word / 2,
                     kind, coef_read[word], what, expected));
  endfunction

  task automatic image_case(bit refit, bit gaps = 0);
    start_imaging(refit);
    for (int f = 0; f < frames; f++) void'(plan_frame(f, 1, gaps));
    wait_sent();
    wait_frames(frames);
    settle();
  endtask

  // runs

  // Frame 1 is the busiest of the case: the sensor streams without a gap, the
  // lanes run, and the correlator measures 26 bands, the reference band and the
  // columns sampled in frame 0. Its input frame is the power window.
  localparam int BUSY_FRAME = 1;

  task automatic watch_busy_frame(int serial);
    realtime start_ns;
    realtime end_ns;
    realtime late_ns;
    int words_before;
    int words_inside;
    int stride;
    int probe;

    while (frame_first_in.size() <= BUSY_FRAME) @(posedge sens_clk);
    start_ns = frame_first_in[BUSY_FRAME];
    words_before = words_checked;

    // The first band measured in the frame is refit a few thousand cycles in.
    // Its keystone word is read back well before the frame ends, and no later
    // frame of the case measures it again.
    stride = int'(params[5]);
    probe = BUSY_FRAME % stride;
    for (int f = BUSY_FRAME + 1; f < frames; f++)
      if (f % stride == probe) fail($sformatf("case workload measures band %0d again in frame %0d", probe, f));
    if (coef_end[2 * probe] === coef_start[2 * probe])
      fail($sformatf("the workload case's model leaves band %0d unchanged, so its refit is not shown", probe));
    wait_position(serial, 10 * line_length / 2);
    read_coefficients(2 * probe, 1);
    compare_word(2 * probe, coef_end[2 * probe], "model, within the busy frame");
    coef_read.delete();

    while (frame_last_in.size() <= BUSY_FRAME) @(posedge sens_clk);
    end_ns = frame_last_in[BUSY_FRAME];
    words_inside = words_checked - words_before;

    late_ns = end_ns - start_ns - (frame_pairs - 1) * 2.0 * SENS_HALF;
    if (late_ns > 1.0 || late_ns < -1.0)
      fail($sformatf("the busy frame took %0.1f ns, not one pair every sensor clock", end_ns - start_ns));

    // Every binned band of the frame but the last two leaves inside the window.
    if (words_inside < (band_count / 2 - 2) * line_length / 2)
      fail($sformatf("only %0d output words left within the busy frame", words_inside));
    $display("busy frame %0d: %0d pairs in %0.1f ns, %0d output words, band %0d refit inside it",
             BUSY_FRAME, frame_pairs, end_ns - start_ns, words_inside, probe);
    $display("FIGURE busy_start_ns %0d", longint'($floor(start_ns)));
    $display("FIGURE busy_end_ns %0d", longint'($ceil(end_ns)));
  endtask

  task automatic run_workload();
    int cycles;
    int drain;
    int serial;
    logic [15:0] refit_count;
    // every band remainder by the stride, bands 3 and 64 never measured
    int bands [$] = '{0, 1, 2, 3, 62, 64, 126, 127};
    watchdog_ns = 6.0e6;
    start_case("workload");
    if (frames <= BUSY_FRAME) fail("the workload case ends before its busy frame");
    start_imaging(1);
    for (int f = 0; f < frames; f++) begin
      if (f == BUSY_FRAME) serial = plan_frame(f);
      else void'(plan_frame(f));
    end
    if (frames > BUSY_FRAME) watch_busy_frame(serial);
    wait_sent();
    wait_frames(frames);
    settle();

    read_frame_cycles(cycles);
    check_frame_cycles(cycles);
    $display("FIGURE frame_cycles %0d", cycles);

    drain = 0;
    if (frame_last_out.size() != frames || frame_last_in.size() != frames) begin
      fail("frame ends were not all seen, so drain_cycles was not measured");
    end else begin
      foreach (frame_last_out[i]) begin
        int cycles_out;
        cycles_out = int'($ceil((frame_last_out[i] - frame_last_in[i]) / period_ns));
        if (cycles_out > drain) drain = cycles_out;
      end
      $display("FIGURE drain_cycles %0d", drain);
    end

    spi_expect(REG_FRAME_COUNT, 16'(frames), "FRAME_COUNT");
    spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS");
    spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT");
    spi_expect(REG_STATUS, 16'h0000, "STATUS");

    read_bands(bands);
    foreach (bands[i]) begin
      compare_word(2 * bands[i], coef_end[2 * bands[i]], "model");
      compare_word(2 * bands[i] + 1, coef_end[2 * bands[i] + 1], "model");
    end

    spi_read(REG_REFIT_COUNT, refit_count);
    $display("FIGURE refit_bands %0d", refit_count);
    if (refit_count != params[10][15:0]) fail($sformatf("REFIT_COUNT is %0d, expected %0d", refit_count, params[10]));
  endtask

  // refit on at a short line length: the correlator must stay idle
  task automatic run_short();
    int cycles;
    int bands [$] = '{0, 7, 15};
    watchdog_ns = 1.5e6;
    start_case("short");

    // The scan_en pin is high through the whole case. Outside test_mode the flops' scan enable must stay low, because
    // func and bist time the scan data inputs only against the 40 ns shift cycle.
    scan_en = 1;
    start_imaging(1);
    for (int f = 0; f < frames; f++) void'(plan_frame(f, 1, f < frames - 1));
    wait_sent();
    wait_frames(frames);
    settle();
    read_frame_cycles(cycles);
    check_frame_cycles(cycles);
    check_counters(frames, 0);
    read_bands(bands);
    foreach (bands[i]) begin
      compare_word(2 * bands[i], coef_start[2 * bands[i]], "loaded");
      compare_word(2 * bands[i] + 1, coef_start[2 * bands[i] + 1], "loaded");
    end
  endtask

  // full-rate frames with refit, then the model's coefficients of the bands
  // listed, or of all bands for an empty list
  task automatic run_refit_case(string name, int bands [$], realtime limit_ns);
    watchdog_ns = limit_ns;
    start_case(name);
    if (bands.size() == 0) for (int b = 0; b < band_count; b++) bands.push_back(b);
    image_case(params[3][0]);
    check_counters(frames, int'(params[10]));
    read_bands(bands);
    foreach (bands[i]) begin
      compare_word(2 * bands[i], coef_end[2 * bands[i]], "model");
      compare_word(2 * bands[i] + 1, coef_end[2 * bands[i] + 1], "model");
    end
  endtask

  task automatic run_flat();
    run_refit_case("flat", '{}, 2.5e6);
    for (int word = 0; word < 2 * band_count; word++) begin
      if (coef_end[word] !== coef_start[word]) fail($sformatf("the flat case's model changes coefficient word %0d", word));
      compare_word(word, coef_start[word], "loaded");
    end
  endtask

  task automatic run_ref1();
    run_refit_case("ref1", '{}, 2.5e6);
    if (coef_end[0] === coef_start[0]) fail("the ref1 case's model leaves band 0 unchanged, so band 0's refit is not shown");
    if (coef_read.exists(0) && coef_read[0] === coef_start[0]) fail("band 0 was not refit with REF_BAND 1");
  endtask

  // Band 35 is measured last in frame 0 and band 1 first in frame 1, two bands
  // later, so band 1's copy must wait for each window pair that band 35 has not
  // loaded yet. The column unit of 77 puts every column on an odd pixel. Frames
  // cut short follow.
  task automatic run_handover();
    int bands [$] = '{0, 1, 2, 3, 34, 35};
    run_refit_case("handover", bands, 4.5e6);
    coef_read.delete();
    run_abandon();
    coef_read.delete();
    run_copy_cuts();
  endtask

  // every band remainder by the stride, band 4 never measured
  task automatic run_converge();
    int bands [$] = '{0, 1, 2, 3, 4, 63, 65, 127};
    run_refit_case("converge", bands, 7.0e6);
  endtask

  `include "strait_brf_tb_directed.svh"
  `include "strait_brf_tb_frames.svh"

  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "short": run_short();
      "converge": run_converge();
      "ref1": run_ref1();
      "flat": run_flat();
      "refit_short": run_refit_short();
      "resets": run_resets();
      "registers": run_registers();
      "bist": run_bist();
      "bist_stuck": run_bist_stuck();
      "handover": run_handover();
      "frame_starts": run_frame_starts();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_sent();
    wait_output_done();
    repeat (64) @(posedge clk);
    check_all_output();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, %0d mismatched words", errors, mismatches);
    $finish;
  end

endmodule

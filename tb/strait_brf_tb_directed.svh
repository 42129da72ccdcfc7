// directed runs

function automatic void plan_next_frame();
  void'(plan_frame(filler_frame));
  filler_frame = (filler_frame + 1) % frames;
endfunction

task automatic next_frame(output int serial);
  int current;
  current = active_on ? active.serial : -1;
  while (!(active_on && active.frame >= 0 && active.serial != current)) @(posedge sens_clk);
  serial = active.serial;
endtask

// Lets the stream run on from mid-frame with frames whose output is not
// expected, because the receiver is about to be held.
task automatic cut_at_next_frame(int index);
  int serial;
  next_frame(serial);
  wait_position(serial, index);
  filler_mode = FILL_IGNORED;
  plan.delete();
  void'(allow_cut());
endtask

// Releases a reset by a CTRL write while the sensor streams. The frame after
// the write is the first whose output is expected. Returns the number of
// pairs that passed between the write's last edge and that frame's start.
task automatic release_in_traffic(logic [15:0] ctrl, output longint passed);
  longint edge_pairs;
  wait_release_point();
  filler_mode = FILL_OFF;
  plan.delete();
  plan_next_frame();
  filler_mode = FILL_EXPECTED;
  pipe_quiet = 0;
  spi_write(REG_CTRL, ctrl);
  edge_pairs = spi_edge_pairs;
  wait_sof_after(edge_pairs);
  passed = last_sof_index - edge_pairs;
endtask

// The release point is known to within the write's delay into the core and
// the receiver's synchronizer, so the drop count gets a window of 24 pairs.
task automatic check_drops(logic [15:0] previous, longint low, longint high, string what);
  logic [15:0] value;
  int rise;
  spi_read(REG_DROP_COUNT, value);
  rise = int'(value) - int'(previous);
  if (rise < low || rise > high)
    fail($sformatf("%s: DROP_COUNT rose by %0d, expected %0d to %0d", what, rise, low, high));
endtask

task automatic reset_by_pad(logic [15:0] imaging);
  longint passed;
  cut_at_next_frame(frame_pairs / 2);
  rst_n = 0;
  #(4 * period_ns);
  pipe_quiet = 1;
  #(300.0);
  rst_n = 1;

  // first transfer right after the release
  #(1.0);
  spi_write(REG_LINE_LENGTH, 16'(line_length));
  spi_expect(REG_LINE_LENGTH, 16'(line_length), "LINE_LENGTH written first after rst_n");
  spi_expect(REG_ID, CHIP_ID, "ID after rst_n");
  spi_expect(REG_CTRL, RX_RESET | PIPE_RESET, "CTRL after rst_n");
  spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after rst_n");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after rst_n");
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after rst_n");

  program_case();
  load_case_coefficients();
  release_in_traffic(imaging, passed);
  check_drops(0, passed - 24, passed, "after rst_n");
  spi_expect(REG_FRAME_COUNT, 16'h0001, "FRAME_COUNT in the first frame after rst_n");
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after rst_n");
endtask

task automatic reset_receiver(logic [15:0] imaging);
  longint passed;
  logic [15:0] drops;
  logic [15:0] count;
  int serial;
  next_frame(serial);
  spi_read(REG_FRAME_COUNT, count);
  spi_read(REG_DROP_COUNT, drops);
  cut_at_next_frame(frame_pairs / 2);
  spi_write(REG_CTRL, imaging | RX_RESET);
  #(2000.0);
  release_in_traffic(imaging, passed);
  check_drops(drops, passed - 24, passed, "after rx_reset");
  spi_expect(REG_FRAME_COUNT, count + 16'd2, "FRAME_COUNT after rx_reset");
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after rx_reset");
endtask

// The sensor pauses from the last edge of the setting write to the last edge
// of the clearing one, because the specification leaves open whether pairs
// that arrive while only the pipeline is held count as dropped.
task automatic reset_pipeline(logic [15:0] imaging);
  longint passed;
  logic [15:0] drops;
  spi_read(REG_DROP_COUNT, drops);
  cut_at_next_frame(frame_pairs / 2);
  hold_at_last_edge = 1;
  spi_write(REG_CTRL, imaging | PIPE_RESET);
  pipe_quiet = 1;
  #(2000.0);
  resume_at_last_edge = 1;
  release_in_traffic(imaging, passed);
  check_drops(drops, passed - 24, passed + 24, "after pipe_reset");
  spi_expect(REG_FRAME_COUNT, 16'h0001, "FRAME_COUNT in the first frame after pipe_reset");
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after pipe_reset");
endtask

// Cut transfers would reset both parts or change SCALE2. Each is followed by
// a transfer after one idle period, and the frames in flight must not notice.
task automatic cut_transfers(logic [15:0] imaging);
  logic [15:0] value;
  int serial;
  next_frame(serial);
  spi_write(REG_CTRL, RX_RESET | PIPE_RESET, 31);
  spi_write(REG_PEAK_THRESHOLD, 16'h1357);
  spi_expect(REG_PEAK_THRESHOLD, 16'h1357, "PEAK_THRESHOLD written after a cut write");
  spi_expect(REG_CTRL, imaging, "CTRL after a write cut before bit 0");
  spi_read(REG_ID, value, 20);
  spi_expect(REG_ID, CHIP_ID, "ID read after a cut read");
  spi_write(REG_CTRL, RX_RESET | PIPE_RESET, 1);
  spi_expect(REG_CTRL, imaging, "CTRL after a write cut after bit 31");
  spi_burst(REG_PEAK_THRESHOLD, '{16'h2468, 16'h0ABC, 16'h0DEF}, 57);
  spi_expect(REG_PEAK_THRESHOLD, 16'h2468, "PEAK_THRESHOLD from a cut burst");
  spi_expect(REG_SCALE1, 16'h0ABC, "SCALE1 from a cut burst");
  spi_expect(REG_SCALE2, params[9][15:0], "SCALE2 after its part of a burst was cut");
  spi_write(REG_PEAK_THRESHOLD, params[7][15:0]);
  spi_write(REG_SCALE1, params[8][15:0]);
endtask

task automatic early_frame_start();
  logic [15:0] drops;
  int serial;
  int cut;
  spi_read(REG_DROP_COUNT, drops);
  next_frame(serial);
  wait_position(serial, frame_pairs / 2 + 100);
  filler_mode = FILL_OFF;
  plan.delete();
  cut = allow_cut();
  active.count = active_index + 1;
  plan_next_frame();
  filler_mode = FILL_EXPECTED;
  wait_sof_after(pairs_sent);
  limit_cut(cut);
  spi_expect(REG_FRAME_ERRORS, 16'h0001, "FRAME_ERRORS after an early sens_sof");
  check_drops(drops, 0, 0, "after an early sens_sof");
endtask

task automatic pairs_between_frames();
  logic [15:0] drops;
  int serial;
  spi_read(REG_DROP_COUNT, drops);
  next_frame(serial);
  filler_mode = FILL_OFF;
  plan.delete();
  void'(plan_segment(NO_FRAME, 5, 0, 0));
  plan_next_frame();
  filler_mode = FILL_EXPECTED;
  wait_sof_after(pairs_sent + 10);
  check_drops(drops, 5, 5, "after five pairs between frames");
endtask

// rst_n falls 20 ns before rising spi_sclk edge first and rises 45 ns after
// edge last, while the master clocks on with spi_cs_n low
task automatic reset_in_transfer(int first, int last);
  wait (spi_cs_n == 1'b0);
  wait (spi_edges_done == first - 1);
  #(2 * SPI_HALF - 20.0);
  rst_n = 0;
  wait (spi_edges_done == last);
  #(45.0);
  rst_n = 1;
endtask

task automatic expect_reset_values(string what);
  spi_expect(REG_CTRL, RX_RESET | PIPE_RESET, {"CTRL ", what});
  spi_expect(REG_LINE_LENGTH, 16'd1024, {"LINE_LENGTH ", what});
  spi_expect(REG_PEAK_THRESHOLD, 16'd2560, {"PEAK_THRESHOLD ", what});
  spi_expect(REG_SCALE1, 16'd4096, {"SCALE1 ", what});
  spi_expect(REG_SCALE2, 16'd4096, {"SCALE2 ", what});
  spi_expect(REG_COEF_ADDR, 16'h0000, {"COEF_ADDR ", what});
endtask

// A transfer cut by rst_n has no effect, even where the bits after the
// release would read, alone, as a whole write.
task automatic cut_transfer_by_reset(int first, int last, string what);
  fork
    spi_transfer(spi_tx.size());
    reset_in_transfer(first, last);
  join
  check_miso_low(first - 1, spi_rx.size(), what);
  expect_reset_values({"after ", what});
endtask

// The burst writes PEAK_THRESHOLD, and its bits from the 9th on would write
// 256 to LINE_LENGTH.
task automatic transfers_cut_by_reset();
  logic [47:0] burst;
  logic [6:0] writable [6] = '{REG_CTRL, REG_LINE_LENGTH, REG_PEAK_THRESHOLD, REG_SCALE1, REG_SCALE2, REG_COEF_ADDR};
  burst = {1'b1, REG_PEAK_THRESHOLD, 1'b1, REG_LINE_LENGTH, 8'h5A, 16'h0100, 8'hC3};
  spi_tx.delete();
  tx_bits(burst[47:16], 32);
  tx_bits(burst[15:0], 16);
  cut_transfer_by_reset(6, 8, "a burst with rst_n low over edges 6 to 8");
  cut_transfer_by_reset(4, 5, "a burst with rst_n low over edges 4 and 5");
  cut_transfer_by_reset(6, 12, "a burst with rst_n low over edges 6 to 12");

  // random bits up to the release, then a write of a value that differs
  // from the register's reset value
  repeat (6) begin
    int first;
    int last;
    logic [6:0] address;
    logic [15:0] data;
    first = $urandom_range(2, 24);
    last = $urandom_range(first, first + 8);
    address = writable[$urandom_range(0, 5)];
    data = 16'($urandom);
    case (address)
      REG_CTRL: data &= 16'h0034;
      REG_LINE_LENGTH: data = 16'(2 * $urandom_range(32, 511));
      REG_COEF_ADDR: data[7:0] = 8'($urandom_range(1, 255));
      REG_PEAK_THRESHOLD: if (data == 16'd2560) data ^= 16'h0001;
      default: if (data == 16'd4096) data ^= 16'h0001;
    endcase
    spi_tx.delete();
    tx_bits($urandom, last);
    tx_bits({1'b1, address, 8'($urandom), data}, 32);
    tx_bits($urandom, $urandom_range(0, 15));
    cut_transfer_by_reset(first, last, $sformatf("%0d bits with rst_n low over edges %0d to %0d and a write of 0x%04x to 0x%02x after them",
                                                 spi_tx.size(), first, last, data, address));
  end
endtask

// pipe_reset is written while a frame's last binned words stream. The request
// synchronizer takes a fixed number of clk cycles, so the write's last edge,
// given once just after a rising clk_div2 edge and once just after the clk
// edge midway, lands the write on each phase of clk_div2 in turn. At a rising
// clk edge out_clk is high exactly when clk_div2 rises there.
task automatic reset_pipeline_in_stream(logic [15:0] imaging);
  int cut;
  int done;
  filler_mode = FILL_OFF;
  plan.delete();
  wait_sent();
  wait_output_done();
  for (int phase = 1; phase >= 0; phase--) begin
    cut = expect_frames.size();
    plan_next_frame();
    spi_pause_last = 1;
    fork
      spi_write(REG_CTRL, imaging | PIPE_RESET);
      begin
        wait (spi_paused);
        wait (frame_open && open_expectation == cut && open_words >= frame_words - 40);
        expect_cut[cut] = 1'b1;
        done = frames_done;
        do @(posedge clk); while (out_clk !== 1'(phase));
        #(1.0);
        if (!out_valid) fail("out_valid is low at the last edge of a pipe_reset write meant for a streaming frame");
        spi_pause_last = 0;
      end
    join
    pipe_quiet = 1;
    #(2000.0);
    if (frames_done != done) fail("a frame was output whole although pipe_reset was written before its last words");
    pipe_quiet = 0;
    spi_write(REG_CTRL, imaging);
  end
  plan_next_frame();
  wait_sent();
  wait_output_done();
endtask

task automatic run_resets();
  logic [15:0] imaging;
  watchdog_ns = 2.5e6;
  pulse_reset(200.0);
  #(20.0);
  transfers_cut_by_reset();
  start_case("short");
  imaging = imaging_ctrl(params[3][0]);
  start_imaging(params[3][0]);
  filler_mode = FILL_EXPECTED;
  wait_frames(1);

  reset_by_pad(imaging);
  reset_receiver(imaging);
  reset_pipeline(imaging);
  cut_transfers(imaging);
  early_frame_start();
  pairs_between_frames();
  reset_pipeline_in_stream(imaging);

  spi_write(REG_FRAME_ERRORS, 16'hFFFF);
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after a write");
  spi_write(REG_DROP_COUNT, 16'h0000);
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after a write");
  filler_mode = FILL_OFF;
  plan.delete();
endtask

// Refit is switched on while frame 0 streams, so the correlator's clock
// first starts for frame 1's reference band, with no band copy beside it to
// slow its load. The sensor pauses after that band, so that no write or
// stream read delays the load's store reads and the forward transform starts
// about 72 cycles after the clock. A cross-power pass left running by a reset
// still holds the multiplier then. Coefficient traffic meets refit and warp
// in the last frame.
task automatic run_refit_short();
  int last;
  int stride;
  int race_band;
  int quiet_band;
  int first;
  int paused;
  int serial;
  int read_band;
  logic [63:0] race_value;
  logic [63:0] quiet_value;
  int bands [$];
  watchdog_ns = 5.0e6;
  start_case("refit_short");
  stride = int'(params[5]);
  last = frames - 1;
  race_band = -1;
  for (int b = 0; b <= band_count - 10; b++) if (b % stride == last % stride) race_band = b;
  quiet_band = race_band + 1;
  read_band = (last % stride == 3) ? 4 : 3;
  race_value = coef_end[2 * race_band] ^ 64'h0000_1000_0040_0001;
  quiet_value = coef_end[2 * quiet_band] ^ 64'h0000_2000_0080_0002;

  start_imaging(0);
  first = plan_frame(0);
  paused = plan_frame(1);
  for (int f = 2; f < last; f++) void'(plan_frame(f));
  serial = plan_frame(last);
  wait_position(first, 1);
  spi_write(REG_CTRL, imaging_ctrl(1));

  wait_position(paused, line_length / 2);
  sens_hold = 1;
  repeat (160) @(posedge clk);
  sens_hold = 0;

  // Reads while the first measured bands of the frame are refit. The words
  // of a band that this frame does not measure already hold their final value.
  wait_position(serial, 8 * line_length / 2);
  read_coefficients(2 * read_band, 2);
  compare_word(2 * read_band, coef_end[2 * read_band], "model");
  compare_word(2 * read_band + 1, coef_end[2 * read_band + 1], "model");
  coef_read.delete();

  // Writes after the pairs of both bands have read their words. The race
  // band's own refit lands at about the same time, and either write may win.
  wait_position(serial, (race_band + 5) * line_length / 2);
  write_coefficients(2 * race_band, '{race_value});
  write_coefficients(2 * quiet_band, '{quiet_value});

  wait_sent();
  wait_frames(frames);
  settle();
  check_counters(frames, int'(params[10]));

  for (int b = 0; b < band_count; b++) bands.push_back(b);
  read_bands(bands);
  foreach (bands[i]) begin
    if (bands[i] == race_band) begin
      if (coef_read[2 * race_band] !== race_value)
        compare_word(2 * race_band, coef_end[2 * race_band], "neither the SPI word nor the model's");
    end else if (bands[i] == quiet_band) begin
      compare_word(2 * quiet_band, quiet_value, "written over SPI");
    end else begin
      compare_word(2 * bands[i], coef_end[2 * bands[i]], "model");
    end
    compare_word(2 * bands[i] + 1, coef_end[2 * bands[i] + 1], "model");
  end
  if (coef_read[2 * race_band] === race_value) $display("note: band %0d's keystone word holds the SPI value", race_band);
  else $display("note: band %0d's keystone word holds the refit value", race_band);
endtask

// In shift every register but the spi_miso one runs on the rising edge of pad
// clk, so out_clk, which samples the inverted divider, may change only there.
task automatic check_shift_clocking();
  logic previous;
  int late = 0;
  int held = 0;
  test_mode = 1;
  rst_n = 0;
  repeat (2) @(posedge clk);
  rst_n = 1;
  repeat (2) @(posedge clk);
  #(1.0);
  previous = out_clk;
  repeat (16) begin
    @(negedge clk);
    #(1.0);
    if (out_clk !== previous) late++;
    previous = out_clk;
    @(posedge clk);
    #(1.0);
    if (out_clk === previous) held++;
    previous = out_clk;
  end
  if (late > 0) fail($sformatf("in test_mode out_clk changed after %0d falling clk edges", late));
  if (held > 0) fail($sformatf("in test_mode out_clk missed %0d rising clk edges of the divider", held));
  test_mode = 0;
endtask

task automatic run_registers();
  logic [63:0] words [$];
  watchdog_ns = 1.0e6;
  line_length = 256;
  band_count = 16;
  frame_pairs = line_length * band_count / 2;
  frame_words = frame_pairs / 2;
  check_shift_clocking();
  pulse_reset(200.0);
  #(20.0);

  // reset values
  spi_expect(REG_ID, CHIP_ID, "ID");
  spi_expect(REG_CTRL, 16'h0003, "CTRL");
  spi_expect(REG_LINE_LENGTH, 16'd1024, "LINE_LENGTH");
  spi_expect(REG_BAND_COUNT, 16'd128, "BAND_COUNT");
  spi_expect(REG_REFIT_CTRL, 16'h0052, "REFIT_CTRL");
  spi_expect(REG_PEAK_THRESHOLD, 16'd2560, "PEAK_THRESHOLD");
  spi_expect(REG_SCALE1, 16'd4096, "SCALE1");
  spi_expect(REG_SCALE2, 16'd4096, "SCALE2");
  spi_expect(REG_COEF_ADDR, 16'h0000, "COEF_ADDR");
  spi_expect(REG_COEF_DATA2, 16'h0000, "COEF_DATA2");
  spi_expect(REG_COEF_DATA1, 16'h0000, "COEF_DATA1");
  spi_expect(REG_STATUS, 16'h0000, "STATUS");
  spi_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS");
  spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT");
  spi_expect(REG_REFIT_COUNT, 16'h0000, "REFIT_COUNT");
  spi_expect(REG_FRAME_CYCLES_LO, 16'h0000, "FRAME_CYCLES_LO");
  spi_expect(REG_FRAME_CYCLES_HI, 16'h0000, "FRAME_CYCLES_HI");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT");

  // read-write fields, unused bits read 0
  spi_write(REG_CTRL, 16'hFFF7);
  spi_expect(REG_CTRL, 16'h0037, "CTRL written 0xFFF7");
  spi_write(REG_CTRL, 16'h0003);
  spi_expect(REG_CTRL, 16'h0003, "CTRL written 0x0003");
  spi_write(REG_LINE_LENGTH, 16'hFA00);
  spi_expect(REG_LINE_LENGTH, 16'h0200, "LINE_LENGTH written 0xFA00");
  spi_write(REG_BAND_COUNT, 16'hFF40);
  spi_expect(REG_BAND_COUNT, 16'h0040, "BAND_COUNT written 0xFF40");
  spi_write(REG_REFIT_CTRL, 16'hFFFF);
  spi_expect(REG_REFIT_CTRL, 16'h00F7, "REFIT_CTRL written 0xFFFF");
  for (logic [6:0] address = REG_PEAK_THRESHOLD; address <= REG_SCALE2; address++) begin
    spi_write(address, 16'hA5A5);
    spi_expect(address, 16'hA5A5, $sformatf("register 0x%02x written 0xA5A5", address));
    spi_write(address, 16'h5A5A);
    spi_expect(address, 16'h5A5A, $sformatf("register 0x%02x written 0x5A5A", address));
  end
  spi_write(REG_COEF_ADDR, 16'hFF5A);
  spi_expect(REG_COEF_ADDR, 16'h005A, "COEF_ADDR written 0xFF5A");
  spi_write(REG_COEF_DATA2, 16'h1234);
  spi_expect(REG_COEF_DATA2, 16'h1234, "COEF_DATA2");
  spi_write(REG_COEF_DATA1, 16'hFEDC);
  spi_expect(REG_COEF_DATA1, 16'hFEDC, "COEF_DATA1");

  // read-only registers ignore writes
  spi_write(REG_ID, 16'h5A5A);
  spi_expect(REG_ID, CHIP_ID, "ID after a write");
  spi_write(REG_STATUS, 16'hFFFF);
  spi_expect(REG_STATUS, 16'h0000, "STATUS after a write");
  spi_write(REG_BIST_FAIL, 16'hFFFF);
  spi_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after a write");
  spi_write(REG_FRAME_COUNT, 16'hFFFF);
  spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after a write");
  spi_write(REG_REFIT_COUNT, 16'hFFFF);
  spi_expect(REG_REFIT_COUNT, 16'h0000, "REFIT_COUNT after a write");
  spi_write(REG_FRAME_CYCLES_LO, 16'hFFFF);
  spi_expect(REG_FRAME_CYCLES_LO, 16'h0000, "FRAME_CYCLES_LO after a write");
  spi_write(REG_FRAME_CYCLES_HI, 16'hFFFF);
  spi_expect(REG_FRAME_CYCLES_HI, 16'h0000, "FRAME_CYCLES_HI after a write");

  // coefficient words, one by one and in a burst
  for (int i = 0; i < 16; i++) words.push_back({$urandom, $urandom});
  spi_write(REG_COEF_ADDR, 16'h0040);
  spi_write(REG_COEF_DATA3, words[0][63:48]);
  spi_write(REG_COEF_DATA2, words[0][47:32]);
  spi_write(REG_COEF_DATA1, words[0][31:16]);
  spi_write(REG_COEF_DATA0, words[0][15:0]);
  spi_expect(REG_COEF_ADDR, 16'h0041, "COEF_ADDR after a word write");
  write_coefficients(16'h41, words[1:$]);
  spi_expect(REG_COEF_ADDR, 16'h0050, "COEF_ADDR after a burst of 15 words");
  read_coefficients(16'h40, 16);
  spi_expect(REG_COEF_ADDR, 16'h0050, "COEF_ADDR after reading 16 words");
  foreach (words[i]) compare_word(16'h40 + i, words[i], "written");

  // a burst cut in its second word leaves that word as it was
  write_coefficients(16'h61, '{words[3]});
  spi_write(REG_COEF_ADDR, 16'h0060);
  spi_burst(REG_COEF_DATA3, '{words[5][63:48], words[5][47:32], words[5][31:16], words[5][15:0],
                              words[6][63:48], words[6][47:32], words[6][31:16], words[6][15:0]}, 16 + 64 + 40);
  spi_expect(REG_COEF_ADDR, 16'h0061, "COEF_ADDR after a burst cut in its second word");
  read_coefficients(16'h60, 2);
  compare_word(16'h60, words[5], "written");
  compare_word(16'h61, words[3], "written before the cut burst");

  // drop and error counters, cleared by a write
  spi_write(REG_LINE_LENGTH, 16'(line_length));
  spi_write(REG_BAND_COUNT, 16'(band_count));
  pipe_quiet = 0;
  spi_write(REG_CTRL, 16'h0000);
  void'(plan_segment(NO_FRAME, 37, 0, 0));
  wait_sent();
  #(200.0);
  spi_expect(REG_DROP_COUNT, 16'd37, "DROP_COUNT after 37 pairs with no frame");
  spi_write(REG_DROP_COUNT, 16'h0000);
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after a write");
  repeat (3) void'(plan_segment(SHORT_FRAME, 10, 0, 0));
  wait_sent();
  #(200.0);
  spi_expect(REG_FRAME_ERRORS, 16'd2, "FRAME_ERRORS after three frames cut short");
  spi_expect(REG_FRAME_COUNT, 16'd3, "FRAME_COUNT after three frame starts");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after frames cut short");
  spi_write(REG_FRAME_ERRORS, 16'h0000);
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after a write");
  spi_write(REG_CTRL, PIPE_RESET | RX_RESET);
  pipe_quiet = 1;
  spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT under pipe_reset");

  // a refused BIST start sets a W1C status bit
  spi_write(REG_CTRL, RX_RESET | BIST_START);
  spi_expect(REG_CTRL, RX_RESET, "CTRL after a refused BIST start");
  spi_expect(REG_STATUS, BIST_REFUSED, "STATUS after a refused BIST start");
  spi_write(REG_STATUS, 16'h0000);
  spi_expect(REG_STATUS, BIST_REFUSED, "STATUS after writing 0");
  spi_write(REG_STATUS, BIST_REFUSED);
  spi_expect(REG_STATUS, 16'h0000, "STATUS after writing 1 to bist_refused");
endtask

// Runs one March test and checks the result, which fail_bits gives.
task automatic run_march(logic [15:0] ctrl, logic [15:0] fail_bits, string name);
  logic [15:0] status;
  realtime started;
  spi_write(REG_CTRL, ctrl);
  spi_write(REG_CTRL, ctrl | BIST_START);
  started = spi_edge_ns;
  spi_read(REG_STATUS, status);
  if ((status & (BIST_RUNNING | BIST_DONE)) == 0) fail($sformatf("%s did not start, STATUS 0x%04x", name, status));
  while (!status[0] && $realtime - started < 300.0e3) spi_read(REG_STATUS, status);
  $display("%s ended within %0.1f us, STATUS 0x%04x", name, ($realtime - started) / 1000.0, status);
  if (status !== (BIST_DONE | (fail_bits != 0 ? BIST_FAILED : 16'h0000)))
    fail($sformatf("%s ends with STATUS 0x%04x", name, status));
  spi_expect(REG_BIST_FAIL, fail_bits, {name, " BIST_FAIL"});
  spi_expect(REG_CTRL, ctrl, {name, " CTRL"});
  spi_write(REG_STATUS, BIST_DONE | BIST_FAILED);
  spi_expect(REG_STATUS, 16'h0000, {name, " STATUS after clearing"});
endtask

// A tester may stop the clock and reset the chip in test_mode while a March
// test runs. Cycle 3456 of the 14N test lies in its last element (cycles 3328
// to 3583), where every collar compares read data. A few edges in test_mode
// follow the reset, as a capture would, and every register must then read its
// reset value.
task automatic march_cut_in_test_mode();
  realtime started;
  spi_write(REG_CTRL, RX_RESET | PIPE_RESET);
  spi_write(REG_CTRL, RX_RESET | PIPE_RESET | BIST_START);
  started = spi_edge_ns;
  spi_expect(REG_STATUS, BIST_RUNNING, "STATUS while the 14N test runs");
  while ($realtime < started + 3456 * period_ns) @(posedge clk);
  clock_running = 0;
  wait (clk == 1'b0);
  #(period_ns);

  test_mode = 1;
  #(20.0);
  rst_n = 0;
  #(100.0);
  rst_n = 1;
  #(20.0);
  clock_running = 1;
  repeat (4) @(posedge clk);
  #(5.0);
  test_mode = 0;
  repeat (8) @(posedge clk);

  spi_expect(REG_STATUS, 16'h0000, "STATUS after a reset in test_mode during BIST");
  spi_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL after a reset in test_mode during BIST");
  spi_expect(REG_CTRL, RX_RESET | PIPE_RESET, "CTRL after a reset in test_mode during BIST");
  spi_expect(REG_LINE_LENGTH, 16'd1024, "LINE_LENGTH after a reset in test_mode during BIST");
  spi_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after a reset in test_mode during BIST");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after a reset in test_mode during BIST");
endtask

task automatic run_bist();
  int serial;
  watchdog_ns = 1.5e6;
  start_case("short");
  start_imaging(0);

  // refused while imaging, and with only one of the reset bits
  serial = plan_frame(0);
  void'(plan_frame(1));
  wait_position(serial, frame_pairs / 2);
  spi_write(REG_CTRL, imaging_ctrl(0) | BIST_START);
  spi_expect(REG_STATUS, BIST_REFUSED, "STATUS after a BIST start during imaging");
  spi_expect(REG_CTRL, imaging_ctrl(0), "CTRL after a refused BIST start");
  wait_sent();
  wait_frames(2);
  spi_write(REG_STATUS, BIST_REFUSED);
  spi_write(REG_CTRL, RX_RESET | BIST_START);
  spi_expect(REG_STATUS, BIST_REFUSED, "STATUS after a BIST start with rx_reset alone");
  spi_write(REG_STATUS, BIST_REFUSED);
  spi_write(REG_CTRL, PIPE_RESET | BIST_START);
  pipe_quiet = 1;
  spi_expect(REG_STATUS, BIST_REFUSED, "STATUS after a BIST start with pipe_reset alone");
  spi_write(REG_STATUS, BIST_REFUSED);

  march_cut_in_test_mode();
  program_case();

  // both tests pass, then coefficients are loaded again for imaging
  run_march(RX_RESET | PIPE_RESET, 16'h0000, "14N March");
  run_march(RX_RESET | PIPE_RESET | BIST_MARCH_X, 16'h0000, "March X");
  load_case_coefficients();
  start_imaging(0);
  void'(plan_frame(2));
  void'(plan_frame(3));
  wait_sent();
  wait_frames(4);
endtask

// bits of BIST_FAIL from a list such as "6,10"
function automatic logic [15:0] fail_mask(string list);
  logic [15:0] mask;
  int start;
  mask = '0;
  start = 0;
  for (int i = 0; i <= list.len(); i++) begin
    if (i == list.len() || list[i] == ",") begin
      if (i > start) mask[list.substr(start, i - 1).atoi()] = 1'b1;
      start = i + 1;
    end
  end
  return mask;
endfunction

// The coefficient SRAM's stuck cell must show in its own word over SPI, and
// the words on either side must read back as written, so the coefficient
// address reaches the macro's word address unchanged.
task automatic check_coefficient_stuck_cell(logic [15:0] stuck_bits);
  localparam int COEF_FAIL_BIT = 10;
  int address;
  int bit_index;
  int value;
  logic [63:0] words [$];
  logic [63:0] expected;
  if (!stuck_bits[COEF_FAIL_BIT]) fail("the run plants no stuck cell in the coefficient SRAM");
  if (!$value$plusargs("sram_stuck_addr=%d", address)) fail("the run names no +sram_stuck_addr");
  if (!$value$plusargs("sram_stuck_bit=%d", bit_index)) fail("the run names no +sram_stuck_bit");
  if (!$value$plusargs("sram_stuck_value=%d", value)) fail("the run names no +sram_stuck_value");
  if (address < 1 || address > 254 || bit_index < 0 || bit_index > 63) begin
    fail($sformatf("stuck cell at word %0d bit %0d lies outside the coefficient words checked", address, bit_index));
    return;
  end

  for (int i = 0; i < 3; i++) begin
    words.push_back({$urandom, $urandom});
    words[i][bit_index] = !value[0];
  end
  write_coefficients(address - 1, words);
  read_coefficients(address - 1, 3);
  foreach (words[i]) begin
    expected = words[i];
    if (i == 1) expected[bit_index] = value[0];
    compare_word(address - 1 + i, expected, i == 1 ? "written, with the stuck bit," : "written");
  end
  coef_read.delete();
endtask

// Stuck cells and an address decoder fault, each in its own SRAM, must all
// be reported by either test.
task automatic run_bist_stuck();
  string stuck_list;
  int alias_bit;
  logic [15:0] stuck_bits;
  logic [15:0] fail_bits;
  watchdog_ns = 0.5e6;
  if (!$value$plusargs("stuck_fail_bits=%s", stuck_list)) fail("the run names no +stuck_fail_bits");
  if (!$value$plusargs("alias_fail_bit=%d", alias_bit)) fail("the run names no +alias_fail_bit");
  stuck_bits = fail_mask(stuck_list);
  fail_bits = stuck_bits | 16'(1 << alias_bit);
  pulse_reset(200.0);
  #(20.0);
  run_march(RX_RESET | PIPE_RESET, fail_bits, "14N March");
  run_march(RX_RESET | PIPE_RESET | BIST_MARCH_X, fail_bits, "March X");
  check_coefficient_stuck_cell(stuck_bits);
endtask

// An early sens_sof cuts frame 0 while band 10 is copied, after bands 0 and 5
// were written, frame 5 while frame 4's last band is measured, and frame 6
// while its band 6 is measured. The case gives the pairs sent of each frame. A cut frame writes no band whose
// measurement was still running, holds the correlator no longer than the
// phase in progress, and is never counted in REFIT_COUNT. A frame cut before
// its band 2 is complete starts no binned band, so no output is expected of it.
task automatic run_abandon();
  logic [31:0] sent [0:15];
  int serials [$];
  bit output_expected [$];
  int whole;
  int cut;
  int base;
  int bands [$];
  base = frames_done;
  start_case("abandon");
  $readmemh("tests/cases/abandon/pairs.hex", sent);
  if (sent[0] >= frame_pairs || frames < 2 || sent[1] != frame_pairs)
    fail("the abandon case does not cut frame 0 and send frame 1 whole");
  if (coef_end[20] !== coef_start[20] || coef_end[0] === coef_start[0] || coef_end[10] === coef_start[10])
    fail("the abandon case's model does not keep band 10 and refit bands 0 and 5");

  start_imaging(1);
  whole = 0;
  for (int f = 0; f < frames; f++) begin
    output_expected.push_back(sent[f] > 3 * line_length / 2);
    serials.push_back(plan_segment(f, int'(sent[f]), output_expected[f], 0));
    if (sent[f] == frame_pairs) whole++;
  end

  for (int f = 0; f < frames - 1; f++) begin
    if (sent[f] == frame_pairs || !output_expected[f]) continue;
    wait_position(serials[f], 1);
    cut = allow_cut();
    wait_position(serials[f + 1], 1);
    limit_cut(cut);

    // the cut frame's count is not published when the next frame's first band is written
    if (f == 0) begin
      wait_position(serials[1], 8 * line_length / 2);
      spi_expect(REG_REFIT_COUNT, 16'h0000, "REFIT_COUNT in the frame after a cut first frame");
    end
  end

  wait_sent();
  wait_frames(base + whole);
  settle();
  spi_expect(REG_FRAME_COUNT, 16'(frames), "FRAME_COUNT");
  spi_expect(REG_FRAME_ERRORS, 16'(frames - whole), "FRAME_ERRORS");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT");
  spi_expect(REG_STATUS, 16'h0000, "STATUS");
  spi_expect(REG_REFIT_COUNT, params[10][15:0], "REFIT_COUNT");

  for (int b = 0; b < band_count; b++) bands.push_back(b);
  read_bands(bands);
  foreach (bands[i]) begin
    compare_word(2 * bands[i], coef_end[2 * bands[i]], "model");
    compare_word(2 * bands[i] + 1, coef_end[2 * bands[i] + 1], "model");
  end
endtask

// frames first to last, each cut one abandoned by the next frame's sens_sof
task automatic send_cut_frames(int first, int last, logic [31:0] sent [0:15]);
  int serials [$];
  int cut;
  for (int f = first; f <= last; f++) serials.push_back(plan_segment(f, int'(sent[f]), 1, 0));
  for (int f = first; f < last; f++) begin
    if (sent[f] == frame_pairs) continue;
    wait_position(serials[f - first], 1);
    cut = allow_cut();
    wait_position(serials[f - first + 1], 1);
    limit_cut(cut);
  end
endtask

// Frames 4 and 9 are cut while band 9's windows are still copied, after the engine has taken
// the band. The sensor pauses before frame 9, so that the engine is idle when its band 9
// completes. The frames after each cut are measured as any other, with no corr_overrun.
task automatic run_copy_cuts();
  localparam int PAUSE = 9;
  logic [31:0] sent [0:15];
  logic [15:0] status;
  int whole;
  int ahead;
  int base;
  int bands [$];
  base = frames_done;
  start_case("copy_cuts");
  $readmemh("tests/cases/copy_cuts/pairs.hex", sent);
  whole = 0;
  ahead = 0;
  for (int f = 0; f < frames; f++) begin
    if (sent[f] == frame_pairs) whole++;
    if (sent[f] == frame_pairs && f < PAUSE) ahead++;
  end
  if (frames != 12 || whole != frames - 2 || sent[4] != 10 * line_length / 2 + 82 ||
      sent[PAUSE] != 10 * line_length / 2 + 72)
    fail("the copy_cuts case does not cut frames 4 and 9 alone, 82 and 72 pairs into band 10");

  start_imaging(1);
  send_cut_frames(0, PAUSE - 1, sent);
  wait_sent();
  wait_frames(base + ahead);

  // an overrun after the first cut is cleared, so that the last check covers the second
  spi_read(REG_STATUS, status);
  if (status != 16'h0000) begin
    fail($sformatf("STATUS reads 0x%04x after the frames that follow frame 4's cut", status));
    spi_write(REG_STATUS, status);
  end
  spi_expect(REG_FRAME_COUNT, 16'(PAUSE), "FRAME_COUNT before frame 9");

  send_cut_frames(PAUSE, frames - 1, sent);
  wait_sent();
  wait_frames(base + whole);
  settle();
  spi_expect(REG_FRAME_COUNT, 16'(frames), "FRAME_COUNT");
  spi_expect(REG_FRAME_ERRORS, 16'h0002, "FRAME_ERRORS");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT");
  spi_expect(REG_STATUS, 16'h0000, "STATUS after the frames that follow frame 9's cut");
  spi_expect(REG_REFIT_COUNT, params[10][15:0], "REFIT_COUNT");

  for (int b = 0; b < band_count; b++) bands.push_back(b);
  read_bands(bands);
  foreach (bands[i]) begin
    compare_word(2 * bands[i], coef_end[2 * bands[i]], "model");
    compare_word(2 * bands[i] + 1, coef_end[2 * bands[i] + 1], "model");
  end
endtask

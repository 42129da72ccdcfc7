// frames that start at once

// Sends the first count pairs of case frame cut, then case frame cut + 1
// whole, whose sens_sof abandons the first. Pair k cannot start before band
// min(2k+2, NB-1) is complete, so the output must end within the last binned
// band whose pair could have started.
task automatic cut_by_next_frame(int cut, int count);
  int serial;
  int expectation;
  int bands_complete;
  int last_pair;
  serial = plan_segment(cut, count, 1, 0);
  void'(plan_frame(cut + 1));
  while (position_in(serial) < 0) @(posedge sens_clk);
  expectation = allow_cut();
  bands_complete = count / (line_length / 2);
  last_pair = (bands_complete >= band_count) ? band_count / 2 - 1 : (bands_complete - 3) / 2;
  expect_limit[expectation] = (last_pair + 1) * line_length / 2;
endtask

// Sends frames first to last of the geometry case back to back, and writes the geometry of
// each later frame while the frame before it streams, 600 pairs in.
task automatic send_at_once(int first, int last);
  int serial;
  spi_write(REG_LINE_LENGTH, 16'(frame_length[first]));
  spi_write(REG_BAND_COUNT, 16'(frame_bands[first]));
  for (int f = first; f <= last; f++) begin
    serial = plan_frame(f);
    if (f < last && (frame_length[f + 1] != frame_length[f] || frame_bands[f + 1] != frame_bands[f])) begin
      wait_position(serial, 600);
      if (frame_length[f + 1] != frame_length[f]) spi_write(REG_LINE_LENGTH, 16'(frame_length[f + 1]));
      if (frame_bands[f + 1] != frame_bands[f]) spi_write(REG_BAND_COUNT, 16'(frame_bands[f + 1]));
      if (position_in(serial) < 0) fail($sformatf("the geometry of frame %0d was written after its start", f + 1));
    end
  end
  wait_sent();
endtask

// A frame with a line half as long as the frame before it, or shorter, waits in the store
// while that frame drains, and several short frames can arrive meanwhile.
task automatic run_frame_geometry();
  start_case("geometry", 1);
  start_imaging(0);
  send_at_once(0, 8);
  send_at_once(9, 10);
  send_at_once(11, 12);
  wait_output_done();
  spi_expect(REG_FRAME_COUNT, 16'(frames), "FRAME_COUNT after the geometry frames");
  spi_expect(REG_FRAME_ERRORS, 16'h0000, "FRAME_ERRORS after the geometry frames");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after the geometry frames");
  spi_expect(REG_STATUS, 16'h0000, "STATUS after the geometry frames");
endtask

// Each odd frame of the case is cut by the next frame's sens_sof while it waits for the whole
// frame before it to drain, and the cuts sweep the cycle in which that frame's last pair ends.
// A frame cut before its band 2 is complete starts no binned band, so nothing of it is output.
task automatic run_queue_cuts();
  logic [31:0] sent [0:255];
  int base;
  base = frames_done;
  start_case("queue");
  $readmemh("tests/cases/queue/pairs.hex", sent);
  if (frames > 256 || frames % 2 == 0) fail($sformatf("the queue case has %0d frames", frames));
  for (int f = 0; f < frames; f++) begin
    if (f % 2 == 0 ? sent[f] != frame_pairs : sent[f] >= 3 * line_length / 2)
      fail($sformatf("frame %0d of the queue case is sent with %0d pairs", f, sent[f]));
  end

  start_imaging(0);
  for (int f = 0; f < frames; f++) void'(plan_segment(f, int'(sent[f]), f % 2 == 0, 0));
  wait_sent();
  wait_frames(base + (frames + 1) / 2);
  spi_expect(REG_FRAME_COUNT, 16'(frames), "FRAME_COUNT after the queued cuts");
  spi_expect(REG_FRAME_ERRORS, 16'(frames / 2), "FRAME_ERRORS after the queued cuts");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after the queued cuts");
  spi_expect(REG_STATUS, 16'h0000, "STATUS after the queued cuts");
  wait_output_done();
endtask

// The cuts fall in bands 5 to 7 of the 64 x 8 frame, where band b, word w
// is pair 32*b + w, so a pair of the cut frame is starting or running.
task automatic run_frame_starts();
  int cuts [$] = '{192, 207, 239, 255, 160, 175, 224};
  watchdog_ns = 3.5e6;
  start_case("cuts");
  if (frames != 2 * cuts.size()) fail($sformatf("the cuts case has %0d frames, not %0d", frames, 2 * cuts.size()));
  start_imaging(0);
  foreach (cuts[i]) cut_by_next_frame(2 * i, cuts[i]);
  wait_sent();
  wait_frames(cuts.size());
  spi_expect(REG_FRAME_COUNT, 16'(frames), "FRAME_COUNT after the cut frames");
  spi_expect(REG_FRAME_ERRORS, 16'(cuts.size()), "FRAME_ERRORS after the cut frames");
  spi_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after the cut frames");
  spi_expect(REG_STATUS, 16'h0000, "STATUS after the cut frames");
  wait_output_done();
  run_frame_geometry();
  run_queue_cuts();
endtask

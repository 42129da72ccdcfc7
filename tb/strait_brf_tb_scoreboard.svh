// output scoreboard

int expect_frames [$];
bit expect_cut [$];
int expect_limit [$];
int next_expectation = 0;
int open_expectation = -1;
int open_words = 0;
bit frame_open = 0;
int frames_done = 0;
int words_checked = 0;
bit monitor_on = 0;
bit pipe_quiet = 0;
int quiet_words = 0;
int stray_words = 0;
realtime frame_last_out [$];

function automatic void expect_frame(int frame);
  expect_frames.push_back(frame);
  expect_cut.push_back(1'b0);
  expect_limit.push_back(0);
endfunction

// The frame registered last may end early, because a reset or an early
// sens_sof abandons it.
function automatic int allow_cut();
  expect_cut[expect_cut.size() - 1] = 1'b1;
  return expect_cut.size() - 1;
endfunction

// An early sens_sof stops the abandoned frame within the binned band in
// progress. The band is taken a few words after the sof reaches the pad, to
// cover its way into the core.
function automatic void limit_cut(int expectation);
  int half;
  int words;
  half = frame_length[expect_frames[expectation]] / 2;
  words = (open_expectation == expectation && frame_open) ? open_words : 0;
  expect_limit[expectation] = ((words + 8) / half + 1) * half;
endfunction

function automatic void take_word(logic [24:0] word);
  logic [24:0] expected;
  int frame;
  int half;
  if (pipe_quiet) begin
    quiet_words++;
    if (quiet_words == 1) fail("out_valid is high while the pipeline is in reset");
    return;
  end

  if (word[24]) begin
    if (frame_open && !expect_cut[open_expectation])
      fail($sformatf("frame %0d ended after %0d of %0d words", open_expectation, open_words,
                     words_of(expect_frames[open_expectation])));
    else if (frame_open)
      $display("note: frame %0d was cut after %0d of %0d words", open_expectation, open_words,
               words_of(expect_frames[open_expectation]));
    frame_open = 0;
    if (next_expectation < expect_frames.size()) begin
      open_expectation = next_expectation++;
      open_words = 0;
      frame_open = 1;
    end
  end

  if (!frame_open) begin
    stray_words++;
    if (stray_words == 1) fail($sformatf("output word 0x%07x outside any frame that was sent", word));
    return;
  end

  frame = expect_frames[open_expectation];
  expected = out_mem[frame_word_base[frame] + open_words];
  if (word !== expected) begin
    mismatches++;
    half = frame_length[frame] / 2;
    if (mismatches <= SHOWN)
      fail($sformatf("frame %0d (case frame %0d) binned band %0d pixel %0d: expected %03x %03x sof %0d, got %03x %03x sof %0d",
                     open_expectation, frame, open_words / half, 2 * (open_words % half),
                     expected[11:0], expected[23:12], expected[24], word[11:0], word[23:12], word[24]));
  end
  open_words++;
  words_checked++;
  if (expect_limit[open_expectation] > 0 && open_words == expect_limit[open_expectation] + 1)
    fail($sformatf("frame %0d runs on past word %0d after an early sens_sof, beyond the binned band in progress",
                   open_expectation, expect_limit[open_expectation]));
  if (open_words == words_of(frame)) begin
    frame_open = 0;
    frames_done++;
    frame_last_out.push_back($realtime);
  end
endfunction

always @(posedge out_clk) begin
  if (monitor_on && out_valid) take_word({out_sof, out_pix});
end

// Output is given up for lost 20,000 core cycles after the last input pair.
function automatic bit output_overdue(realtime started, string what);
  if ($realtime < (last_pair_ns > started ? last_pair_ns : started) + 20000 * period_ns) return 0;
  fail($sformatf("output stopped while waiting for %s, with %0d frames complete and %0d words of frame %0d",
                 what, frames_done, open_words, open_expectation));
  return 1;
endfunction

task automatic wait_frames(int count);
  realtime started;
  started = $realtime;
  while (frames_done < count) begin
    @(posedge clk);
    if (output_overdue(started, "a frame")) return;
  end
endtask

task automatic wait_output_done();
  realtime started;
  started = $realtime;
  while (frame_open || next_expectation < expect_frames.size()) begin
    @(posedge clk);
    if (output_overdue(started, "the last frame")) return;
  end
endtask

function automatic void check_all_output();
  if (frame_open && !expect_cut[open_expectation])
    fail($sformatf("frame %0d stopped after %0d of %0d words", open_expectation, open_words,
                   words_of(expect_frames[open_expectation])));
  for (int i = next_expectation; i < expect_frames.size(); i++) begin
    if (!expect_cut[i]) fail($sformatf("frame %0d (case frame %0d) was never output", i, expect_frames[i]));
  end
  $display("%0d output words checked, %0d frames complete", words_checked, frames_done);
endfunction

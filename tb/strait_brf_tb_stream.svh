// sensor stream

localparam int NO_FRAME = -1;
localparam int SHORT_FRAME = -2;

// frame is a frame of the case, NO_FRAME for pairs without a frame start, or
// SHORT_FRAME for a frame start followed by random pairs
typedef struct {
  int serial;
  int frame;
  int count;
  bit expected;
  bit gaps;
} segment_t;

segment_t plan [$];
segment_t active;
bit active_on = 0;
int active_index = 0;
int segments_planned = 0;
bit sens_hold = 0;
bit sens_first = 0;
bit sens_last = 0;
longint pairs_sent = 0;
longint last_sof_index = -1;
realtime last_pair_ns = 0;
realtime frame_first_in [$];
realtime frame_last_in [$];

// the filler keeps the stream going with whole frames when nothing is planned
localparam int FILL_OFF = 0;
localparam int FILL_EXPECTED = 1;
localparam int FILL_IGNORED = 2;
int filler_mode = FILL_OFF;
int filler_frame = 0;

function automatic int plan_segment(int frame, int count, bit expected, bit gaps);
  segment_t segment;
  segment.serial = segments_planned++;
  segment.frame = frame;
  segment.count = count;
  segment.expected = expected;
  segment.gaps = gaps;
  plan.push_back(segment);
  return segment.serial;
endfunction

function automatic int plan_frame(int frame, bit expected = 1, bit gaps = 0);
  return plan_segment(frame, pairs_of(frame), expected, gaps);
endfunction

function automatic void drive_next_pair();
  logic [24:0] word;
  sens_valid = 0;
  sens_sof = 0;
  sens_first = 0;
  sens_last = 0;
  sens_pix = 24'($urandom);
  if (sens_hold) return;
  if (!active_on && plan.size() > 0) begin
    active = plan.pop_front();
    active_index = 0;
    active_on = 1;
    if (active.expected) expect_frame(active.frame);
  end
  if (!active_on) return;
  if (active.gaps && $urandom_range(0, 7) == 0) return;
  if (active.frame < 0) word = {active.frame == SHORT_FRAME && active_index == 0, 24'($urandom)};
  else word = sens_mem[frame_pair_base[active.frame] + active_index];
  sens_valid = 1;
  sens_sof = word[24];
  sens_pix = word[23:0];
  sens_first = active.expected && active_index == 0;
  sens_last = active.expected && active.frame >= 0 && active_index == pairs_of(active.frame) - 1;
  active_index++;
  if (active_index >= active.count) active_on = 0;
endfunction

// Inputs change 1.0 to 4.5 ns after the rising sens_clk, as the board delivers them.
initial begin : sensor
  forever begin
    @(posedge sens_clk);
    if (sens_valid) begin
      if (sens_sof) last_sof_index = pairs_sent;
      pairs_sent++;
      last_pair_ns = $realtime;
      if (sens_first) frame_first_in.push_back($realtime);
      if (sens_last) frame_last_in.push_back($realtime);
    end
    #(1.0 + 0.5 * $urandom_range(0, 7));
    drive_next_pair();
  end
end

initial begin : filler
  forever begin
    @(posedge sens_clk);
    if (filler_mode != FILL_OFF && plan.size() == 0) begin
      void'(plan_frame(filler_frame, filler_mode == FILL_EXPECTED));
      filler_frame = (filler_frame + 1) % frames;
    end
  end
end

function automatic int position_in(int serial);
  if (active_on && active.serial == serial) return active_index;
  return -1;
endfunction

task automatic wait_position(int serial, int index);
  while (position_in(serial) < index) @(posedge sens_clk);
endtask

task automatic wait_sent();
  while (active_on || plan.size() > 0) @(posedge sens_clk);
  repeat (2) @(posedge sens_clk);
endtask

task automatic wait_sof_after(longint index);
  while (last_sof_index < index) @(posedge sens_clk);
endtask

// Waits for a point in the active frame from which the next frame start is
// at least 400 pairs away, so that a register write ends well before it.
task automatic wait_release_point();
  while (!(active_on && active.frame >= 0 && active_index >= 100 && active.count - active_index >= 400))
    @(posedge sens_clk);
endtask

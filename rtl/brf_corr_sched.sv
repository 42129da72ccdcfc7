module brf_corr_sched (
  input  logic clk,
  input  logic rst_n,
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
  output logic sampling,
  output logic [9:0] column_position [5],
  output logic copy_start,
  output logic [11:0] copy_line,
  output logic [9:0] copy_window [6],
  output logic [2:0] region_free,
  input  logic copy_busy,
  input  logic copy_pair_done,
  input  logic copy_done,
  output logic load_start,
  output logic [1:0] load_source,
  output logic [7:0] load_base,
  output logic [2:0] load_column_a,
  output logic [2:0] load_column_b,
  output logic [6:0] load_column_limit,
  output logic [11:0] load_line,
  output logic [9:0] load_start_a,
  output logic [9:0] load_start_b,
  input  logic load_done,
  output logic bfly_start,
  output logic bfly_inverse,
  output logic bfly_half,
  input  logic bfly_done,
  output logic xpow_start,
  output logic xpow_reference,
  output logic xpow_centre,
  output logic [7:0] xpow_base_a,
  output logic [7:0] xpow_base_b,
  input  logic xpow_done,
  output logic peak_start,
  output logic [10:0] peak_limit,
  input  logic peak_done,
  input  logic [15:0] peak_shift_a,
  input  logic [15:0] peak_shift_b,
  input  logic peak_ok_a,
  input  logic peak_ok_b,
  output logic [2:0] phase,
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
  output logic [15:0] dropped_frame,
  output logic active
);

  import brf_pkg::*;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] FORWARD = 3'd2;
  localparam logic [2:0] CROSS = 3'd3;
  localparam logic [2:0] INVERSE = 3'd4;
  localparam logic [2:0] PEAK = 3'd5;

  localparam logic [1:0] TASK_REFERENCE = 2'd0;
  localparam logic [1:0] TASK_BAND = 2'd1;
  localparam logic [1:0] TASK_COLUMNS = 2'd2;

  typedef struct packed {
    logic [15:0] number;
    logic [7:0] bands;
    logic [3:0] stride;
    logic [3:0] residue;
    logic enabled;
    logic reference;
    logic [6:0] window_unit;
  } frame_t;

  // (2i+1)*uw - 32
  function automatic logic [9:0] window_at(input int i, input logic [6:0] unit);
    return 10'(11'(2 * i + 1) * 11'(unit) - 11'd32);
  endfunction

  // frame in progress, taken in the cycle after frame_start
  frame_t current;
  logic current_valid;
  logic capture;
  logic abandon;
  logic [10:0] current_length;
  logic [7:0] column_unit;
  logic [4:0] divide_count;
  logic [4:0] remainder;
  logic [4:0] partial;
  logic [4:0] reduced;

  assign partial = {remainder[3:0], current.number[4'(divide_count - 5'd1)]};
  assign reduced = partial >= 5'(current.stride) ? partial - 5'(current.stride) : partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      current <= '0;
      current_valid <= 1'b0;
      current_length <= '0;
      column_unit <= '0;
      divide_count <= '0;
      remainder <= '0;
      for (int c = 0; c < 5; c++) begin
        column_position[c] <= '0;
      end
    end else begin
      capture <= frame_start;
      if (capture) begin
        current.number <= frame_count;
        current.bands <= frm_bands;
        current.stride <= refit_stride == 4'd0 ? 4'd1 : refit_stride;
        current.enabled <= refit_enable && frm_length >= 11'(REFIT_MIN_LENGTH);
        current.reference <= ref_band;
        current_length <= frm_length;
        current_valid <= 1'b1;
        divide_count <= 5'd16;
        remainder <= '0;
      end else if (divide_count != 5'd0) begin
        // frame number modulo the stride, one bit a cycle
        divide_count <= divide_count - 5'd1;
        remainder <= reduced;
        if (divide_count == 5'd1) begin
          current.residue <= reduced[3:0];
        end
      end
      current.window_unit <= 7'((22'(current_length) * 22'd2731) >> 15);
      column_unit <= 8'((22'(current_length) * 22'd3277) >> 15);
      for (int c = 0; c < 5; c++) begin
        column_position[c] <= 10'(11'(2 * c + 1) * 11'(column_unit));
      end
    end
  end

  assign sampling = current_valid && current.enabled && !current.number[0];

  // bands as they complete, on the geometry of their own frame
  frame_t finished;
  frame_t band_frame;
  logic [3:0] band_residue;
  logic [3:0] band_residue_next;
  logic selected;
  logic reference_hit;
  logic last_band;
  logic [6:0] copy_unit;

  assign band_frame = band_done_band == 7'd0 ? current : finished;
  assign band_residue_next = band_residue + 4'd1 == band_frame.stride ? 4'd0 : band_residue + 4'd1;
  assign selected = band_done && band_frame.enabled && (band_done_band == 7'd0 ? band_frame.residue == 4'd0 : band_residue_next == band_frame.residue);
  assign reference_hit = band_done && band_frame.enabled && band_done_band == 7'(band_frame.reference);
  assign last_band = band_done && 8'(band_done_band) == band_frame.bands - 8'd1;

  // A frame whose last band has not completed when the next one starts was abandoned, by an
  // early sens_sof or a receiver reset. It is still the current frame in the capture cycle.
  logic frame_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (capture) begin
      frame_open <= 1'b1;
    end else if (last_band) begin
      frame_open <= 1'b0;
    end
  end

  assign abandon = capture && frame_open;
  assign frame_dropped = abandon;
  assign dropped_frame = current.number;

  // work waiting for the engine
  logic reference_request;
  logic [15:0] reference_frame;
  logic [11:0] reference_line;
  logic [6:0] reference_unit;
  logic reference_band;
  logic reference_late;
  logic reference_lost;
  logic [15:0] lost_frame;
  logic no_reference;
  logic reference_ready;
  logic [15:0] ready_frame;

  logic owner_valid;
  logic owner_copied;
  logic owner_drop;
  logic [6:0] owner_band;
  logic [15:0] owner_frame;
  logic owner_last;
  logic [2:0] region_held;
  logic [2:0] copied;
  logic [2:0] task_copied;
  logic copy_serving;

  logic columns_ready;
  logic [15:0] columns_frame;
  logic [6:0] columns_limit;
  logic [1:0] columns_job;
  logic columns_ok;
  logic [31:0] columns_shift;

  logic smile_pending;
  logic [15:0] smile_frame;
  logic smile_pending_ok;
  logic [79:0] smile_pending_shift;

  // engine state
  logic [1:0] task_kind;
  logic [1:0] job;
  logic launch;
  logic [15:0] task_frame;
  logic [63:0] shifts;
  logic accepted;
  logic task_dead;
  logic task_stop;
  logic phase_done;

  logic band_ready;
  logic owner_waits;
  logic take_band;
  logic take_reference;
  logic take_columns;
  logic commit_smile;
  logic job_end;

  // a new band needs an empty copy area and an idle copy engine
  logic owner_free;

  assign owner_free = (!owner_valid || take_band) && (!copy_busy || copy_done) && !copy_start;
  assign band_ready = owner_valid && copied[0] && !owner_drop && reference_ready && ready_frame == owner_frame;
  assign owner_waits = owner_valid && !owner_drop && reference_ready && ready_frame == owner_frame;
  // no task starts in the cycle that drops an abandoned frame's work
  assign take_band = phase == IDLE && band_ready && !abandon;
  assign take_reference = phase == IDLE && !band_ready && reference_request && !owner_waits && !abandon;
  assign take_columns = phase == IDLE && columns_ready && !owner_valid && !reference_request && !abandon;
  // a reference band not taken three bands after it completed would be overwritten while it is read
  assign reference_late = band_done && reference_request && !take_reference && band_frame.number == reference_frame && band_done_band == 7'(reference_band) + 7'd3;
  assign no_reference = reference_lost && band_frame.number == lost_frame;
  // the first reference taken after the measuring frame commits, so a commit whose even frame was
  // abandoned before its reference started comes with the next frame's reference, still ahead of
  // any band that uses it
  assign commit_smile = take_reference && smile_pending && reference_frame[15:1] != smile_frame[15:1];

  // the peak unit signals done only in the peak phase, so the column results load without the
  // phase decode
  logic column_peak;

  assign column_peak = peak_done && task_kind == TASK_COLUMNS && !task_dead;
  assign job_end = ((phase == CROSS && xpow_done && (task_kind == TASK_REFERENCE || (task_kind == TASK_COLUMNS && job == 2'd0))) || (phase == PEAK && peak_done)) && !task_dead;

  // a task of an abandoned frame ends with its phase in progress, or at once while its load
  // still waits for the copy, and reports nothing
  assign phase_done = (phase == LOAD && load_done) || ((phase == FORWARD || phase == INVERSE) && bfly_done) || (phase == CROSS && xpow_done) || (phase == PEAK && peak_done);
  assign task_stop = task_dead && (phase_done || (phase == LOAD && launch && !load_start));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= '0;
      band_residue <= '0;
      reference_request <= 1'b0;
      reference_frame <= '0;
      reference_line <= '0;
      reference_unit <= '0;
      reference_band <= 1'b0;
      reference_lost <= 1'b0;
      lost_frame <= '0;
      reference_ready <= 1'b0;
      ready_frame <= '0;
      owner_valid <= 1'b0;
      owner_copied <= 1'b0;
      owner_drop <= 1'b0;
      owner_band <= '0;
      owner_frame <= '0;
      owner_last <= 1'b0;
      region_held <= '0;
      copied <= '0;
      task_copied <= '0;
      copy_serving <= 1'b0;
      columns_ready <= 1'b0;
      columns_frame <= '0;
      columns_limit <= '0;
      columns_job <= '0;
      columns_ok <= 1'b0;
      columns_shift <= '0;
      smile_pending <= 1'b0;
      smile_frame <= '0;
      smile_pending_ok <= 1'b0;
      smile_pending_shift <= '0;
      copy_start <= 1'b0;
      copy_line <= '0;
      corr_overrun <= 1'b0;
      copy_unit <= '0;
    end else begin
      copy_start <= 1'b0;
      corr_overrun <= 1'b0;

      if (band_done) begin
        if (band_done_band == 7'd0) begin
          finished <= current;
          band_residue <= '0;
        end else begin
          band_residue <= band_residue_next;
        end
      end

      if (reference_hit) begin
        reference_request <= 1'b1;
        reference_frame <= band_frame.number;
        reference_line <= band_done_base;
        reference_unit <= band_frame.window_unit;
        reference_band <= band_frame.reference;
      end else if (take_reference || reference_late) begin
        reference_request <= 1'b0;
      end

      // a band waits in the copy area until the engine takes it, and each window pair
      // region stays held until the engine has loaded that pair
      if (take_band) begin
        region_held <= 3'b111;
      end else if (task_dead) begin
        region_held <= '0;
      end else if (phase == LOAD && load_done && task_kind == TASK_BAND) begin
        region_held[job] <= 1'b0;
      end

      // the engine may start on a band once its first window pair is copied
      if (selected && owner_free) begin
        copied <= '0;
      end else if (copy_pair_done) begin
        copied <= {copied[1:0], 1'b1};
      end
      // the band in service may still be copying its own later pairs
      if (take_band) begin
        copy_serving <= copy_busy && !copy_done;
      end else if (copy_done) begin
        copy_serving <= 1'b0;
      end
      if (take_band) begin
        task_copied <= copy_pair_done ? {copied[1:0], 1'b1} : copied;
      end else if (copy_pair_done) begin
        task_copied <= {task_copied[1:0], 1'b1};
      end

      if (copy_done) begin
        owner_copied <= 1'b1;
        if (owner_drop) begin
          owner_valid <= 1'b0;
        end
      end
      if (take_reference && owner_valid && owner_frame != reference_frame) begin
        owner_drop <= 1'b1;
        if (owner_copied) begin
          owner_valid <= 1'b0;
        end
      end
      if (take_band) begin
        owner_valid <= 1'b0;
      end

      if (selected && owner_free && !no_reference) begin
        owner_valid <= 1'b1;
        owner_copied <= 1'b0;
        owner_drop <= 1'b0;
        owner_band <= band_done_band;
        owner_frame <= band_frame.number;
        owner_last <= 8'(band_done_band) + 8'(band_frame.stride) >= band_frame.bands;
        copy_start <= 1'b1;
        copy_line <= band_done_base;
        copy_unit <= band_frame.window_unit;
      end else if (selected) begin
        corr_overrun <= 1'b1;
      end
      // without its reference a frame measures nothing, and its waiting band is released
      if (reference_late) begin
        corr_overrun <= 1'b1;
        reference_lost <= 1'b1;
        lost_frame <= reference_frame;
        if (owner_valid && owner_frame == reference_frame) begin
          owner_drop <= 1'b1;
          if (owner_copied) begin
            owner_valid <= 1'b0;
          end
        end
      end

      if (take_reference) begin
        reference_ready <= 1'b0;
      end else if (job_end && task_kind == TASK_REFERENCE && job == 2'd2) begin
        reference_ready <= 1'b1;
        ready_frame <= task_frame;
      end

      // a sampled column set is worked off one job at a time in the gaps of the odd frame, and
      // expires two bands before its end so that a column job never holds up the next frame's
      // reference band past its overwrite
      if (last_band && band_frame.enabled && !band_frame.number[0]) begin
        columns_ready <= 1'b1;
        columns_frame <= band_frame.number;
        columns_limit <= band_frame.bands[7:1];
        columns_job <= '0;
        columns_ok <= 1'b1;
      end else if (job_end && task_kind == TASK_COLUMNS) begin
        columns_job <= job + 2'd1;
        if (job == 2'd2) begin
          columns_ready <= 1'b0;
        end
        if (job != 2'd0) begin
          columns_ok <= columns_ok && peak_ok_a && peak_ok_b;
        end
      end else if (band_done && band_frame.number != columns_frame && (8'(band_done_band) + 8'd2 >= band_frame.bands || band_frame.number != columns_frame + 16'd1)) begin
        columns_ready <= 1'b0;
      end

      // a new column set restarts at job 0, so a job 1 result that lands with it is
      // overwritten before job 2 reads it
      if (column_peak && job == 2'd1) begin
        columns_shift <= {peak_shift_b[14:0], 1'b0, peak_shift_a[14:0], 1'b0};
      end

      // a commit needs an idle engine and a column job end a busy one, so the result registers
      // load without waiting for the commit decision
      if (commit_smile) begin
        smile_pending <= 1'b0;
      end else if (job_end && task_kind == TASK_COLUMNS && job == 2'd2) begin
        smile_pending <= 1'b1;
      end
      if (column_peak && job == 2'd2) begin
        smile_frame <= task_frame;
        smile_pending_ok <= columns_ok && peak_ok_a && peak_ok_b;
        smile_pending_shift <= {peak_shift_b[14:0], 1'b0, peak_shift_a[14:0], 1'b0, 16'd0, columns_shift};
      end

      // an abandoned frame gives up its waiting band, its reference and the column set it
      // measures; a band still copying keeps the copy area until its copy ends
      if (abandon) begin
        if (owner_valid && owner_frame == current.number) begin
          owner_drop <= 1'b1;
          if (owner_copied || copy_done) begin
            owner_valid <= 1'b0;
          end
        end
        if (reference_request && reference_frame == current.number) begin
          reference_request <= 1'b0;
        end
        if (columns_ready && {columns_frame[15:1], 1'b1} == current.number) begin
          columns_ready <= 1'b0;
        end
      end
    end
  end

  // window starts of the band being copied, formed after the register to keep the adders off
  // the band completion path
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      copy_window[i] = window_at(i, copy_unit);
    end
  end

  // task and job sequence
  logic [6:0] task_band;
  logic task_last;
  logic task_abandoned;

  // a column task belongs to the odd frame after the one that sampled its set
  assign task_abandoned = task_kind == TASK_COLUMNS ? {task_frame[15:1], 1'b1} == current.number : task_frame == current.number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      task_kind <= TASK_REFERENCE;
      job <= '0;
      launch <= 1'b0;
      task_frame <= '0;
      task_band <= '0;
      task_last <= 1'b0;
      shifts <= '0;
      accepted <= 1'b0;
      task_dead <= 1'b0;
      meas_valid <= 1'b0;
      smile_valid <= 1'b0;
    end else begin
      launch <= 1'b0;
      meas_valid <= 1'b0;
      smile_valid <= 1'b0;

      if (commit_smile) begin
        smile_valid <= 1'b1;
      end

      case (phase)
        IDLE: begin
          job <= '0;
          accepted <= 1'b1;
          if (take_band) begin
            task_kind <= TASK_BAND;
            task_frame <= owner_frame;
            task_band <= owner_band;
            task_last <= owner_last;
            phase <= LOAD;
            launch <= 1'b1;
          end else if (take_reference) begin
            task_kind <= TASK_REFERENCE;
            task_frame <= reference_frame;
            phase <= LOAD;
            launch <= 1'b1;
          end else if (take_columns) begin
            task_kind <= TASK_COLUMNS;
            task_frame <= columns_frame;
            job <= columns_job;
            phase <= LOAD;
            launch <= 1'b1;
          end
        end
        LOAD: begin
          if (launch && task_kind == TASK_BAND && !task_copied[job]) begin
            launch <= 1'b1;
          end
          if (load_done) begin
            phase <= FORWARD;
            launch <= 1'b1;
          end
        end
        FORWARD: begin
          if (bfly_done) begin
            phase <= CROSS;
            launch <= 1'b1;
          end
        end
        CROSS: begin
          if (xpow_done && !job_end) begin
            phase <= INVERSE;
            launch <= 1'b1;
          end
        end
        INVERSE: begin
          if (bfly_done) begin
            phase <= PEAK;
            launch <= 1'b1;
          end
        end
        PEAK: begin
          if (peak_done) begin
            accepted <= accepted && peak_ok_a && peak_ok_b;
            // fixed halves: a variable part-select on the left comes out of Yosys as a select
            // at a negative offset, which simulators of its Verilog read as zero
            if (job == 2'd0) begin
              shifts[31:0] <= {peak_shift_b, peak_shift_a};
            end
            if (job == 2'd1) begin
              shifts[63:32] <= {peak_shift_b, peak_shift_a};
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // a column task runs one job and goes back to the queue
      if (job_end) begin
        if (job == 2'd2 || task_kind == TASK_COLUMNS) begin
          phase <= IDLE;
          if (task_kind == TASK_BAND) begin
            meas_valid <= 1'b1;
          end
        end else begin
          job <= job + 2'd1;
          phase <= LOAD;
          launch <= 1'b1;
        end
      end

      if (phase == IDLE) begin
        task_dead <= 1'b0;
      end else if (abandon && task_abandoned) begin
        task_dead <= 1'b1;
      end
      if (task_stop) begin
        phase <= IDLE;
        launch <= 1'b0;
      end
    end
  end

  // results hold in their working registers through the cycle of the valid pulse
  assign meas_band = task_band;
  assign meas_frame = task_frame;
  assign meas_last = task_last;
  assign meas_keystone_ok = accepted;
  assign meas_shift = {peak_shift_b, peak_shift_a, shifts};
  assign smile_ok = smile_pending_ok;
  assign smile_shift = smile_pending_shift;

  // phase commands
  assign load_start = launch && phase == LOAD && (task_kind != TASK_BAND || task_copied[job]);
  assign bfly_start = launch && (phase == FORWARD || phase == INVERSE);
  assign xpow_start = launch && phase == CROSS;
  assign peak_start = launch && phase == PEAK;

  assign bfly_inverse = phase == INVERSE;
  assign bfly_half = phase == INVERSE;

  always_comb begin
    load_source = 2'd0;
    load_base = 8'd0;
    load_column_a = 3'd0;
    load_column_b = 3'd0;
    load_column_limit = columns_limit;
    load_line = reference_line;
    load_start_a = window_at(0, reference_unit);
    load_start_b = window_at(1, reference_unit);
    xpow_reference = task_kind == TASK_REFERENCE;
    xpow_centre = 1'b0;
    xpow_base_a = {1'b0, job, 5'd0};
    xpow_base_b = {1'b0, job, 5'd16};
    peak_limit = task_kind == TASK_BAND ? 11'd1024 : 11'd64;
    case (task_kind)
      TASK_REFERENCE: begin
        case (job)
          2'd1: begin
            load_start_a = window_at(2, reference_unit);
            load_start_b = window_at(3, reference_unit);
          end
          2'd2: begin
            load_start_a = window_at(4, reference_unit);
            load_start_b = window_at(5, reference_unit);
          end
          default: begin
          end
        endcase
      end
      TASK_BAND: begin
        load_source = 2'd1;
        load_base = 8'd176 + 8'd26 * 8'(job);
      end
      default: begin
        load_source = 2'd2;
        load_base = 8'd112;
        xpow_base_a = 8'd96;
        xpow_base_b = 8'd96;
        case (job)
          2'd0: begin
            load_column_a = 3'd2;
            load_column_b = 3'd7;
            xpow_reference = 1'b1;
            xpow_centre = 1'b1;
          end
          2'd1: begin
            load_column_a = 3'd0;
            load_column_b = 3'd1;
          end
          default: begin
            load_column_a = 3'd3;
            load_column_b = 3'd4;
          end
        endcase
      end
    endcase
  end

  assign region_free = copy_serving ? 3'b111 : ~region_held;

  // clock gate enable for the datapath
  assign active = phase != IDLE || launch || reference_request || owner_valid || columns_ready || copy_start;

  a_task_start: assert property (@(posedge clk) disable iff (!rst_n) !(take_band || take_reference || take_columns) || phase == IDLE);
  a_one_band: assert property (@(posedge clk) disable iff (!rst_n) !copy_start || !copy_busy);

endmodule

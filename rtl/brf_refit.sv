module brf_refit (
  input  logic clk,
  input  logic rst_n,
  input  logic meas_valid,
  input  logic [6:0] meas_band,
  input  logic [15:0] meas_frame,
  input  logic meas_last,
  input  logic meas_keystone_ok,
  input  logic [95:0] meas_shift,
  input  logic smile_valid,
  input  logic smile_ok,
  input  logic [79:0] smile_shift,
  input  logic frame_dropped,
  input  logic [15:0] dropped_frame,
  input  logic [2:0] refit_smooth,
  input  logic [15:0] scale1,
  input  logic [15:0] scale2,
  output logic rf_req,
  output logic rf_we,
  output logic [7:0] rf_addr,
  output logic [63:0] rf_wdata,
  input  logic rf_gnt,
  input  logic rf_rvalid,
  input  logic [63:0] rf_rdata,
  output logic [7:0] refit_count
);

  typedef enum logic [4:0] {
    IDLE,
    MULTIPLY,
    ROUND,
    SCALE_CURVE,
    SCALE_SLOPE,
    TERMS,
    SUM,
    LIMIT,
    PREPARE,
    READ_KEYSTONE,
    WAIT_KEYSTONE,
    SMOOTH_KEYSTONE,
    ADD_KEYSTONE,
    WRITE_KEYSTONE,
    READ_SMILE,
    WAIT_SMILE,
    SMOOTH_SMILE,
    ADD_SMILE,
    WRITE_SMILE,
    FINISH
  } state_t;

  // least-squares rows times 65536, keystone then smile
  function automatic logic signed [19:0] matrix(input logic smile, input logic [1:0] row, input logic [2:0] column);
    logic signed [19:0] value;
    value = '0;
    if (!smile) begin
      case ({row, column})
        5'b00_000: value = 74606;
        5'b00_001: value = 20656;
        5'b00_010: value = -11937;
        5'b00_011: value = -23172;
        5'b00_100: value = -13049;
        5'b00_101: value = 18432;
        5'b01_000: value = -266825;
        5'b01_001: value = 8426;
        5'b01_010: value = 157286;
        5'b01_011: value = 179756;
        5'b01_100: value = 75835;
        5'b01_101: value = -154478;
        5'b10_000: value = 210651;
        5'b10_001: value = -42130;
        5'b10_010: value = -168521;
        5'b10_011: value = -168521;
        5'b10_100: value = -42130;
        5'b10_101: value = 210651;
        default: value = '0;
      endcase
    end else begin
      case ({row, column})
        5'b00_000: value = 85665;
        5'b00_001: value = 9596;
        5'b00_010: value = -26683;
        5'b00_011: value = -23172;
        5'b00_100: value = 20129;
        5'b01_000: value = -299593;
        5'b01_001: value = 84261;
        5'b01_010: value = 234057;
        5'b01_011: value = 149797;
        5'b01_100: value = -168521;
        5'b10_000: value = 234057;
        5'b10_001: value = -117029;
        5'b10_010: value = -234057;
        5'b10_011: value = -117029;
        5'b10_100: value = 234057;
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  function automatic logic [21:0] limit22(input logic signed [47:0] value);
    logic [21:0] result;
    if (value > 48'sd2097151) begin
      result = 22'h1FFFFF;
    end else if (value < -48'sd2097152) begin
      result = 22'h200000;
    end else begin
      result = value[21:0];
    end
    return result;
  endfunction

  function automatic logic [19:0] limit20(input logic signed [47:0] value);
    logic [19:0] result;
    if (value > 48'sd524287) begin
      result = 20'h7FFFF;
    end else if (value < -48'sd524288) begin
      result = 20'h80000;
    end else begin
      result = value[19:0];
    end
    return result;
  endfunction

  // c + ((fit - c) >>> smooth) on each field, the step in one cycle and the sum in the next
  function automatic logic [68:0] smooth_step(input logic [63:0] word, input logic [63:0] fit, input logic [2:0] amount);
    logic signed [22:0] d0;
    logic signed [22:0] d1;
    logic signed [22:0] d2;
    d0 = (23'(signed'(fit[63:44])) - 23'(signed'(word[63:44]))) >>> amount;
    d1 = (23'(signed'(fit[43:22])) - 23'(signed'(word[43:22]))) >>> amount;
    d2 = (23'(signed'(fit[21:0])) - 23'(signed'(word[21:0]))) >>> amount;
    return {d0, d1, d2};
  endfunction

  function automatic logic [63:0] smooth_add(input logic [63:0] word, input logic [68:0] step);
    logic [22:0] c0;
    logic [22:0] c1;
    logic [22:0] c2;
    c0 = 23'(signed'(word[63:44])) + step[68:46];
    c1 = 23'(signed'(word[43:22])) + step[45:23];
    c2 = 23'(signed'(word[21:0])) + step[22:0];
    return {c0[19:0], c1[21:0], c2[21:0]};
  endfunction

  // events wait here while a fit is in progress
  logic meas_pending;
  logic [6:0] pending_band;
  logic [15:0] pending_frame;
  logic pending_last;
  logic pending_ok;
  logic [95:0] pending_shift;
  logic smile_pending;
  logic smile_first;
  logic [79:0] pending_smile;

  state_t state;
  logic doing_smile;
  logic [6:0] band;
  logic last;
  logic [1:0] row;
  logic [2:0] column;
  logic [3:0] position;
  logic signed [47:0] accumulator;
  logic signed [31:0] fit_row [3];
  logic signed [47:0] curve;
  logic [63:0] keystone_fit;
  logic [63:0] smile_fit;
  logic smile_committed;
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [68:0] step_word;
  logic [7:0] running_count;
  logic [15:0] count_frame;
  logic count_open;
  logic drop_held;
  logic [15:0] drop_frame;

  logic take_meas;
  logic take_smile;

  assign take_meas = state == IDLE && meas_pending && !(smile_pending && smile_first);
  assign take_smile = state == IDLE && smile_pending && !take_meas;

  // shift-and-add multiply, one bit a cycle, with the sign bit of a shift weighing -2^15
  logic [2:0] columns;
  logic [2:0] next_column;
  logic [1:0] next_row;
  logic signed [47:0] multiplicand;
  logic [15:0] multiplier;
  logic subtract;
  logic signed [47:0] addend;
  logic signed [47:0] total;
  logic signed [31:0] rounded;

  assign columns = doing_smile ? 3'd5 : 3'd6;
  assign next_column = column + 3'd1;
  assign next_row = row + 2'd1;
  assign subtract = state == MULTIPLY && position == 4'd15;
  assign addend = multiplier[0] ? multiplicand : 48'sd0;
  assign total = accumulator + (addend ^ {48{subtract}}) + 48'(subtract);
  assign rounded = 32'((accumulator + 48'sd128) >>> 8);

  // pending events stay put while they are worked on, because a band measurement takes far
  // longer than a fit
  function automatic logic [15:0] shift_at(input logic smile, input logic [2:0] index, input logic [95:0] keystone, input logic [79:0] columns_shift);
    logic [95:0] source;
    source = smile ? {16'd0, columns_shift} : keystone;
    return source[16*index +: 16];
  endfunction

  // rounding of the scaled fields
  logic signed [47:0] slope_term;
  logic signed [47:0] curve_term;

  assign slope_term = (accumulator + 48'sd2048) >>> 12;
  assign curve_term = (curve + 48'sd2097152) >>> 22;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_pending <= 1'b0;
      pending_band <= '0;
      pending_frame <= '0;
      pending_last <= 1'b0;
      pending_ok <= 1'b0;
      pending_shift <= '0;
      smile_pending <= 1'b0;
      smile_first <= 1'b0;
      pending_smile <= '0;
    end else begin
      if (meas_valid) begin
        meas_pending <= 1'b1;
        pending_band <= meas_band;
        pending_frame <= meas_frame;
        pending_last <= meas_last;
        pending_ok <= meas_keystone_ok;
        pending_shift <= meas_shift;
      end else if (take_meas) begin
        meas_pending <= 1'b0;
      end
      if (smile_valid && smile_ok) begin
        smile_pending <= 1'b1;
        smile_first <= !meas_pending || take_meas;
        pending_smile <= smile_shift;
      end else if (take_smile) begin
        smile_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      doing_smile <= 1'b0;
      band <= '0;
      last <= 1'b0;
      row <= '0;
      column <= '0;
      position <= '0;
      accumulator <= '0;
      fit_row[0] <= '0;
      fit_row[1] <= '0;
      fit_row[2] <= '0;
      curve <= '0;
      keystone_fit <= '0;
      smile_fit <= '0;
      smile_committed <= 1'b0;
      read_word <= '0;
      write_word <= '0;
      step_word <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      running_count <= '0;
      count_frame <= '0;
      count_open <= 1'b0;
      drop_held <= 1'b0;
      drop_frame <= '0;
      refit_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          row <= '0;
          column <= '0;
          position <= '0;
          accumulator <= '0;
          if (take_meas) begin
            doing_smile <= 1'b0;
            band <= pending_band;
            last <= pending_last;
            state <= pending_ok ? PREPARE : FINISH;
            // the first band of a newer frame closes the count of the one before
            if (!count_open || pending_frame != count_frame) begin
              if (count_open) begin
                refit_count <= running_count;
              end
              running_count <= '0;
              count_frame <= pending_frame;
              count_open <= 1'b1;
            end
            if (pending_frame != drop_frame) begin
              drop_held <= 1'b0;
            end
          end else if (take_smile) begin
            doing_smile <= 1'b1;
            state <= PREPARE;
          end
        end
        PREPARE: begin
          multiplicand <= 48'(matrix(doing_smile, 2'd0, 3'd0));
          multiplier <= shift_at(doing_smile, 3'd0, pending_shift, pending_smile);
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          accumulator <= total;
          position <= position + 4'd1;
          multiplicand <= multiplicand <<< 1;
          multiplier <= multiplier >> 1;
          if (position == 4'd15) begin
            column <= next_column;
            multiplicand <= 48'(matrix(doing_smile, row, next_column));
            multiplier <= shift_at(doing_smile, next_column, pending_shift, pending_smile);
            if (next_column == columns) begin
              column <= '0;
              state <= ROUND;
            end
          end
        end
        ROUND: begin
          fit_row[row] <= rounded;
          accumulator <= '0;
          if (row == 2'd2) begin
            multiplicand <= 48'(rounded);
            multiplier <= scale2;
            state <= SCALE_CURVE;
          end else begin
            row <= next_row;
            multiplicand <= 48'(matrix(doing_smile, next_row, 3'd0));
            multiplier <= shift_at(doing_smile, 3'd0, pending_shift, pending_smile);
            state <= MULTIPLY;
          end
        end
        SCALE_CURVE: begin
          accumulator <= total;
          position <= position + 4'd1;
          multiplicand <= multiplicand <<< 1;
          multiplier <= multiplier >> 1;
          if (position == 4'd15) begin
            curve <= total;
            accumulator <= '0;
            multiplicand <= 48'(fit_row[1]);
            multiplier <= scale1;
            state <= SCALE_SLOPE;
          end
        end
        SCALE_SLOPE: begin
          accumulator <= total;
          position <= position + 4'd1;
          multiplicand <= multiplicand <<< 1;
          multiplier <= multiplier >> 1;
          if (position == 4'd15) begin
            state <= TERMS;
          end
        end
        // rounded terms go back into the multiply registers, which are free by now
        TERMS: begin
          accumulator <= slope_term;
          curve <= curve_term;
          multiplicand <= (curve + 48'sd1024) >>> 11;
          state <= SUM;
        end
        // c1's two terms are summed in a cycle of their own, so that the limit starts from a register
        SUM: begin
          accumulator <= accumulator + curve;
          state <= LIMIT;
        end
        LIMIT: begin
          if (doing_smile) begin
            smile_fit <= {limit20(48'(fit_row[0])), limit22(accumulator), limit22(multiplicand)};
            smile_committed <= 1'b1;
            state <= IDLE;
          end else begin
            keystone_fit <= {limit20(48'(fit_row[0])), limit22(accumulator), limit22(multiplicand)};
            state <= READ_KEYSTONE;
          end
        end
        READ_KEYSTONE: begin
          if (rf_gnt) begin
            state <= WAIT_KEYSTONE;
          end
        end
        WAIT_KEYSTONE: begin
          if (rf_rvalid) begin
            read_word <= rf_rdata;
            state <= SMOOTH_KEYSTONE;
          end
        end
        SMOOTH_KEYSTONE: begin
          step_word <= smooth_step(read_word, keystone_fit, refit_smooth);
          state <= ADD_KEYSTONE;
        end
        ADD_KEYSTONE: begin
          write_word <= smooth_add(read_word, step_word);
          state <= WRITE_KEYSTONE;
        end
        WRITE_KEYSTONE: begin
          if (rf_gnt) begin
            running_count <= running_count + 8'd1;
            state <= smile_committed ? READ_SMILE : FINISH;
          end
        end
        READ_SMILE: begin
          if (rf_gnt) begin
            state <= WAIT_SMILE;
          end
        end
        WAIT_SMILE: begin
          if (rf_rvalid) begin
            read_word <= rf_rdata;
            state <= SMOOTH_SMILE;
          end
        end
        SMOOTH_SMILE: begin
          step_word <= smooth_step(read_word, smile_fit, refit_smooth);
          state <= ADD_SMILE;
        end
        ADD_SMILE: begin
          write_word <= smooth_add(read_word, step_word);
          state <= WRITE_SMILE;
        end
        WRITE_SMILE: begin
          if (rf_gnt) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (last && count_open) begin
            refit_count <= running_count;
            count_open <= 1'b0;
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // an abandoned frame was not fully measured, so its count is never published, while a
      // measurement of it that had ended is still written
      if (frame_dropped) begin
        drop_held <= 1'b1;
        drop_frame <= dropped_frame;
      end
      if (drop_held && count_open && count_frame == drop_frame) begin
        count_open <= 1'b0;
      end
    end
  end

  // coefficient port, requests held until granted
  always_comb begin
    rf_req = state == READ_KEYSTONE || state == WRITE_KEYSTONE || state == READ_SMILE || state == WRITE_SMILE;
    rf_we = state == WRITE_KEYSTONE || state == WRITE_SMILE;
    rf_addr = (state == READ_SMILE || state == WRITE_SMILE) ? {band, 1'b1} : {band, 1'b0};
    rf_wdata = write_word;
  end

  // a held event is never replaced while it is being worked on
  a_meas_held: assert property (@(posedge clk) disable iff (!rst_n) !meas_valid || state == IDLE || doing_smile);
  a_smile_held: assert property (@(posedge clk) disable iff (!rst_n) !(smile_valid && smile_ok) || state == IDLE || !doing_smile);

endmodule

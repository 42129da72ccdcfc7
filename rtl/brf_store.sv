module brf_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [23:0]  wr_data,
  input  logic [6:0]   wr_band,
  input  logic         wr_first,
  input  logic         wr_band_last,
  input  logic         wr_frame_last,
  input  logic [10:0]  frm_length,
  input  logic [7:0]   frm_bands,
  output logic         band_done,
  output logic [6:0]   band_done_band,
  output logic [11:0]  band_done_base,
  input  logic         corr_rd_req,
  input  logic [11:0]  corr_rd_addr,
  output logic         corr_rd_gnt,
  output logic         corr_rd_valid,
  output logic [23:0]  corr_rd_data,
  output logic [9:0]   strip_men,
  output logic [9:0]   strip_wen,
  output logic [9:0]   strip_ren,
  output logic [79:0]  strip_addr,
  output logic [319:0] strip_din,
  input  logic [319:0] strip_dout,
  output logic         pair_start,
  output logic [6:0]   pair_band,
  output logic         pair_first,
  output logic         pair_last,
  input  logic         warp_ready,
  output logic         run_valid,
  output logic [9:0]   run_x,
  output logic         run_sof,
  output logic [10:0]  rd_length,
  output logic [119:0] win_a,
  output logic [119:0] win_b,
  output logic [119:0] win_c,
  output logic [119:0] win_d
);

  // A ring address is {row, strip}: word a of the ring sits in strip a mod 10 at row a / 10.
  localparam int FRAMES = 8;

  typedef enum logic [2:0] {
    PAIR_IDLE,
    PAIR_START,
    PAIR_PRIME,
    PAIR_RUN,
    PAIR_TAIL
  } pair_state_t;

  typedef struct packed {
    logic [11:0] base;
    logic [10:0] length;
    logic [7:0]  bands;
  } frame_t;

  logic        ready;
  logic [11:0] write_address;
  logic [9:0]  write_onehot;
  logic [11:0] line_base;
  logic [11:0] next_line_base;
  logic [7:0]  write_rows;
  logic [7:0]  write_bands_done;
  logic        write_complete;
  logic [9:0]  write_strips;

  frame_t      queue [FRAMES];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic        new_frame;
  logic        frame_end;
  logic        abort;
  logic        replace;
  logic        replace_only;
  logic        adopt_new;
  logic        adopt_queued;
  logic        adopt;
  logic        push;
  frame_t      incoming;
  frame_t      adopted;

  logic        read_frame;
  logic [7:0]  read_bands;
  logic [7:0]  read_rows;
  logic [8:0]  read_last_word;
  logic [9:0]  read_last_x;
  logic [11:0] pair_base;
  logic [7:0]  bands_needed;
  logic        pair_ready;
  pair_state_t state;
  logic        tail_count;
  logic        all_primed;
  logic [1:0]  run_odd_delay;
  logic [1:0]  run_valid_delay;

  logic [11:0] stream_base [4];
  logic [11:0] stream_address [4];
  logic [9:0]  stream_onehot [4];
  logic [3:0]  stream_enable;
  logic [3:0]  stream_req;
  logic [9:0]  stream_wants [4];
  logic [9:0]  stream_blocked [4];
  logic [3:0]  stream_gnt;
  logic [3:0]  stream_primed;
  logic [9:0]  stream_taken [4];
  logic [9:0]  stream_select_d1 [4];
  logic [9:0]  stream_select_d2 [4];
  logic [23:0] stream_data [4];
  logic [119:0] stream_window [4];
  logic [8:0]  stream_word [4];
  logic        window_shift;
  logic        window_in_use;

  logic [9:0]  corr_strips;
  logic [9:0]  corr_taken;
  logic [9:0]  corr_select_d1;
  logic [9:0]  corr_select_d2;
  logic [9:0]  read_issued;
  logic [23:0] read_data [10];

  // ring arithmetic
  function automatic logic [11:0] ring_add(input logic [11:0] address, input logic [7:0] rows, input logic [3:0] strips);
    logic [4:0] strip_sum;
    logic       carry;
    strip_sum = {1'b0, address[3:0]} + {1'b0, strips};
    carry = strip_sum >= 5'd10;
    return {address[11:4] + rows + 8'(carry), carry ? 4'(strip_sum - 5'd10) : strip_sum[3:0]};
  endfunction

  function automatic logic [11:0] ring_next(input logic [11:0] address);
    return (address[3:0] == 4'd9) ? {address[11:4] + 8'd1, 4'd0} : {address[11:4], address[3:0] + 4'd1};
  endfunction

  function automatic logic [9:0] strip_decode(input logic [3:0] strip);
    return 10'(10'b1 << strip);
  endfunction

  // A line of L/2 words takes a pitch of 10q + 2 words, q = ceil((L/2 - 2) / 10), so the four
  // lines of a pair start two strips apart and their streams never want one strip together.
  function automatic logic [7:0] pitch_rows(input logic [10:0] length);
    logic [17:0] product;
    product = 18'({1'b0, length[10:1]} + 11'd7) * 18'd205;
    return 8'(product[17:11]);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // write pointer and line bases
  assign next_line_base = ring_add(line_base, write_rows, 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_rows <= '0;
    end else begin
      write_rows <= pitch_rows(frm_length);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_onehot <= 10'd1;
      line_base <= '0;
      write_bands_done <= '0;
      write_complete <= 1'b0;
    end else if (wr_valid) begin
      if (wr_band_last) begin
        write_address <= next_line_base;
        write_onehot <= strip_decode(next_line_base[3:0]);
        line_base <= next_line_base;
        write_bands_done <= write_bands_done + 8'd1;
      end else begin
        write_address <= ring_next(write_address);
        write_onehot <= {write_onehot[8:0], write_onehot[9]};
      end
      if (wr_first) begin
        line_base <= write_address;
        write_bands_done <= '0;
        write_complete <= 1'b0;
      end
      if (wr_frame_last) begin
        write_complete <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_done <= 1'b0;
      band_done_band <= '0;
      band_done_base <= '0;
    end else begin
      band_done <= wr_valid & wr_band_last;
      if (wr_valid & wr_band_last) begin
        band_done_band <= wr_band;
        band_done_base <= line_base;
      end
    end
  end

  // frames written and waiting for the pairs
  // Frames wait here while a longer frame before them drains. A waiting frame that is abandoned
  // is replaced by the new one, so it never reaches the output.
  assign new_frame = wr_valid & wr_first;
  assign queue_empty = queue_count == 4'd0;
  assign frame_end = (state == PAIR_TAIL) & tail_count & pair_last;
  assign abort = new_frame & read_frame & queue_empty & ~write_complete & ~frame_end;
  assign replace = new_frame & ~queue_empty & ~write_complete;
  assign replace_only = replace & frame_end & (queue_count == 4'd1);
  assign adopt_new = new_frame & (~read_frame | abort | (frame_end & queue_empty) | replace_only);
  assign adopt_queued = frame_end & ~queue_empty & ~replace_only;
  assign adopt = adopt_new | adopt_queued;
  assign push = new_frame & ~adopt_new & ~replace;

  assign incoming.base = write_address;
  assign incoming.length = frm_length;
  assign incoming.bands = frm_bands;
  assign adopted = adopt_new ? incoming : queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (adopt_queued | replace_only) begin
        queue_head <= queue_head + 3'd1;
      end
      if (push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(adopt_queued | replace_only);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= incoming;
    end else if (replace & ~replace_only) begin
      queue[queue_tail - 3'd1] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame <= 1'b0;
      rd_length <= '0;
      read_bands <= '0;
      read_rows <= '0;
      read_last_word <= '0;
      read_last_x <= '0;
    end else if (adopt) begin
      read_frame <= 1'b1;
      rd_length <= adopted.length;
      read_bands <= adopted.bands;
      read_rows <= pitch_rows(adopted.length);
      read_last_word <= adopted.length[9:1] - 9'd1;
      read_last_x <= adopted.length[9:0] - 10'd1;
    end else if (frame_end) begin
      read_frame <= 1'b0;
    end
  end

  // pair schedule
  assign bands_needed = pair_last ? read_bands : {1'b0, pair_band} + 8'd3;
  assign pair_ready = read_frame & (~queue_empty | (write_bands_done >= bands_needed));
  assign all_primed = &stream_primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PAIR_IDLE;
      tail_count <= 1'b0;
      run_x <= '0;
      pair_band <= '0;
      pair_base <= '0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else if (adopt) begin
      state <= PAIR_IDLE;
      pair_band <= '0;
      pair_base <= adopted.base;
      pair_first <= 1'b1;
      pair_last <= 1'b0;
    end else begin
      case (state)
        PAIR_IDLE: begin
          if (pair_ready) begin
            state <= PAIR_START;
          end
        end
        PAIR_START: begin
          state <= PAIR_PRIME;
        end
        PAIR_PRIME: begin
          if (all_primed & warp_ready) begin
            state <= PAIR_RUN;
            run_x <= '0;
          end
        end
        PAIR_RUN: begin
          run_x <= run_x + 10'd1;
          if (run_x == read_last_x) begin
            state <= PAIR_TAIL;
            tail_count <= 1'b0;
          end
        end
        PAIR_TAIL: begin
          tail_count <= 1'b1;
          if (tail_count) begin
            state <= PAIR_IDLE;
            pair_band <= pair_band + 7'd2;
            pair_base <= ring_add(pair_base, {read_rows[6:0], 1'b0}, 4'd4);
            pair_first <= 1'b0;
            pair_last <= ({1'b0, pair_band} + 8'd4 == read_bands);
          end
        end
        default: begin
          state <= PAIR_IDLE;
        end
      endcase
    end
  end

  assign pair_start = (state == PAIR_START);
  assign run_valid = (state == PAIR_RUN);
  assign run_sof = run_valid & pair_first & (run_x == '0);

  // the lanes read the windows two cycles after the run counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid_delay <= '0;
      run_odd_delay <= '0;
    end else begin
      run_valid_delay <= {run_valid_delay[0], run_valid};
      run_odd_delay <= {run_odd_delay[0], run_valid & run_x[0]};
    end
  end

  assign window_shift = run_odd_delay[1];
  assign window_in_use = run_valid_delay[1];

  // streams for lines 2k-1 .. 2k+2, one pitch apart
  assign stream_base[0] = ring_add(pair_base, ~read_rows, 4'd8);
  assign stream_base[1] = pair_base;
  assign stream_base[2] = ring_add(pair_base, read_rows, 4'd2);
  assign stream_base[3] = ring_add(pair_base, {read_rows[6:0], 1'b0}, 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= '0;
    end else if (state == PAIR_IDLE) begin
      stream_enable <= {~pair_last, 1'b1, 1'b1, ~pair_first};
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_stream

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_address[j] <= '0;
        stream_onehot[j] <= '0;
      end else if (state == PAIR_IDLE) begin
        stream_address[j] <= stream_base[j];
        stream_onehot[j] <= strip_decode(stream_base[j][3:0]);
      end else if (stream_gnt[j]) begin
        stream_address[j] <= ring_next(stream_address[j]);
        stream_onehot[j] <= {stream_onehot[j][8:0], stream_onehot[j][9]};
      end
    end

    // the write takes a strip first, then the lower stream
    assign stream_wants[j] = stream_req[j] ? stream_onehot[j] : '0;
    if (j == 0) begin : g_first
      assign stream_blocked[j] = write_strips;
    end else begin : g_later
      assign stream_blocked[j] = stream_blocked[j-1] | stream_wants[j-1];
    end
    assign stream_taken[j] = stream_wants[j] & ~stream_blocked[j];
    assign stream_gnt[j] = |stream_taken[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_select_d1[j] <= '0;
        stream_select_d2[j] <= '0;
      end else begin
        stream_select_d1[j] <= stream_taken[j];
        stream_select_d2[j] <= stream_select_d1[j];
      end
    end

    always_comb begin
      stream_data[j] = '0;
      for (int i = 0; i < 10; i++) begin
        stream_data[j] = stream_data[j] | (stream_select_d2[j][i] ? read_data[i] : 24'd0);
      end
    end

    // an abandoned frame stops its pair's streams at once, because the pair restarts on the new frame
    brf_stream u_stream (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .init(pair_start | abort),
      .enable(stream_enable[j] & ~abort),
      .last_word(read_last_word),
      .gnt(stream_gnt[j]),
      .arrive_data(stream_data[j]),
      .shift(window_shift),
      .shift_next(run_odd_delay[0]),
      .in_use(window_in_use),
      .req(stream_req[j]),
      .req_word(stream_word[j]),
      .primed(stream_primed[j]),
      .window(stream_window[j])
    );
  end

  assign win_a = stream_window[0];
  assign win_b = stream_window[1];
  assign win_c = stream_window[2];
  assign win_d = stream_window[3];

  // strip ports: the write wins, then the streams in order, then the correlator
  assign write_strips = wr_valid ? write_onehot : '0;
  assign corr_strips = strip_decode(corr_rd_addr[3:0]);

  for (genvar i = 0; i < 10; i++) begin : g_strip
    logic        streamed;
    logic [7:0]  stream_row;
    logic        read_gclk;
    logic [23:0] captured;

    assign streamed = stream_taken[0][i] | stream_taken[1][i] | stream_taken[2][i] | stream_taken[3][i];
    assign corr_taken[i] = corr_strips[i] & corr_rd_req & ready & ~write_strips[i] & ~stream_blocked[3][i] &
                           ~stream_wants[3][i];
    assign strip_men[i] = write_strips[i] | streamed | corr_taken[i];
    assign strip_wen[i] = write_strips[i];
    assign strip_ren[i] = ~write_strips[i] & (streamed | corr_taken[i]);

    always_comb begin
      stream_row = '0;
      for (int j = 0; j < 4; j++) begin
        stream_row = stream_row | (stream_taken[j][i] ? stream_address[j][11:4] : 8'd0);
      end
      if (write_strips[i]) begin
        strip_addr[8*i +: 8] = write_address[11:4];
      end else if (streamed) begin
        strip_addr[8*i +: 8] = stream_row;
      end else begin
        strip_addr[8*i +: 8] = corr_rd_addr[11:4];
      end
    end

    assign strip_din[32*i +: 32] = {8'h00, wr_data};

    // read data register at the macro, clocked only after a read
    brf_cg u_read_cg (
      .clk(clk),
      .enable(read_issued[i]),
      .test_enable(scan_en),
      .gclk(read_gclk)
    );

    always_ff @(posedge read_gclk) begin
      captured <= strip_dout[32*i +: 24];
    end

    assign read_data[i] = captured;
  end

  assign corr_rd_gnt = |corr_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_select_d1 <= '0;
      corr_select_d2 <= '0;
      corr_rd_valid <= 1'b0;
    end else begin
      corr_select_d1 <= corr_taken;
      corr_select_d2 <= corr_select_d1;
      corr_rd_valid <= |corr_select_d1;
    end
  end

  always_comb begin
    corr_rd_data = '0;
    for (int i = 0; i < 10; i++) begin
      corr_rd_data = corr_rd_data | (corr_select_d2[i] ? read_data[i] : 24'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= strip_ren;
    end
  end

  a_write_ready: assert property (@(posedge clk) disable iff (!rst_n) !wr_valid || ready);
  a_corr_strip: assert property (@(posedge clk) disable iff (!rst_n) !corr_rd_req || corr_rd_addr[3:0] < 4'd10);
  a_stream_owner: assert property (@(posedge clk) disable iff (!rst_n)
    ((stream_taken[0] & stream_taken[1]) | (stream_taken[0] & stream_taken[2]) | (stream_taken[0] & stream_taken[3]) |
     (stream_taken[1] & stream_taken[2]) | (stream_taken[1] & stream_taken[3]) | (stream_taken[2] & stream_taken[3]) |
     ((stream_taken[0] | stream_taken[1] | stream_taken[2] | stream_taken[3]) & ~strip_ren)) == '0);
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 4'(FRAMES)));

endmodule

module brf_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [23:0]  wr_data,
  input  logic [8:0]   wr_word,
  input  logic [6:0]   wr_band,
  input  logic         wr_first,
  input  logic         wr_band_last,
  input  logic         wr_frame_last,
  input  logic [10:0]  frm_length,
  input  logic [7:0]   frm_bands,
  output logic         band_done,
  output logic [6:0]   band_done_band,
  output logic [2:0]   band_done_slot,
  input  logic         corr_rd_req,
  input  logic [2:0]   corr_rd_slot,
  input  logic [8:0]   corr_rd_word,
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

  typedef enum logic [2:0] {
    PAIR_IDLE,
    PAIR_START,
    PAIR_PRIME,
    PAIR_RUN,
    PAIR_TAIL
  } pair_state_t;

  logic        ready;
  logic [2:0]  write_slot;
  logic [4:0]  write_slot_onehot;
  logic [2:0]  write_base;
  logic [7:0]  write_bands_done;
  logic        write_complete;
  logic [9:0]  write_strips;

  logic        new_frame;
  logic        frame_end;
  logic        abort;
  logic        adopt_new;
  logic        adopt_ahead;
  logic        read_frame;
  logic        read_ahead;
  logic [7:0]  read_bands;
  logic [8:0]  read_last_word;
  logic [9:0]  read_last_x;
  logic [2:0]  pair_slot;
  logic [7:0]  bands_needed;
  logic        pair_ready;
  pair_state_t state;
  logic        tail_count;
  logic        all_primed;
  logic [1:0]  run_odd_delay;
  logic [1:0]  run_valid_delay;

  logic [4:0]  stream_slot_onehot [4];
  logic [3:0]  stream_enable;
  logic [1:0]  slot_owner [5];
  logic [4:0]  slot_owned;
  logic [3:0]  stream_req;
  logic [8:0]  stream_word [4];
  logic [3:0]  stream_gnt;
  logic [3:0]  stream_primed;
  logic [9:0]  stream_taken [4];
  logic [9:0]  stream_select_d1 [4];
  logic [9:0]  stream_select_d2 [4];
  logic [23:0] stream_data [4];
  logic [119:0] stream_window [4];
  logic        window_shift;
  logic        window_in_use;

  logic [9:0]  corr_strips;
  logic [9:0]  corr_taken;
  logic [9:0]  corr_select_d1;
  logic [9:0]  corr_select_d2;
  logic [9:0]  read_issued;
  logic [23:0] read_data [10];

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  function automatic logic [4:0] slot_decode(input logic [2:0] slot);
    return 5'(5'b00001 << slot);
  endfunction

  function automatic logic [9:0] strip_decode(input logic [4:0] slot_onehot, input logic odd);
    logic [9:0] strips;
    for (int s = 0; s < 5; s++) begin
      strips[2*s] = slot_onehot[s] & ~odd;
      strips[2*s+1] = slot_onehot[s] & odd;
    end
    return strips;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // line counter and write frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_slot_onehot <= 5'b00001;
      write_base <= '0;
      write_bands_done <= '0;
      write_complete <= 1'b0;
    end else if (wr_valid) begin
      if (wr_first) begin
        write_base <= write_slot;
        write_bands_done <= '0;
        write_complete <= 1'b0;
      end
      if (wr_band_last) begin
        write_slot <= slot_add(write_slot, 3'd1);
        write_slot_onehot <= {write_slot_onehot[3:0], write_slot_onehot[4]};
        write_bands_done <= write_bands_done + 8'd1;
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
      band_done_slot <= '0;
    end else begin
      band_done <= wr_valid & wr_band_last;
      if (wr_valid & wr_band_last) begin
        band_done_band <= wr_band;
        band_done_slot <= write_slot;
      end
    end
  end

  // read frame tracking
  assign new_frame = wr_valid & wr_first;
  assign frame_end = (state == PAIR_TAIL) & tail_count & pair_last;
  assign abort = new_frame & read_frame & ~read_ahead & ~write_complete & ~frame_end;
  assign adopt_new = new_frame & (~read_frame | abort | frame_end);
  assign adopt_ahead = ~new_frame & frame_end & read_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame <= 1'b0;
      read_ahead <= 1'b0;
      rd_length <= '0;
      read_bands <= '0;
      read_last_word <= '0;
      read_last_x <= '0;
    end else if (adopt_new | adopt_ahead) begin
      read_frame <= 1'b1;
      read_ahead <= 1'b0;
      rd_length <= frm_length;
      read_bands <= frm_bands;
      read_last_word <= frm_length[9:1] - 9'd1;
      read_last_x <= frm_length[9:0] - 10'd1;
    end else if (frame_end) begin
      read_frame <= 1'b0;
    end else if (new_frame & read_frame) begin
      read_ahead <= 1'b1;
    end
  end

  // pair schedule
  assign bands_needed = pair_last ? read_bands : {1'b0, pair_band} + 8'd3;
  assign pair_ready = read_frame & (read_ahead | (write_bands_done >= bands_needed));
  assign all_primed = &stream_primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PAIR_IDLE;
      tail_count <= 1'b0;
      run_x <= '0;
      pair_band <= '0;
      pair_slot <= '0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else if (adopt_new | adopt_ahead) begin
      state <= PAIR_IDLE;
      pair_band <= '0;
      pair_slot <= adopt_new ? write_slot : write_base;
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
            pair_slot <= slot_add(pair_slot, 3'd2);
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

  // streams for bands 2k-1 .. 2k+2, and the stream that owns each slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        stream_slot_onehot[j] <= '0;
      end
      for (int s = 0; s < 5; s++) begin
        slot_owner[s] <= '0;
      end
      stream_enable <= '0;
      slot_owned <= '0;
    end else if (state == PAIR_IDLE) begin
      stream_slot_onehot[0] <= slot_decode(slot_add(pair_slot, 3'd4));
      stream_slot_onehot[1] <= slot_decode(pair_slot);
      stream_slot_onehot[2] <= slot_decode(slot_add(pair_slot, 3'd1));
      stream_slot_onehot[3] <= slot_decode(slot_add(pair_slot, 3'd2));
      stream_enable <= {~pair_last, 1'b1, 1'b1, ~pair_first};
      slot_owner[slot_add(pair_slot, 3'd4)] <= 2'd0;
      slot_owner[pair_slot] <= 2'd1;
      slot_owner[slot_add(pair_slot, 3'd1)] <= 2'd2;
      slot_owner[slot_add(pair_slot, 3'd2)] <= 2'd3;
      slot_owned <= slot_decode(slot_add(pair_slot, 3'd1)) | slot_decode(slot_add(pair_slot, 3'd2)) | slot_decode(pair_slot) |
                    (pair_first ? 5'd0 : slot_decode(slot_add(pair_slot, 3'd4)));
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_stream
    logic same_slot;

    // only the write can take a stream's strip
    assign same_slot = |(stream_slot_onehot[j] & write_slot_onehot);
    assign stream_gnt[j] = stream_req[j] & ~(wr_valid & same_slot & (wr_word[0] == stream_word[j][0]));
    assign stream_taken[j] = stream_gnt[j] ? strip_decode(stream_slot_onehot[j], stream_word[j][0]) : '0;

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

    // an abandoned frame stops its pair's streams at once, because the slot map is rewritten for the new frame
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

  // strip ports: the write wins, then the stream of the slot, then the correlator
  assign write_strips = wr_valid ? strip_decode(write_slot_onehot, wr_word[0]) : '0;
  assign corr_strips = strip_decode(slot_decode(corr_rd_slot), corr_rd_word[0]);

  for (genvar i = 0; i < 10; i++) begin : g_strip
    logic [1:0]  owner;
    logic        stream_wants;
    logic [7:0]  stream_address;
    logic        read_gclk;
    logic [23:0] captured;

    assign owner = slot_owner[i/2];
    assign stream_wants = slot_owned[i/2] & stream_req[owner] & (stream_word[owner][0] == 1'(i % 2));
    assign stream_address = stream_word[owner][8:1];
    assign corr_taken[i] = corr_strips[i] & corr_rd_req & ready & ~write_strips[i] & ~stream_wants;
    assign strip_men[i] = write_strips[i] | stream_wants | corr_taken[i];
    assign strip_wen[i] = write_strips[i];
    assign strip_ren[i] = ~write_strips[i] & (stream_wants | corr_taken[i]);

    always_comb begin
      if (write_strips[i]) begin
        strip_addr[8*i +: 8] = wr_word[8:1];
      end else if (stream_wants) begin
        strip_addr[8*i +: 8] = stream_address;
      end else begin
        strip_addr[8*i +: 8] = corr_rd_word[8:1];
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
  a_corr_slot: assert property (@(posedge clk) disable iff (!rst_n) !corr_rd_req || corr_rd_slot < 3'd5);
  a_stream_owner: assert property (@(posedge clk) disable iff (!rst_n)
    ((stream_taken[0] & stream_taken[1]) | (stream_taken[0] & stream_taken[2]) | (stream_taken[0] & stream_taken[3]) |
     (stream_taken[1] & stream_taken[2]) | (stream_taken[1] & stream_taken[3]) | (stream_taken[2] & stream_taken[3]) |
     ((stream_taken[0] | stream_taken[1] | stream_taken[2] | stream_taken[3]) & ~strip_ren)) == '0);
  a_one_frame_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    !(new_frame && read_frame && read_ahead && write_complete && !frame_end));

endmodule

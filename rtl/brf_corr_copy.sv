module brf_corr_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [11:0] base,
  input  logic [9:0] window_start [6],
  input  logic [2:0] region_free,
  output logic busy,
  output logic pair_done,
  output logic done,
  output logic job_req,
  output logic [11:0] job_base,
  output logic [9:0] job_start_a,
  output logic [9:0] job_start_b,
  input  logic job_gnt,
  input  logic quad_valid,
  input  logic [47:0] quad_data,
  output logic quad_pop,
  output logic ws_req,
  output logic [7:0] ws_addr,
  output logic [63:0] ws_wdata,
  input  logic ws_gnt
);

  // windows 2p and 2p+1 go to words 176+26p upwards, five samples a word, a[n] before b[n]
  localparam logic [7:0] COPY_BASE = 8'd176;
  localparam logic [7:0] PAIR_WORDS = 8'd26;

  logic [1:0] pair;
  logic requested;
  logic [5:0] quads_taken;
  logic [4:0] words_written;
  logic [7:0] pair_base;
  logic [11:0] samples [8];
  logic [3:0] count;
  logic word_valid;
  logic [7:0] word_addr;
  logic [59:0] word_data;

  // a pair region is written only after the band in service has loaded it
  assign job_req = busy && !requested && region_free[pair];
  assign job_base = base;
  assign job_start_a = window_start[{pair, 1'b0}];
  assign job_start_b = window_start[{pair, 1'b1}];

  // the last word of a pair holds three samples
  logic flush;
  logic move;
  logic pair_end;

  assign flush = quads_taken == 6'd32 && count != 4'd0 && count < 4'd5;
  assign quad_pop = busy && requested && quad_valid && count <= 4'd4 && quads_taken != 6'd32;
  assign pair_end = busy && quads_taken == 6'd32 && count == 4'd0 && !word_valid;
  assign pair_done = pair_end;
  assign done = pair_end && pair == 2'd2;

  // a full word waits for the port in a holding register, so the grant only clears that
  // register and stays off the queue's shift muxes
  assign move = busy && !word_valid && (count >= 4'd5 || flush);
  assign ws_req = word_valid;
  assign ws_addr = word_addr;
  assign ws_wdata = {4'd0, word_data};

  // sample queue: remove a word's five, then append a quad
  logic [3:0] kept;
  logic [2:0] removed;
  logic [11:0] incoming [4];

  assign removed = move ? 3'd5 : 3'd0;
  assign kept = count - 4'(removed);
  assign incoming[0] = quad_data[11:0];
  assign incoming[1] = quad_data[35:24];
  assign incoming[2] = quad_data[23:12];
  assign incoming[3] = quad_data[47:36];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      pair <= '0;
      requested <= 1'b0;
      quads_taken <= '0;
      words_written <= '0;
      pair_base <= COPY_BASE;
      count <= '0;
      word_valid <= 1'b0;
      word_addr <= '0;
      word_data <= '0;
      for (int i = 0; i < 8; i++) begin
        samples[i] <= '0;
      end
    end else begin
      if (ws_gnt) begin
        word_valid <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
        pair <= '0;
        requested <= 1'b0;
        quads_taken <= '0;
        words_written <= '0;
        pair_base <= COPY_BASE;
        count <= '0;
      end else if (busy) begin
        if (job_req && job_gnt) begin
          requested <= 1'b1;
        end

        if (move) begin
          word_valid <= 1'b1;
          word_addr <= pair_base + 8'(words_written);
          word_data <= {samples[4], samples[3], samples[2], samples[1], samples[0]};
          words_written <= words_written + 5'd1;
        end

        for (int i = 0; i < 8; i++) begin
          if (i + int'(removed) < 8) begin
            samples[i] <= samples[i+int'(removed)];
          end
          if (quad_pop && i >= int'(kept) && i < int'(kept) + 4) begin
            samples[i] <= incoming[i-int'(kept)];
          end
        end
        if (flush && move) begin
          count <= '0;
        end else begin
          count <= kept + (quad_pop ? 4'd4 : 4'd0);
        end

        if (quad_pop) begin
          quads_taken <= quads_taken + 6'd1;
        end

        if (pair_end) begin
          if (pair == 2'd2) begin
            busy <= 1'b0;
          end
          pair <= pair + 2'd1;
          requested <= 1'b0;
          quads_taken <= '0;
          words_written <= '0;
          pair_base <= pair_base + PAIR_WORDS;
        end
      end
    end
  end

  a_depth: assert property (@(posedge clk) disable iff (!rst_n) count <= 4'd8);

endmodule

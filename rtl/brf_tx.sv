module brf_tx (
  input  logic        clk,
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        pipe_rst_n,
  input  logic        div2_phase,
  input  logic        bin_valid,
  input  logic        bin_sof,
  input  logic        bin_odd,
  input  logic [11:0] bin_pix,
  output logic [23:0] out_pix_q,
  output logic        out_valid_q,
  output logic        out_sof_q
);

  logic        low_valid;
  logic        low_sof;
  logic [11:0] low_pix;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [24:0] entry0;
  logic [24:0] entry1;
  logic [24:0] word;
  logic        present_valid;
  logic        present_sof;
  logic [23:0] present_pix;

  // pair the pixels of a word
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      low_valid <= 1'b0;
      low_sof <= 1'b0;
      low_pix <= '0;
    end else if (bin_valid) begin
      low_valid <= ~bin_odd;
      if (!bin_odd) begin
        low_sof <= bin_sof;
        low_pix <= bin_pix;
      end
    end
  end

  assign word = {low_sof, bin_pix, low_pix};
  assign push = bin_valid & bin_odd & low_valid;
  assign pop = ~div2_phase & (count != 2'd0);

  // two words absorb the phase between the binner and clk_div2
  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      count <= '0;
      entry0 <= '0;
      entry1 <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (count == 2'd0) begin
            entry0 <= word;
          end else begin
            entry1 <= word;
          end
          count <= count + 2'd1;
        end
        2'b01: begin
          entry0 <= entry1;
          count <= count - 2'd1;
        end
        2'b11: begin
          if (count == 2'd1) begin
            entry0 <= word;
          end else begin
            entry0 <= entry1;
            entry1 <= word;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // change the word only midway between clk_div2 edges, so the pad registers see it
  // half a clk_div2 cycle after every change, in zero-delay simulation as in silicon
  // this register and the pad registers take the core reset alone, because pipe_run falls on
  // any clk edge and its clear would reach the pads inside the receiver's setup window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
      present_sof <= 1'b0;
      present_pix <= '0;
    end else if (!div2_phase) begin
      present_valid <= pop;
      present_sof <= pop & entry0[24];
      if (pop) begin
        present_pix <= entry0[23:0];
      end
    end
  end

  // pad registers
  always_ff @(posedge clk_div2 or negedge rst_n) begin
    if (!rst_n) begin
      out_pix_q <= '0;
      out_valid_q <= 1'b0;
      out_sof_q <= 1'b0;
    end else begin
      out_pix_q <= present_pix;
      out_valid_q <= present_valid;
      out_sof_q <= present_sof;
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (!pipe_rst_n) !(push && !pop && count == 2'd2));

endmodule

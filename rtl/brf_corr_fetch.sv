module brf_corr_fetch (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] job_req,
  input  logic [11:0] job_base [2],
  input  logic [9:0] job_start_a [2],
  input  logic [9:0] job_start_b [2],
  output logic [1:0] job_gnt,
  output logic busy,
  output logic quad_valid,
  output logic quad_owner,
  output logic [47:0] quad_data,
  input  logic quad_pop,
  output logic corr_rd_req,
  output logic [11:0] corr_rd_addr,
  input  logic corr_rd_gnt,
  input  logic corr_rd_valid,
  input  logic [23:0] corr_rd_data
);

  localparam int DEPTH = 4;

  // store addresses are {row, strip}, ten words a row
  function automatic logic [9:0] ring_offset(input logic [8:0] word);
    logic [16:0] product;
    logic [5:0] rows;
    product = 17'(word) * 17'd205;
    rows = product[16:11];
    return {rows, 4'(word - 9'(rows) * 9'd10)};
  endfunction

  function automatic logic [11:0] ring_add(input logic [11:0] address, input logic [9:0] offset);
    logic [4:0] strip_sum;
    logic carry;
    strip_sum = {1'b0, address[3:0]} + {1'b0, offset[3:0]};
    carry = strip_sum >= 5'd10;
    return {address[11:4] + {2'b00, offset[9:4]} + 8'(carry), carry ? 4'(strip_sum - 5'd10) : strip_sum[3:0]};
  endfunction

  function automatic logic [11:0] ring_next(input logic [11:0] address);
    return (address[3:0] == 4'd9) ? {address[11:4] + 8'd1, 4'd0} : {address[11:4], address[3:0] + 4'd1};
  endfunction

  // job arbitration, the window copy first
  logic job_busy;
  logic owner;
  logic odd;
  logic placing;
  logic [11:0] base;
  logic [9:0] offset_a;
  logic [9:0] offset_b;
  logic [11:0] word_a;
  logic [11:0] word_b;
  logic [6:0] requests_left;
  logic [5:0] quads_left;
  logic next_is_b;

  always_comb begin
    job_gnt = '0;
    if (!job_busy) begin
      if (job_req[0]) begin
        job_gnt = 2'b01;
      end else if (job_req[1]) begin
        job_gnt = 2'b10;
      end
    end
  end

  // quad queue
  logic [47:0] queue [DEPTH];
  logic [2:0] count;
  logic [1:0] head;
  logic [1:0] tail;
  logic push;
  logic [47:0] push_data;
  logic pop;

  assign quad_valid = count != 3'd0;
  assign quad_data = queue[head];
  assign quad_owner = owner;
  assign pop = quad_pop && quad_valid;

  // store requests, at most three in flight and never more than the queue can take
  logic [1:0] in_flight;
  logic room;
  logic holding;

  // a job, or a store read still to return
  assign busy = job_busy || in_flight != 2'd0;

  assign room = in_flight <= 2'd2 && 4'(count) + ((4'(in_flight) + 4'd2) >> 1) <= 4'(DEPTH);
  // a raised request stays up until it is granted
  assign corr_rd_req = job_busy && !placing && requests_left != 7'd0 && (room || holding);
  assign corr_rd_addr = next_is_b ? word_b : word_a;

  // returned words alternate between the two windows
  logic return_is_b;
  logic first_return;
  logic [11:0] held_a;
  logic [11:0] held_b;
  logic [23:0] pair_a;
  logic [23:0] pair_b;
  logic pair_ready;

  always_comb begin
    if (odd) begin
      pair_b = {corr_rd_data[11:0], held_b};
    end else begin
      pair_b = corr_rd_data;
    end
    pair_ready = corr_rd_valid && return_is_b && !(odd && first_return);
    push = pair_ready;
    push_data = {pair_b, pair_a};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      owner <= 1'b0;
      odd <= 1'b0;
      placing <= 1'b0;
      base <= '0;
      offset_a <= '0;
      offset_b <= '0;
      word_a <= '0;
      word_b <= '0;
      requests_left <= '0;
      quads_left <= '0;
      next_is_b <= 1'b0;
      in_flight <= '0;
      holding <= 1'b0;
      return_is_b <= 1'b0;
      first_return <= 1'b0;
      held_a <= '0;
      held_b <= '0;
      pair_a <= '0;
    end else begin
      if (|job_gnt) begin
        job_busy <= 1'b1;
        owner <= job_gnt[1];
        odd <= job_start_a[job_gnt[1]][0];
        placing <= 1'b1;
        base <= job_base[job_gnt[1]];
        offset_a <= ring_offset(9'(job_start_a[job_gnt[1]] >> 1));
        offset_b <= ring_offset(9'(job_start_b[job_gnt[1]] >> 1));
        requests_left <= job_start_a[job_gnt[1]][0] ? 7'd66 : 7'd64;
        quads_left <= 6'd32;
        next_is_b <= 1'b0;
        return_is_b <= 1'b0;
        first_return <= 1'b1;
      end

      // the window starts are placed in the ring a cycle after the grant
      if (placing) begin
        placing <= 1'b0;
        word_a <= ring_add(base, offset_a);
        word_b <= ring_add(base, offset_b);
      end

      if (corr_rd_req && corr_rd_gnt) begin
        requests_left <= requests_left - 7'd1;
        next_is_b <= !next_is_b;
        if (next_is_b) begin
          word_b <= ring_next(word_b);
        end else begin
          word_a <= ring_next(word_a);
        end
      end

      in_flight <= in_flight + 2'(corr_rd_req && corr_rd_gnt) - 2'(corr_rd_valid);
      holding <= corr_rd_req && !corr_rd_gnt;

      if (corr_rd_valid) begin
        return_is_b <= !return_is_b;
        if (return_is_b) begin
          first_return <= 1'b0;
          held_b <= corr_rd_data[23:12];
        end else begin
          held_a <= corr_rd_data[23:12];
          pair_a <= odd ? {corr_rd_data[11:0], held_a} : corr_rd_data;
        end
      end

      if (pop) begin
        quads_left <= quads_left - 6'd1;
        if (quads_left == 6'd1) begin
          job_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (push) begin
        queue[tail] <= push_data;
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  a_queue: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'(DEPTH)));

endmodule

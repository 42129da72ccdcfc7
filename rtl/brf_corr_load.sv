module brf_corr_load (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] source,
  input  logic [7:0] base,
  input  logic [2:0] column_a,
  input  logic [2:0] column_b,
  input  logic [6:0] column_limit,
  input  logic [11:0] line,
  input  logic [9:0] start_a,
  input  logic [9:0] start_b,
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
  input  logic [63:0] ws_rdata,
  output logic sc_req,
  output logic [5:0] sc_addr,
  output logic [63:0] sc_wdata
);

  localparam logic [1:0] FROM_STORE = 2'd0;
  localparam logic [1:0] FROM_COPY = 2'd1;
  localparam int DEPTH = 12;

  // (p - 2048) << 3
  function automatic logic [15:0] scale(input logic [11:0] pixel);
    return {~pixel[11], ~pixel[11], pixel[10:0], 3'd0};
  endfunction

  logic busy;
  logic requested;
  logic [1:0] source_q;
  logic [7:0] base_q;
  logic [2:0] column_a_q;
  logic [2:0] column_b_q;
  logic [6:0] column_limit_q;
  logic [11:0] line_q;
  logic [9:0] start_a_q;
  logic [9:0] start_b_q;
  logic [6:0] reads_issued;
  logic [5:0] words_written;
  logic [11:0] samples [DEPTH];
  logic [4:0] count;

  assign job_req = busy && source_q == FROM_STORE && !requested;
  assign job_base = line_q;
  assign job_start_a = start_a_q;
  assign job_start_b = start_b_q;

  // workspace reads, two in flight at most
  logic [1:0] read_valid;
  logic [5:0] read_index [2];
  logic [4:0] per_read;
  logic [6:0] read_total;
  logic [1:0] in_flight;

  // the workspace request is registered from the next state, because the engine's request
  // decides the grant of the other workspace users
  logic ws_req_q;
  logic [7:0] ws_addr_q;
  logic busy_next;
  logic [1:0] source_next;
  logic [6:0] reads_next;
  logic [4:0] count_next;

  assign per_read = source_next == FROM_COPY ? 5'd5 : 5'd2;
  assign read_total = source_next == FROM_COPY ? 7'd26 : 7'd64;
  assign in_flight = 2'(read_valid[0]) + 2'(ws_req);
  assign ws_req = ws_req_q;
  assign ws_addr = ws_addr_q;

  // scratch write once four samples are queued
  assign sc_req = busy && count >= 5'd4;
  assign sc_addr = {1'b0, words_written[4:0]};
  assign sc_wdata = {scale(samples[3]), scale(samples[2]), scale(samples[1]), scale(samples[0])};
  assign done = sc_req && words_written == 6'd31;

  // samples arriving this cycle
  logic [2:0] arriving;
  logic [11:0] incoming [5];
  logic [4:0] kept;

  logic room;

  assign quad_pop = busy && source_q == FROM_STORE && requested && quad_valid && room;

  // the source fixes where new samples go, and the late pop or read return only enables them
  logic filling;
  logic [2:0] span;

  assign filling = quad_pop || read_valid[1];
  assign arriving = filling ? span : 3'd0;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      incoming[i] = '0;
    end
    case (source_q)
      FROM_STORE: begin
        span = 3'd4;
        incoming[0] = quad_data[11:0];
        incoming[1] = quad_data[35:24];
        incoming[2] = quad_data[23:12];
        incoming[3] = quad_data[47:36];
      end
      FROM_COPY: begin
        span = 3'd5;
        for (int i = 0; i < 5; i++) begin
          incoming[i] = ws_rdata[12*i +: 12];
        end
      end
      default: begin
        span = 3'd2;
        incoming[0] = ws_rdata[12*column_a_q +: 12];
        incoming[1] = column_b_q > 3'd4 ? 12'd2048 : ws_rdata[12*column_b_q +: 12];
        if (7'(read_index[1]) >= column_limit_q) begin
          incoming[0] = 12'd2048;
          incoming[1] = 12'd2048;
        end
      end
    endcase
  end

  always_comb begin
    busy_next = busy;
    source_next = source_q;
    reads_next = reads_issued;
    count_next = count;
    if (start) begin
      busy_next = 1'b1;
      source_next = source;
      reads_next = '0;
      count_next = '0;
    end else if (busy) begin
      reads_next = reads_issued + 7'(ws_req);
      count_next = kept + 5'(arriving);
      if (done) begin
        busy_next = 1'b0;
      end
    end
  end

  // request, address, queue length after the scratch write, and room for a quad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_req_q <= 1'b0;
      ws_addr_q <= '0;
      kept <= '0;
      room <= 1'b1;
    end else begin
      ws_req_q <= busy_next && source_next != FROM_STORE && reads_next != read_total && 7'(count_next) + 7'(in_flight) * 7'(per_read) + 7'(per_read) <= 7'(DEPTH);
      ws_addr_q <= start ? base : base_q + 8'(reads_next);
      kept <= busy_next && count_next >= 5'd4 ? count_next - 5'd4 : count_next;
      room <= count_next <= 5'(DEPTH - 4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      requested <= 1'b0;
      source_q <= '0;
      base_q <= '0;
      column_a_q <= '0;
      column_b_q <= '0;
      column_limit_q <= '0;
      line_q <= '0;
      start_a_q <= '0;
      start_b_q <= '0;
      reads_issued <= '0;
      words_written <= '0;
      count <= '0;
      read_valid <= '0;
      read_index[0] <= '0;
      read_index[1] <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        samples[i] <= '0;
      end
    end else begin
      read_valid <= {read_valid[0], ws_req};
      read_index[0] <= 6'(reads_issued);
      read_index[1] <= read_index[0];

      if (start) begin
        busy <= 1'b1;
        requested <= 1'b0;
        source_q <= source;
        base_q <= base;
        column_a_q <= column_a;
        column_b_q <= column_b;
        column_limit_q <= column_limit;
        line_q <= line;
        start_a_q <= start_a;
        start_b_q <= start_b;
        reads_issued <= '0;
        words_written <= '0;
        count <= '0;
      end else if (busy) begin
        if (job_req && job_gnt) begin
          requested <= 1'b1;
        end

        if (ws_req) begin
          reads_issued <= reads_issued + 7'd1;
        end

        if (sc_req) begin
          words_written <= words_written + 6'd1;
        end

        for (int i = 0; i < DEPTH; i++) begin
          if (sc_req && i + 4 < DEPTH) begin
            samples[i] <= samples[i+4];
          end
          if (filling && i >= int'(kept) && i < int'(kept) + int'(span)) begin
            samples[i] <= incoming[i-int'(kept)];
          end
        end
        count <= kept + 5'(arriving);

        if (done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  a_depth: assert property (@(posedge clk) disable iff (!rst_n) count <= 5'(DEPTH));

endmodule

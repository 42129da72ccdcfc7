module sram_1p_bist_model #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 8
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]     A_DIN,
  input  wire                 A_DLY,
  output wire [WIDTH-1:0]     A_DOUT,
  input  wire [WIDTH-1:0]     A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]     A_BIST_DIN,
  input  wire [WIDTH-1:0]     A_BIST_BM
);

  logic [WIDTH-1:0] memory [0:(1 << ADDR_BITS)-1];
  logic [WIDTH-1:0] read_data;

  // A stuck cell is planted by +sram_stuck=PATH, where PATH is the macro
  // instance or the end of its path, with +sram_stuck_addr, _bit and _value.
  // PATH may list several macros, separated by commas, which all get the cell.
  bit stuck = 0;
  int stuck_addr = 0;
  int stuck_bit = 0;
  int stuck_value = 0;

  // An address decoder fault is planted by +sram_alias=PATH: a write to word
  // +sram_alias_addr also writes the same data to word +sram_alias_to.
  bit aliased = 0;
  int alias_addr = 0;
  int alias_to = 0;

  // A flattened netlist names the macro by one escaped identifier, so every
  // separator, backslash and space is compared as a dot.
  function automatic string normalized(string name);
    string result;
    result = "";
    foreach (name[i]) begin
      if (name[i] inside {"/", "\\", " "}) result = {result, "."};
      else result = {result, string'(name[i])};
    end
    while (result.len() > 0 && result[0] == ".") result = result.substr(1, result.len() - 1);
    while (result.len() > 0 && result[result.len() - 1] == ".") result = result.substr(0, result.len() - 2);
    return result;
  endfunction

  function automatic bit names_this(string wanted, string full);
    int start;
    wanted = normalized(wanted);
    full = normalized(full);
    if (wanted == full) return 1;
    if (wanted.len() >= full.len()) return 0;
    start = full.len() - wanted.len();
    return full[start-1] == "." && full.substr(start, full.len() - 1) == wanted;
  endfunction

  function automatic bit listed(string wanted, string full);
    int start;
    start = 0;
    for (int i = 0; i <= wanted.len(); i++) begin
      if (i == wanted.len() || wanted[i] == ",") begin
        if (i > start && names_this(wanted.substr(start, i - 1), full)) return 1;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  string wanted;
  string path;

  // the block declares nothing, so %m names this module and not a block in it
  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 8);
    if ($value$plusargs("sram_stuck=%s", wanted) && listed(wanted, path)) begin
      stuck = 1;
      void'($value$plusargs("sram_stuck_addr=%d", stuck_addr));
      void'($value$plusargs("sram_stuck_bit=%d", stuck_bit));
      void'($value$plusargs("sram_stuck_value=%d", stuck_value));
      $display("sram model: bit %0d of word %0d stuck at %0d in %s", stuck_bit, stuck_addr, stuck_value, path);
    end
    if ($value$plusargs("sram_alias=%s", wanted) && names_this(wanted, path)) begin
      aliased = 1;
      void'($value$plusargs("sram_alias_addr=%d", alias_addr));
      void'($value$plusargs("sram_alias_to=%d", alias_to));
      $display("sram model: a write to word %0d also writes word %0d in %s", alias_addr, alias_to, path);
    end
  end

  function automatic logic [WIDTH-1:0] stored(int address, logic [WIDTH-1:0] word);
    if (stuck && address == stuck_addr) word[stuck_bit] = stuck_value[0];
    return word;
  endfunction

  // bist port multiplexing
  wire [ADDR_BITS-1:0] addr_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] din_mux = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bm_mux = A_BIST_EN ? A_BIST_BM : A_BM;
  wire men_mux = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire wen_mux = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire ren_mux = A_BIST_EN ? A_BIST_REN : A_REN;
  wire clk_mux = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // a write with REN set also returns the written word
  always @(posedge clk_mux) begin
    if (men_mux && wen_mux) begin
      memory[addr_mux] <= stored(int'(addr_mux), (memory[addr_mux] & ~bm_mux) | (din_mux & bm_mux));
      if (aliased && int'(addr_mux) == alias_addr)
        memory[alias_to] <= stored(alias_to, (memory[alias_to] & ~bm_mux) | (din_mux & bm_mux));
      if (ren_mux) begin
        read_data <= stored(int'(addr_mux), (memory[addr_mux] & ~bm_mux) | (din_mux & bm_mux));
      end
    end else if (men_mux && ren_mux) begin
      read_data <= stored(int'(addr_mux), memory[addr_mux]);
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  sram_1p_bist_model #(.WIDTH(32), .ADDR_BITS(8)) u_core (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_1p_bist_model #(.WIDTH(64), .ADDR_BITS(8)) u_core (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_1p_bist_model #(.WIDTH(64), .ADDR_BITS(6)) u_core (.*);

endmodule

// spi master, mode 0, most significant bit first

bit spi_tx [$];
bit spi_rx [$];
longint spi_edge_pairs = 0;
realtime spi_edge_ns = 0;
bit hold_at_last_edge = 0;
bit resume_at_last_edge = 0;
int spi_edges_done = 0;
bit spi_pause_last = 0;
bit spi_paused = 0;

function automatic void tx_bits(logic [31:0] value, int width);
  for (int i = width - 1; i >= 0; i--) spi_tx.push_back(value[i]);
endfunction

// Sends spi_tx, or only its first edges bits when edges is smaller, and
// leaves spi_cs_n high for one period before returning. With spi_pause_last
// set, spi_sclk stays low before the last edge until it is cleared.
task automatic spi_transfer(int edges);
  spi_rx.delete();
  spi_edges_done = 0;
  spi_mosi = spi_tx[0];
  spi_cs_n = 0;
  #(SPI_HALF);
  for (int i = 0; i < edges; i++) begin
    spi_rx.push_back(spi_miso);
    if (i == edges - 1 && spi_pause_last) begin
      spi_paused = 1;
      wait (!spi_pause_last);
      spi_paused = 0;
    end
    spi_sclk = 1;
    spi_edges_done = i + 1;
    spi_edge_pairs = pairs_sent;
    spi_edge_ns = $realtime;
    if (i == edges - 1) begin
      if (hold_at_last_edge) sens_hold = 1;
      if (resume_at_last_edge) sens_hold = 0;
      hold_at_last_edge = 0;
      resume_at_last_edge = 0;
    end
    #(SPI_HALF);
    spi_sclk = 0;
    #(MOSI_DELAY);
    spi_mosi = (i + 1 < spi_tx.size()) ? spi_tx[i + 1] : 1'b0;
    #(SPI_HALF - MOSI_DELAY);
  end
  spi_cs_n = 1;
  spi_mosi = 0;
  #(2 * SPI_HALF);
endtask

function automatic void check_miso_low(int first, int count, string what);
  for (int i = first; i < first + count && i < spi_rx.size(); i++) begin
    if (spi_rx[i] !== 1'b0) begin
      fail($sformatf("spi_miso is not 0 at bit %0d of %s", 31 - i, what));
      return;
    end
  end
endfunction

task automatic spi_write(logic [6:0] address, logic [15:0] data, int edges = 32);
  spi_tx.delete();
  tx_bits({1'b1, address, 8'h00, data}, 32);
  spi_transfer(edges);
  check_miso_low(0, edges, $sformatf("a write to 0x%02x", address));
endtask

task automatic spi_read(logic [6:0] address, output logic [15:0] data, input int edges = 32);
  spi_tx.delete();
  tx_bits({1'b0, address, 24'h000000}, 32);
  spi_transfer(edges);
  check_miso_low(0, 16, $sformatf("a read of 0x%02x", address));
  data = '0;
  for (int i = 16; i < edges; i++) data[31 - i] = spi_rx[i];
endtask

// a write burst, each further 16 bits going to the next address
task automatic spi_burst(logic [6:0] address, logic [15:0] chunks [$], int edges = 0);
  spi_tx.delete();
  tx_bits({16'h0000, 1'b1, address, 8'h00}, 16);
  foreach (chunks[i]) tx_bits({16'h0000, chunks[i]}, 16);
  spi_transfer(edges > 0 ? edges : spi_tx.size());
  check_miso_low(0, spi_rx.size(), $sformatf("a burst to 0x%02x", address));
endtask

task automatic spi_expect(logic [6:0] address, logic [15:0] expected, string name);
  logic [15:0] value;
  spi_read(address, value);
  if (value !== expected) fail($sformatf("%s reads 0x%04x, expected 0x%04x", name, value, expected));
endtask

// coefficient words
task automatic write_coefficients(int address, logic [63:0] words [$]);
  logic [15:0] chunks [$];
  spi_write(REG_COEF_ADDR, 16'(address));
  foreach (words[i]) begin
    chunks.push_back(words[i][63:48]);
    chunks.push_back(words[i][47:32]);
    chunks.push_back(words[i][31:16]);
    chunks.push_back(words[i][15:0]);
  end
  spi_burst(REG_COEF_DATA3, chunks);
endtask

// Reads count words from address on, relying on the increment after COEF_DATA0.
task automatic read_coefficients(int address, int count);
  logic [15:0] part [4];
  spi_write(REG_COEF_ADDR, 16'(address));
  for (int i = 0; i < count; i++) begin
    spi_read(REG_COEF_DATA3, part[0]);
    spi_read(REG_COEF_DATA2, part[1]);
    spi_read(REG_COEF_DATA1, part[2]);
    spi_read(REG_COEF_DATA0, part[3]);
    coef_read[address + i] = {part[0], part[1], part[2], part[3]};
  end
endtask

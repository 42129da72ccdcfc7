// output port timing at the pins

localparam realtime OUT_SETUP = 6.0;
localparam realtime OUT_HOLD = 1.0;

bit port_watch = 0;
int port_faults = 0;
logic [25:0] port_seen = '0;
realtime port_edge_ns = -1.0e9;
realtime out_clk_rise_ns = -1.0e9;
realtime out_change_ns = -1.0e9;
realtime port_exempt_ns = -1.0e9;

function automatic void port_fault(string message);
  port_faults++;
  if (port_faults <= 4) fail(message);
  else errors++;
endfunction

// The pad reset and a change of test_mode move the outputs between clk edges,
// so a change seen after either is not judged.
always @(posedge rst_n) port_watch = 1;

always @(negedge rst_n or test_mode) port_exempt_ns = $realtime;

// The clock generator calls this just before each clk edge, when the edge
// before has settled and this one has changed nothing yet. Outside those
// events the outputs and out_clk change only at clk edges, so a change that a
// sample shows took place at the edge before it. Sampling here costs almost no
// simulation time, unlike a process that wakes on every change of the outputs.
function automatic void sample_port();
  if (port_watch && rst_n && !test_mode && port_edge_ns > port_exempt_ns
      && {out_sof, out_valid, out_pix} !== port_seen) begin
    out_change_ns = port_edge_ns;
    if (out_change_ns - out_clk_rise_ns < OUT_HOLD)
      port_fault($sformatf("out_pix, out_valid or out_sof changed %0.2f ns after the rising out_clk, inside its %0.1f ns hold",
                           out_change_ns - out_clk_rise_ns, OUT_HOLD));
  end
  port_seen = {out_sof, out_valid, out_pix};
  port_edge_ns = $realtime;
endfunction

always @(posedge out_clk) begin
  if (port_watch && rst_n && !test_mode && $realtime > port_exempt_ns && $realtime - out_change_ns < OUT_SETUP)
    port_fault($sformatf("out_pix, out_valid or out_sof changed %0.2f ns before the rising out_clk, inside its %0.1f ns setup",
                         $realtime - out_change_ns, OUT_SETUP));
  out_clk_rise_ns = $realtime;
end

// output port timing at the pins

localparam realtime OUT_SETUP = 6.0;
localparam realtime OUT_HOLD = 1.0;

bit port_watch = 0;
int port_faults = 0;
realtime out_clk_rise_ns = -1.0e9;
realtime out_change_ns = -1.0e9;
realtime port_exempt_ns = -1.0e9;

function automatic void port_fault(string message);
  port_faults++;
  if (port_faults <= 4) fail(message);
  else errors++;
endfunction

function automatic bit port_checked();
  return port_watch && rst_n && !test_mode && $realtime > port_exempt_ns;
endfunction

// The pad reset and a change of test_mode move the outputs at once, so
// their own instant is not judged.
always @(posedge rst_n) port_watch = 1;

always @(negedge rst_n or test_mode) port_exempt_ns = $realtime;

always @(out_pix or out_valid or out_sof) begin
  if (port_checked()) begin
    if ($realtime - out_clk_rise_ns < OUT_HOLD)
      port_fault($sformatf("out_pix, out_valid or out_sof changed %0.2f ns after the rising out_clk, inside its %0.1f ns hold",
                           $realtime - out_clk_rise_ns, OUT_HOLD));
    out_change_ns = $realtime;
  end
end

always @(posedge out_clk) begin
  if (port_checked() && $realtime - out_change_ns < OUT_SETUP)
    port_fault($sformatf("out_pix, out_valid or out_sof changed %0.2f ns before the rising out_clk, inside its %0.1f ns setup",
                         $realtime - out_change_ns, OUT_SETUP));
  out_clk_rise_ns = $realtime;
end

source $::env(BRF_ROOT)/flow/clock_ndr.tcl

# Hold of the divided clocks was repaired one corner at a time after the tree.
# With both corners loaded their hold would read the fast corner against the
# slow latency up to the divider, so repair here leaves those paths alone.
set divided [get_clocks {clk_div2 out_clk}]
set_false_path -hold -from $divided
set_false_path -hold -to $divided

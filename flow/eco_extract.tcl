# parasitics of the routed database, for the repair in flow/eco.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_ECO_IN) 5_1_grt.sdc

set out_dir $::env(RESULTS_DIR)/$::env(BRF_ECO_DIR)
file mkdir $out_dir
extract_to $out_dir/eco.spef

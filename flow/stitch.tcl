source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc $::env(BRF_ROOT)/constraints/flow.sdc

source $::env(BRF_ROOT)/flow/output_registers.tcl
source $::env(BRF_ROOT)/flow/scan_stitch.tcl
source $::env(BRF_ROOT)/flow/scan_links.tcl

# scan enable and long scan nets
estimate_parasitics -placement
repair_design

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {2000 400}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_place.sdc
write_verilog $::env(RESULTS_DIR)/3_scan.v

# Antenna repair on the routed database. The diodes are legalized by the
# detailed placer, which finds no free sites while the filler cells are in the
# rows (DPL-0036), so the fillers come out for the repair and go back after.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

remove_fillers
repair_antennas
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_2_route_diodes.odb

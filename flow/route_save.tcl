# the routed database before the checks that can stop the step
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# picture of the routed chip, without the supply grid and the filler cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
save_image -width 1200 \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  -display_option [list Misc/Instances/Names false] -display_option [list Misc/Instances/Pins false] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(BRF_IMAGE)

# =============================================================================
# taps.tcl
# Well taps and row end caps
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl

read_db $run_dir/2_power.odb

# Rows were already cut around the macros in the floorplan, with the short
# pieces removed, so tapcell only fills what is left.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -tap_prefix     TAP_ \
  -endcap_prefix  ENDCAP_
global_connect
check_supplies

write_db $run_dir/3_taps.odb

# =============================================================================
# lef.tcl
# Physical views of one level
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$::env(LEVEL) eq "src_top"} {
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $::env(ABSTRACT_DIR)/src_slice.lef
}

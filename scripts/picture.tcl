# =============================================================================
# picture.tcl
# Small PNG of a placed or routed level
# =============================================================================

source flow/lef.tcl
read_def $::env(DEF)

# Cell and macro outlines only: metal, supply nets, taps and fill would hide
# the placement at this size.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false}
lappend options -display_option {"Nets/Ground" false}
lappend options -display_option {"Instances/Physical/Welltap" false}
lappend options -display_option {"Instances/Physical/Endcap" false}
lappend options -display_option {"Instances/Physical/Fill cell" false}

save_image -resolution 0.2 {*}$options $::env(IMAGE)

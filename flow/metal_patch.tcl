# =============================================================================
# metal_patch.tcl
# Spare-cell connections of a metal-only change
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl

set patch      $::env(PATCH)
set reports    $run_dir/reports
source flow/$level/$patch.tcl

read_db $run_dir/12_fill.odb
set block [ord::get_db_block]
# The base layout as the patch finds it, for the frozen comparison
write_def $run_dir/12_fill.def

# The cells that the patch names must be those it was derived from
dict for {name master} $patch_expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "patch: $name is not the $master of the base layout"
  }
}

source flow/patch_timing.tcl
set before [patched_timing 12_fill 1]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Every name is looked up in the base layout first, so that a row that names
# a register pin takes the net that the pin had before any change.
set resolved {}
set new_nets {}
foreach row $patch_connections {
  lassign $row inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin_name"
  }
  if {[string match spare_* $inst_name] && [$iterm isInputSignal]
      && ![string match spare_*_low [[$iterm getNet] getName]]} {
    error "patch: spare pin $inst_name/$pin_name is already in use"
  }
  set slash [string last / $net_name]
  if {$slash >= 0} {
    set source [$block findInst [string range $net_name 0 [expr {$slash - 1}]]]
    if {$source eq "NULL"} {
      error "patch: no instance for $net_name"
    }
    set source_pin [$source findITerm [string range $net_name [expr {$slash + 1}] end]]
    if {$source_pin eq "NULL" || [$source_pin getNet] eq "NULL"} {
      error "patch: no net on $net_name"
    }
    set net [$source_pin getNet]
  } else {
    if {![dict exists $new_nets $net_name]} {
      if {[$block findNet $net_name] ne "NULL"} {
        error "patch: net $net_name exists already"
      }
      dict set new_nets $net_name ""
    }
    set net $net_name
  }
  lappend resolved [list $inst $iterm $net]
}

dict for {name unused} $new_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}

set touched [dict create]
set lost    [dict create]
set used    [dict create]
foreach row $resolved {
  lassign $row inst iterm net
  if {[dict exists $new_nets $net]} {
    set net [dict get $new_nets $net]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set lost [$old getName] $old
  }
  dict set touched [$net getName] $net
  if {[string match spare_* [$inst getName]]} {
    dict set used [$inst getName] $inst
    $inst setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "patch: %-40s %-3s -> %s" [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
}
dict for {name inst} $used {
  $inst setDoNotTouch 1
}

# Each new net has one driver and at least one load
dict for {name net} $new_nets {
  set drivers 0
  set loads   0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "patch: net $name has $drivers drivers and $loads loads"
  }
}

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------
# A net that lost a pin loses its wire, because a wire left on that pin
# would short it to the pin's new net. A net that only gained pins keeps its
# wire, and the router adds the way to the new pin.
dict for {name net} $lost {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db  $run_dir/13_patch_open.odb
write_def $run_dir/13_patch_open.def

set listing [open $reports/patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing

set listing [open $reports/patch_timing_base.txt w]
dict for {name value} $before {
  puts $listing "$name $value"
}
close $listing
puts "patch: [dict size $used] spare cells, [dict size $new_nets] new nets, [dict size $touched] nets to route"

# =============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# =============================================================================

source flow/load.tcl
source flow/$level/scan.tcl

read_db $run_dir/3_taps.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# The kit's scan flip-flop has no asynchronous clear or preset, so only
# DFFHQN flops are swapped. Flops with an asynchronous reset (the reset
# synchronisers of the top) keep their master and stay off the chains.
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flip-flop for $master_name"
  }

  set name   [$inst getName]
  set region [$inst getRegion]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies

puts "scan swap: $swapped flip-flops now scan flip-flops"
dict for {master_name count} $kept {
  puts "scan swap: kept $count $master_name"
}

write_db $run_dir/4_scan_swap.odb

# Top detailed route, from the global route stage's database and guides, and
# antenna repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl
source $flow_dir/fence_top.tcl
source $flow_dir/antenna_top.tcl

# The partitions are timed by the views of the routed partition, or by those
# in PART_VIEWS
set part_views [file dirname $build_dir]/handoff/stap_part
if {[info exists ::env(PART_VIEWS)]} {
  set part_views $::env(PART_VIEWS)
}

proc load_top_corners {odb} {
  global part_views
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $part_views/stap_part_$corner.lib
  }
  read_db $odb
  read_constraints
}

set clock_tree_built 1
load_top_corners $build_dir/5_0_global_route.odb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
unset_dont_use sg13g2_antennanp

# Detailed route, with Metal1 for pin access. The routed database is kept
# before antenna repair, to restart from.
set_routing_layers -signal Metal1-[lindex [dict get $signal_layers $level] 1]
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
write_db $build_dir/5_route_before_antennas.odb

# After detailed routing, antenna repair's own legal placement could not place
# a diode that had landed inside the output bank's fence (DPL-0036, R35). The
# repair then stopped before its global route of the repaired nets, so their
# diodes got no wires, and the same 58 nets failed in each of three rounds.
# The fence is therefore taken down while the repair runs and put back after
# it, and every cell then inside it joins the bank's group.
proc repair_routed_antennas {args} {
  set block [ord::get_db_block]
  set region [$block findRegion output_bank]
  set group [$block findGroup output_bank]
  if {$region eq "NULL" || $group eq "NULL"} {
    error "no output bank fence"
  }
  set box [lindex [$region getBoundaries] 0]
  set fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set members [$group getInsts]
  foreach inst $members {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set failed [catch {repair_antennas sg13g2_antennanp {*}$args} message]
  set region [odb::dbRegion_create $block output_bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region output_bank]
  foreach inst $members {
    $group addInst $inst
  }
  puts "antenna repair ran with the output bank's fence open; [join_fence_cells] cells inside it join the bank"
  if {$failed} {
    error $message
  }
}

# Antenna repair reruns the router's first passes, so it is done only while
# check_antennas still finds violations. Its global route marks guides in a
# congested tile, and the detailed router then refuses them (DRT-0352, R29),
# so it allows the congestion that the global route stage allowed. Violations
# left after three rounds stop the stage.
set rounds 0
while {[check_antennas -report_file $build_dir/route_antennas.rpt]} {
  if {$rounds == 3} {
    error "antenna violations are left after $rounds repair rounds (see route_antennas.rpt)"
  }
  repair_routed_antennas -ratio_margin 10 -allow_congestion
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
  incr rounds
}

write_stage 5_route

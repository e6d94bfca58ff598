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

# Antenna repair reruns the router's first passes, so it is done only while
# check_antennas still finds violations. Its global route marks guides in a
# congested tile, and the detailed router then refuses them (DRT-0352, R29),
# so it allows the congestion that the global route stage allowed.
set rounds 0
while {[check_antennas -report_file $build_dir/route_antennas.rpt] && $rounds < 3} {
  repair_antennas_in_fence -ratio_margin 10 -allow_congestion
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
  incr rounds
}

write_stage 5_route

# Partition routing: global route, antenna repair and detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl

set clock_tree_built 1
load_corners $build_dir/4_cts.odb
set_dont_use $dont_use_cells

# Global route. The layer adjustments of set_routing_resources (0.65 on
# Metal2, 0.5 on Metal3 and 0.15 above) keep Metal2 clear for pin access,
# which is what makes detailed routing fast on this kit. Any overflow stops
# the stage.
set_routing_resources
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Antennas. The diode is kept from synthesis and repair, but not from here.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $build_dir/global_route_report.txt

# Detailed route, on Metal1 to Metal5
set_routing_layers -signal Metal1-Metal5
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Antenna repair reruns the router's first passes, so it is done only while
# check_antennas still finds violations.
set rounds 0
while {[check_antennas -report_file $build_dir/route_antennas.rpt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
  incr rounds
}

write_stage 5_route

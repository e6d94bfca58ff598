# Global-route estimate of the placed top, for judging a floorplan

source [file join [file dirname [info script]] common.tcl]

load_design $build_dir/3_place.odb
set_routing_resources
global_route -verbose -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt

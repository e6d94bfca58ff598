# Global placement and scan stitching

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

load_design $build_dir/2_pdn.odb
set_dont_use $dont_use_cells
set_routing_resources

# The planned density, or more where the cells need it
set utilization [expr {[dict get [plan_utilization] utilization_pct] / 100.0}]
set density [expr {min(0.95, max(0.65, $utilization + 0.08))}]
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
global_connect

# Chains follow the placement, at most 225 flops each
set chains [stitch_scan_chains 225]
set channel [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  puts $channel $chain
}
close $channel

write_stage 3_1_global_place

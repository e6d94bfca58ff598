# Partition routing: global route, antenna repair and detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl

set clock_tree_built 1
load_corners $build_dir/4_cts.odb
set_dont_use $dont_use_cells

# Antenna diodes at the SRAMs (diodes.tcl), beside each input pin outside the
# halo and beside each gate that an output drives, placed legally before the
# global route
source $flow_dir/diodes.tcl
puts "placed [place_block_diodes [expr {[dict get $macro_halo $level] + 2}]] antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement -verbose

# Global route. The layer adjustments of set_routing_resources (0.65 on
# Metal2, 0.5 on Metal3 and 0.15 above) keep Metal2 clear for pin access,
# which is what makes detailed routing fast on this kit. Any overflow stops
# the stage.
set_routing_resources
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
#
# Placement sees no wall at the inner macro pair, but the routes go round its
# west end, which costs the updater's multiplier path about 1.3 ns, so setup
# is repaired again here. The rebuffer-chain removal of the tree stage crashed
# at this point (signal 11), so only the second repair pass skips buffering.
estimate_parasitics -global_routing
puts [format "after global route: setup %.3f ns (slow), hold %.3f ns (slow) and %.3f ns (fast)" \
  [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -setup -setup_margin 0.05 -skip_buffering

# SRAM outputs over their load limit get a buffer beside the pin that drives
# every load of the net, since repair_design leaves macro outputs alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [dict get $macro_halo $level]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      lappend loads [$other getName]
    }
  }
  lassign [$iterm getAvgXY] ok x y
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set y [expr {$y / double($dbu) + $halo + 1}]
  } else {
    set y [expr {$y / double($dbu) - $halo - 3.78 - 1}]
  }
  puts "buffering $pin for [llength $loads] loads"
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name pin_load -net_name pin_load \
    -load_pins [get_pins $loads] -location [list [expr {$x / double($dbu)}] $y]
}

# Hold after repair, with room for what detailed routing moves (up to 0.17 ns
# at the weight-bank data inputs in R05)
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.12
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts [format "after repair: setup %.3f ns (slow), hold %.3f ns (slow) and %.3f ns (fast)" \
  [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]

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

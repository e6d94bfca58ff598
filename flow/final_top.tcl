# Top fill, final views and extracted timing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl
source $flow_dir/kit_vias.tcl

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
load_top_corners $build_dir/5_2_eco.odb

# Plain fill cells in every gap. Decap went in before routing, because IHP's
# decap cells used as fill break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Views. The database and the DEF are written before extraction, which drops
# the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $build_dir/final.v

# Extracted timing at both corners. The partitions' own wiring is in their
# views, so the SPEF holds the top's nets only.
kit_via_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Reports
set report $build_dir/final_report.txt
report_timing_summary $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

set channel [open $report a]
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
  set markers [regexp -all -line {^violation type} [read [open $build_dir/route_drc.rpt]]]
}
puts $channel "router violations $markers"

# Clock arrival of the top registers against the partition pins
foreach corner {slow fast} {
  set pins {}
  foreach part [get_cells -quiet -filter "ref_name == stap_part" *] {
    set vertex [lindex [[sta::get_pin_error pin [get_full_name $part]/clk] vertices] 0]
    lappend pins [format "%s %.3f" [get_full_name $part] \
      [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]}]]
  }
  puts $channel [format "clock %s: top registers %.3f ns, partition clk pins %s ns" \
    $corner [mean_clock_arrival clk $corner] [join $pins ", "]]
}

# Spread of the top registers' clock arrival. report_clock_skew above also
# counts the partition pins and the clock gates, which are clocked early on
# purpose.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [expr {1e9 * [dict get $corners $corner]}]
  }
  puts $channel [format "clock %s: %d top registers from %.3f to %.3f ns" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
lassign [spare_coverage] groups farthest cell
puts $channel [format "spare groups %d, farthest cell %.1f um (%s)" $groups $farthest $cell]
lassign [decap_share] decap share
puts $channel [format "decap %.0f um2, %.2f%% of cell area" $decap $share]
dict for {name value} [plan_utilization] {
  puts $channel [format "%s %.1f" $name $value]
}
close $channel

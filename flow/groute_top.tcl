# Top global route: antenna diodes at the partitions and SRAMs, global route, antenna
# repair and the timing ECO. The detailed route is a stage of its own (route_top.tcl),
# which starts from this stage's database and its guides.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl
source $flow_dir/fence_top.tcl
source $flow_dir/antenna_top.tcl
source $flow_dir/diodes.tcl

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
load_top_corners $build_dir/4_cts.odb
set_dont_use $dont_use_cells

# The estimate on the global route keeps setRC.tcl's via resistance, a tenth
# of the tech LEF's, although extraction takes the LEF's (kit_vias.tcl).
# setRC.tcl's figures are a correlation of this estimate with extraction, and
# the global router's layer changes are not the detailed route's vias. With
# the LEF's figures (R42) the estimate read -0.770 ns after the global route,
# as before (-0.793 ns in R38), but after the first round's legal placement
# and incremental route it read -3.013 ns, and after the second round's
# long-wire buffers -5.545 ns, where R38 read -0.233 and -0.180 ns.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [dict get $macro_halo $level]

# Antenna diodes at the partitions and the SRAMs (diodes.tcl), beside each
# input pin outside the halo and beside each gate that an output drives
set masters [placed_masters]
puts "placed [place_block_diodes [expr {$halo + 2}]] antenna diodes at the partitions and SRAMs"
global_connect
legalize_new_cells $masters
check_placement -verbose

# The tree's non-default rule comes off every net. The global router drops
# it net by net where the spine is crowded and starts its overflow loop again
# each time, which held antenna repair for over an hour (R22).
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rule taken off $ndr_nets nets"

# Global route. The general adjustments of set_routing_resources (Metal2
# 0.65, Metal3 0.5, above 0.15) are the partition's, where Metal1 to Metal5
# carry dense logic. At the top they left the router too little room in the
# spine's centre: it took all 50 of its extra rounds (18 minutes), ended with
# 64 overflows and detoured nets up to several times their length (R29's
# clock feed to the west channel, 4,017 um against about 1,000 um of Steiner
# tree; nets of 1 pF where the pins lie 1,000 um apart, R32). The top has few
# cells for its area, so its adjustments are 0.5 on Metal2, 0.2 on Metal3 and
# 0.1 above: the same placement then routed globally in 55 seconds with no
# overflow and 12% less wire (4,205,217 um against 4,779,964 um, R33).
# Metal3 keeps more than the partition's share in any case, since the
# partition pins stand on it every 0.84 um, every second track, and a tile
# beside them with the derate of 0.5 had no more tracks than pins (R16); a
# region adjustment beside the pins instead gave Metal3 fifty times its real
# capacity (GRT-0053).
#
# The abstracts block each partition's whole outline (abstract_obs.tcl), so a
# channel has lost the band between the partition's shapes and its edge, about
# 2.8 um at each side of 30 um. With 0.2 on Metal3 and 0.1 on Metal5 the east
# channel between the two east partitions, where the output bank's channel
# data, the beat data and the east clock tree run east and west, then ended
# with an overflow of 113, every tile of it in that channel and horizontal
# (R62, and R63's first start on the same placement). The horizontal layers,
# Metal3 and Metal5, therefore keep 0.1 and 0: the same placement then routed
# globally with no overflow and 4.7% less wire (4,134,729 um against
# 4,337,877 um); 0 on Metal5 alone still had overflow after 20 extra rounds.
set_routing_resources
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.10

# The router stops with an error on any overflow unless congestion is
# allowed, and writes its congestion report only when some is left. So the
# first route allows none; if it stops, the route is made again with
# congestion allowed, its report is read, and more than 200 overflows stop
# the stage. The report lists more cells than the final overflow (87 where
# routing ended at 0, R22).
set report $build_dir/route_congestion.rpt
file delete -force $report
if {[catch {global_route -congestion_report_file $report -verbose} message]} {
  puts "global route left congestion ($message); routing again with congestion allowed"
  file delete -force $report
  global_route -allow_congestion -congestion_report_file $report -verbose
  if {![file exists $report]} {
    error "the global route reported congestion but wrote no congestion report"
  }
  set channel [open $report]
  set overflow 0
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr overflow $count
  }
  close $channel
} else {
  set overflow 0
}
puts "global-route congestion report: $overflow"
if {$overflow > 200} {
  error "global routing reports $overflow overflows"
}

estimate_parasitics -global_routing
puts [format "after global route: setup %.3f ns (slow), hold %.3f ns (slow) and %.3f ns (fast)" \
  [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]

# Timing ECO on these global-route parasitics (eco_top.tcl), when TOP_ECO is
# 1 (the Makefile's default since R37). The general repair_timing and
# repair_design here ran for an hour without finishing a pass (R22), so the
# ECO works in steps of its own, as it did on the routed database in R27 to
# R29.
if {[info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "1"} {
  source $flow_dir/eco_top.tcl
} else {
  puts "timing ECO: off (TOP_ECO is not 1)"
}
report_timing_summary $build_dir/global_route_report.txt

# Antennas (antenna_top.tcl), after the ECO: when the legal placement of
# antenna repair fails inside the output bank's fence (DPL-0036), the stage
# goes on without the global route in memory (EST-0005 on the next estimate,
# R30), so nothing after it needs the router. The diode is kept from
# synthesis and repair, but not from here.
unset_dont_use sg13g2_antennanp
repair_antennas_in_fence -iterations 3 -ratio_margin 10 -allow_congestion
check_placement -verbose

write_stage 5_0_global_route

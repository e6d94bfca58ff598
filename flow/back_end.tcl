# Settings and helpers of the partition's clock tree, routing and final stages

# These stages share the machine with other runs
set back_end_threads 6

# Slow and fast corners in one session, each with its SRAM views
proc load_corners {odb} {
  set_thread_count $::back_end_threads
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $odb
  read_constraints
}

# Setup at the slow corner and hold at both, in ns, then the worst endpoints
proc corner_slack {corner side} {
  return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc report_timing_summary {report} {
  set channel [open $report w]
  puts $channel [format "setup wns slow %.3f" [corner_slack slow max]]
  puts $channel [format "setup tns slow %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]]
  puts $channel [format "hold wns slow %.3f" [corner_slack slow min]]
  puts $channel [format "hold wns fast %.3f" [corner_slack fast min]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -digits 3 >> $report
  report_checks -path_delay min -digits 3 >> $report
}

# repair_timing can string dozens of rebuffer cells along one path and then
# fail on it. Every rebuffer cell that drives or follows another is taken out,
# by name, because remove_buffers without names strips every buffer, the clock
# tree too. Returns the number removed.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      foreach other [[$pin getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [string match rebuffer* [$driver getName]]} {
          lappend chained [$driver getName] [$inst getName]
        }
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "removing [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Spare groups: the name prefix and the distance that every cell must be within
set spare_prefix spare
set spare_reach 200.0

# Largest distance from a standard cell to the nearest spare group, with the
# cell that sets it
proc spare_coverage {} {
  global spare_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_nand2\$" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend groups [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach group $groups {
      lassign $group gx gy
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  return [list [llength $groups] $worst $worst_name]
}

# Decap area against the plan's standard-cell area
proc decap_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set decap 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap* [$master getName]]} {
      set decap [expr {$decap + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set cells [dict get [plan_utilization] cell_area_um2]
  return [list $decap [expr {100.0 * $decap / $cells}]]
}

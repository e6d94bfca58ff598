# Top ECO on the routed database: timing and load repair, routing patch

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl
source $flow_dir/fence_top.tcl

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

# The stage runs on the database of the clock ECO. ECO_IN, ECO_OUT and
# ECO_NAME name another input, output and report prefix, so that it can run
# again on what a first pass left: a pass judges the nets it changes on
# estimated wires, and R27 ended with 7 pins over their capacitance limit once
# they were routed.
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_1_clock"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
puts "ECO from $eco_in to $eco_out"

# Extracted parasitics. The rules hold the nominal corner only, so the slow
# and fast corners read it with capacitance scaled by 1.12 and 0.88, the max
# and min RC that sign-off times them at.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc read_scaled {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "$scaled has no capacitance unit of $scale PF"
    }
    read_spef -corner $corner $scaled
  }
}

# Extraction rewrites the database's wires, which the detailed router then
# rejects (DRT-1010), so the routed database is extracted in a session of its
# own, which is this script started again.
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  read_db $build_dir/$eco_in.odb
  extract_to $build_dir/${eco_out}_before.spef
  exit
}

set clock_tree_built 1
load_top_corners $build_dir/$eco_in.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc print_slack {label} {
  puts [format "%s: setup %.3f ns (slow), %.3f ns (fast), TNS %.2f ns (slow), hold %.3f ns (slow), %.3f ns (fast)" \
    $label [corner_slack slow max] [corner_slack fast max] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [corner_slack slow min] [corner_slack fast min]]
}

# Pins of every net, with each instance's master, location and orientation,
# to find the nets whose wiring the edits invalidate
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Routed timing
set ::env(ECO_EXTRACT_ONLY) 1
exec openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT_ONLY)
read_scaled $build_dir/${eco_out}_before.spef
print_slack "routed"
report_timing_summary $build_dir/${eco_name}_before_report.txt

# Cells that the route stage left inside the output bank's fence without
# joining its group (antenna diodes at the strip's east end) join it now, or
# every legal placement fails on them (DPL-0036, R27).
set region [$block findRegion output_bank]
set group [$block findGroup output_bank]
set fence [lindex [$region getBoundaries] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
      [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
    $group addInst $inst
    incr joined
  }
}
puts "cells joining the output bank's fence: $joined"

set original_pins [net_pins]
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [[$inst getMaster] getName]
}

# Nets that the edits change are estimated from placement, the rest keep
# their extracted parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${eco_out}_before_$corner.spef
}

# Resizing needs the global router loaded, since its callbacks crash on an
# empty one (signal 11).
set_routing_resources
global_route -start_incremental

# Partition clock feeds
#
# The tree stage balanced the partitions' feeds against the top registers on
# placement wires. On R29's extracted routed wires the top registers were
# clocked at 4.138 ns mean at the slow corner and the partition registers at
# 3.649 to 3.859 ns (clk pin plus the view's insertion delay), so every path
# between the levels saw up to 0.5 ns of skew. Each partition's clk pin gets a
# chain of sg13g2_buf_8 in front of it, beside the last buffer of its feed,
# that brings its registers to the top registers' mean. The views give the
# insertion delay as the earliest and latest clock tree path, and the middle
# counts as the partition's mean, as in the tree stage.
proc part_latency {corner} {
  global part_views
  set channel [open $part_views/stap_part_$corner.lib]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]} {
    error "no clk pin in the $corner view"
  }
  set delays {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $clock_pin -> value]} {
      error "no ${type}_clock_tree_path in the $corner view"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc part_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
  return [expr {1e9 * [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]}]
}

proc report_part_clocks {label} {
  global part_latency
  foreach corner {slow fast} {
    set top [mean_clock_arrival clk $corner]
    set parts {}
    foreach part [get_cells -filter "ref_name == stap_part" *] {
      lappend parts [format "%s %.3f" [get_full_name $part] \
        [expr {[part_pin_arrival [get_full_name $part]/clk $corner] + [dict get $part_latency $corner]}]]
    }
    puts [format "%s, %s: top registers %.3f ns, partition registers %s ns" $label $corner $top [join $parts ", "]]
  }
}

set part_latency [dict create slow [part_latency slow] fast [part_latency fast]]
report_part_clocks "partition clocks before"
set feed_stage_delay 0.12
set feed_index 0
for {set round 0} {$round < 2} {incr round} {
  set top [mean_clock_arrival clk slow]
  set added 0
  set moved {}
  foreach part [get_cells -filter "ref_name == stap_part" *] {
    set name [get_full_name $part]
    set before [expr {[part_pin_arrival $name/clk slow] + [dict get $part_latency slow]}]
    set stages [expr {int(round(($top - $before) / $feed_stage_delay))}]
    if {$stages <= 0} continue
    set pin [[$block findInst $name] findITerm clk]
    set from [$pin getNet]
    set last [driver_inst $from]
    lassign [$last getLocation] x y
    $pin disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_part_feed_$feed_index]
      set next [odb::dbNet_create $block clk_part_feed_$feed_index]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $next
      $buffer setLocation $x [expr {$y + round(4 * ($stage + 1) * [$block getDbUnitsPerMicron])}]
      $buffer setPlacementStatus PLACED
      set from $next
      incr feed_index
    }
    $pin connect $from
    incr added $stages
    lappend moved [list $name $before $stages]
  }
  puts [format "partition feed round %d: %d stages, %.3f ns a stage, top registers %.3f ns" $round $added \
    $feed_stage_delay $top]
  if {!$added} break
  global_connect
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_out}_before_$corner.spef
  }
  set gained 0.0
  foreach entry $moved {
    lassign $entry name before stages
    set gained [expr {$gained + [part_pin_arrival $name/clk slow] + [dict get $part_latency slow] - $before}]
  }
  set feed_stage_delay [expr {max(0.03, $gained / $added)}]
}
report_part_clocks "partition clocks after"

# Clock pin slew. Sign-off holds every clock pin to 150 ps at the typical
# corner, and R27 missed on 10 pins at the ends of long leaf wires. Each
# buffer that drives a clock pin over 0.18 ns at the slow corner on the
# extracted wires takes the next size up, as in the tree stage.
set_max_transition 0.18 -clock_path [get_clocks clk]
set next_size [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_buf_8 sg13g2_buf_16]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set clock_drivers [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal] || [[$iterm getNet] getSigType] ne "CLOCK"} continue
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict set clock_drivers [[$other getInst] getName] [$other getInst]
    }
  }
}
set sized 0
dict for {name driver} $clock_drivers {
  set master [[$driver getMaster] getName]
  if {[dict exists $next_size $master]} {
    $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    incr sized
  } else {
    puts "clock slew: $name ($master) not sized"
  }
}
puts "clock slew: [dict size $clock_drivers] drivers over 0.18 ns, $sized sized"

# Setup, by sizing only, then one buffer on each long wire
repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
print_slack "setup repaired"

# Long wires left on failing paths. The spine's crossing with the channels is
# crowded, and the global router clears it by detours: a solver adder bit
# 106 um from its flops drove 121 fF through an xnor2 (1.24 ns) at global
# route. Sizing cannot help a gate without a larger size, so each such driver
# gets one sg13g2_buf_8 beside it that takes the wire.
# A stage counts as long at 0.6 ns, on paths within 0.3 ns of failing, since
# this view reads about 0.16 ns better than sign-off's. Flop outputs, whose
# arrival includes the clock, and macro pins are left alone.
set dbu [$block getDbUnitsPerMicron]
set long_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -slack_max 0.3] {
  set previous 0
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {$delay < 0.6} continue
    set pin [get_property $point pin]
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    dict set long_drivers [get_full_name $pin] [list $pin $delay]
  }
}
dict for {name entry} $long_drivers {
  lassign $entry pin delay
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "no loads found on $name"
  }
  lassign [[$block findITerm $name] getAvgXY] ok x y
  puts [format "buffering %s (%.3f ns) for %d loads" $name $delay [llength $loads]]
  insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name long_wire_buffer -net_name long_wire_net \
    -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "long-wire buffers: [dict size $long_drivers]"
print_slack "long wires buffered"

# Top SRAM outputs over their load limit get a buffer beside the pin that
# drives every load of the net, since repair_design leaves macro outputs
# alone. Partition outputs are judged inside the partition.
proc beside_pin {iterm distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set box [[$iterm getInst] getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
  set edges [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
  switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
    west {return [list [expr {$x0 - $distance}] $y]}
    east {return [list [expr {$x1 + $distance}] $y]}
    south {return [list $x [expr {$y0 - $distance}]]}
    north {return [list $x [expr {$y1 + $distance}]]}
  }
}

set halo [dict get $macro_halo $level]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] || [$master getName] eq "stap_part"} continue
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
  puts "buffering $pin for [llength $loads] loads"
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name sram_load_buffer -net_name sram_load_net \
    -load_pins $loads -location [beside_pin $iterm [expr {$halo + 2}]]
}

# Fanout, slew and capacitance of the standard cells. repair_design stops at
# the top on a route that the router took from the database wires (RSZ-0074,
# R27), so the driver of each net with a pin over its limit gets one
# sg13g2_buf_8 beside it instead, as a long wire does. Clock nets are left to
# the tree and counted.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violators [sta::redirect_string_end]
  return [lsort -unique [lmap {line pin} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)$} $violators] {set pin}]]
}

# A partition or SRAM output gets its buffer outside the macro's halo, in
# front of the pin. A net with more loads than the fanout limit of 8 gets a
# buffer for each group of 8 along its width, at the group's centre.
proc buffer_limit_nets {} {
  global block dbu halo
  set limit_nets [dict create]
  set clock_nets 0
  foreach name [limit_violators] {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} continue
    set net [get_nets -of_objects $pins]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [sta::sta_to_db_pin $drivers]
    if {[[$driver getNet] getSigType] eq "CLOCK"} {
      incr clock_nets
      continue
    }
    dict set limit_nets [get_full_name $net] [list $net $driver]
  }

  set buffers 0
  dict for {name entry} $limit_nets {
    lassign $entry net driver
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      lappend loads [list $load $x $y]
    }
    if {[llength $loads] > 8} {
      set loads [lsort -integer -index 1 $loads]
      for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
        insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name limit_buffer -net_name limit_net \
          -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y]
        incr buffers
      }
      continue
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      set location [beside_pin $driver [expr {$halo + 2}]]
    } else {
      lassign [$driver getAvgXY] ok x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name limit_buffer -net_name limit_net \
      -load_pins [lmap load $loads {lindex $load 0}] -location $location
    incr buffers
  }
  puts "limit buffers: $buffers on [dict size $limit_nets] nets, clock nets over a limit $clock_nets"
}

buffer_limit_nets
buffer_limit_nets
puts "pins over a limit after buffering: [llength [limit_violators]]"

# Hold, with delay cells. If repair stops on a route taken from the database
# wires, as repair_design did, the stage goes on and the misses stay for
# sign-off to report.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
  puts "hold repair stopped: $message"
}
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
print_slack "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalise. Unchanged cells are locked, so only new and resized cells move.
# A resized cell that was fixed (FIRM) must move too: the legaliser leaves
# fixed cells alone, and in R29 a fixed inverter sized up in place overlapped
# its neighbour (DPL-0033).
set statuses [dict create]
set unfixed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set statuses $name [$inst getPlacementStatus]
  set unchanged [expr {[dict exists $original_cells $name] &&
    [dict get $original_cells $name] eq [[$inst getMaster] getName]}]
  if {$unchanged && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {!$unchanged && [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    dict set statuses $name PLACED
    incr unfixed
  }
}
puts "resized fixed cells free to move: $unfixed"
# The channels and the strip hold only a few rows, so new cells there may
# need to go further than the legaliser's default reach. New cells wired to
# the output bank join its fence, which the rest of the strip cannot take.
adopt_fence_cells
set left 0
foreach inst [$group getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "LOCKED" &&
      !([$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax])} {
    $group removeInst $inst
    incr left
  }
}
puts "fixed cells outside the fence left out of its group: $left"
detailed_placement -max_displacement {1000 500}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Wires of every net whose pins changed or moved go, so the router takes
# the net again on new guides.
set patched {}
dict for {name entries} [net_pins] {
  if {[dict exists $original_pins $name] && [dict get $original_pins $name] eq $entries} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend patched $name
}
puts "rerouting [llength $patched] nets"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${eco_name}_congestion_patch.rpt

# Detailed route, with Metal1 for pin access
set_routing_layers -signal Metal1-[lindex [dict get $signal_layers $level] 1]
detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1

set rounds 0
while {[check_antennas -report_file $build_dir/${eco_name}_antennas.rpt] && $rounds < 3} {
  unset_dont_use sg13g2_antennanp
  repair_antennas sg13g2_antennanp -ratio_margin 10 -allow_congestion
  set_dont_use sg13g2_antennanp
  detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1
  incr rounds
}

# Router markers and antennas must both be zero. Nets left with markers
# lose their wires and are routed again on their guides.
proc drc_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach {line name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      lappend nets $name
    }
    close $channel
  }
  return [lsort -unique $nets]
}

proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

set rounds 0
while {[drc_markers $build_dir/${eco_name}_drc.rpt] && $rounds < 2} {
  foreach name [drc_nets $build_dir/${eco_name}_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts "rerouting $name"
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -verbose 1
  incr rounds
}
set markers [drc_markers $build_dir/${eco_name}_drc.rpt]
set antennas [check_antennas]
puts "router violations $markers, antenna violations $antennas"

# The database is written before extraction, which drops the router's patches.
write_stage $eco_out

extract_to $build_dir/${eco_out}_after.spef
read_scaled $build_dir/${eco_out}_after.spef
print_slack "patched"
report_timing_summary $build_dir/${eco_name}_after_report.txt

if {$markers || $antennas} {
  error "ECO routing left $markers router and $antennas antenna violations"
}

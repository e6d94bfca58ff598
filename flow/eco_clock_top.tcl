# Clock ECO on the routed database, before the timing ECO: SRAM clock buffers
# back on the clk tree, then the clock groups balanced again on extracted
# wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl
source $flow_dir/fence_top.tcl
source $flow_dir/clock_balance.tcl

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

# Extracted parasitics, as in the ECO stage: the rules hold the nominal
# corner only, so the slow and fast corners read it with capacitance scaled by
# 1.12 and 0.88, the max and min RC that sign-off times them at.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc scale_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "$scaled has no capacitance unit of $scale PF"
    }
  }
}

# Extraction rewrites the database's wires, which the detailed router then
# rejects (DRT-1010), so the routed database is extracted in a session of its
# own, which is this script started again.
if {[info exists ::env(CLOCK_EXTRACT_ONLY)]} {
  read_db $build_dir/5_route.odb
  extract_to $build_dir/5_1_clock_before.spef
  exit
}
set ::env(CLOCK_EXTRACT_ONLY) 1
exec openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
unset ::env(CLOCK_EXTRACT_ONLY)
scale_spef $build_dir/5_1_clock_before.spef

# The routed database with its extracted parasitics at the slow and fast
# corners' scale. New nets are estimated from placement.
proc read_extracted {} {
  global build_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_1_clock_before_$corner.spef
  }
}

set clock_tree_built 1
load_top_corners $build_dir/5_route.odb
set block [ord::get_db_block]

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
set original_pins [net_pins]
set original_cells [dict create]
foreach inst [$block getInsts] {
  dict set original_cells [$inst getName] [[$inst getMaster] getName]
}

# SRAM clock buffers
#
# The tree stage once fed an SRAM's clock buffer from the nearest leaf whose
# chain reached any port, and the steering SRAM ended on a ring_clk leaf
# (R27). Such a buffer is moved to the input net of the nearest clk leaf with
# a free load. On a database from the corrected tree stage nothing changes.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# The port that a buffer's chain of buffers reaches, or "" behind a gate
proc root_port {buffer} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return ""
    }
  }
}

proc input_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Leaf buffers of the clk tree: they drive flop clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  foreach pin [$output getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [root_port $inst] eq "clk"} {
      lappend leaves $inst
      break
    }
  }
}

set_routing_resources
set_global_routing_layer_adjustment Metal3 0.35
global_route -start_incremental

set moved 0
foreach buffer [$block getInsts] {
  if {![string match clkbuf_sram_* [$buffer getName]]} continue
  if {[root_port $buffer] eq "clk"} continue
  lassign [$buffer getLocation] buffer_x buffer_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    if {[input_loads [[$leaf findITerm A] getNet]] >= 8} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk leaf with a free load for [$buffer getName]"
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  set new [[$best findITerm A] getNet]
  $input disconnect
  $input connect $new
  foreach net [list $old $new] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "%s moved from %s to %s, beside %s (%.0f um away)" [$buffer getName] [$old getName] \
    [$new getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr moved
}
puts "SRAM clock buffers moved: $moved"

# Leaf balance on extracted wires
#
# Routing moves the clock arrivals. R28's groups stood within 0.77 ns of each
# other at the tree stage and 1.18 ns after routing. R29's tree stage balanced
# them within 0.23 ns on placement wires, and at global route a solver path
# still saw 0.96 ns of skew (4.457 ns launch, 3.497 ns capture). The groups
# are balanced again as in the tree stage (clock_balance.tcl), on the
# extracted wires, and only the new buffers move. The timing ECO after this
# stage repairs setup and hold on the balanced tree.
#
# The balance is off unless CLOCK_REBALANCE is 1. In R29 its target, the 98th
# percentile of the extracted arrivals, was 4.984 ns against a mean of
# 4.138 ns, and it took 1,527 new buffers. The channels had no room for them:
# 98 lay more than 60 um from their driver, up to 411 um, and the detailed
# route of the stage ended each of its 64 passes, and two antenna rounds,
# with 4 to 22 shorts in the east channel, so the stage did not finish in
# the time a build has. The timing ECO repairs the skew that the routed tree
# has instead.
read_extracted
set before [lsort -real [all_arrivals [group_arrivals slow]]]
set after $before
if {[info exists ::env(CLOCK_REBALANCE)] && $::env(CLOCK_REBALANCE)} {
  set masters [placed_masters]
  set after [balance_leaves rebalance {
    global_connect
    legalize_new_cells $masters
    read_extracted
  }]
} else {
  puts "leaf balance: off (CLOCK_REBALANCE is not 1)"
}
check_placement -verbose
puts [format "clock ECO: top registers from %.3f to %.3f ns before, %.3f to %.3f ns after (slow)" \
  [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]

# Wires of every net whose pins changed or moved go, so the router takes the
# net again on new guides.
set patched 0
dict for {name entries} [net_pins] {
  if {[dict exists $original_pins $name] && [dict get $original_pins $name] eq $entries} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr patched
}
puts "rerouting $patched nets"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/eco_clock_congestion.rpt

# Nets left with router markers lose their wires and take new guides from an
# incremental global route, and the detailed router runs again. In R29 the
# detailed router ended its 64 passes with 4 Metal1 shorts of one net in the
# east channel (clk_balance_316, into a new chain's first buffer 178 um away)
# against u_part3's obstruction, where the crowded channel had left it no
# other path, and the stage stopped.
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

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

# The router runs only where a net changed. A report from an earlier run of
# the stage must not count.
file delete -force $build_dir/eco_clock_drc.rpt
if {$patched} {
  set_routing_layers -signal Metal1-[lindex [dict get $signal_layers $level] 1]
  detailed_route -output_drc $build_dir/eco_clock_drc.rpt -verbose 1

  set rounds 0
  while {[check_antennas -report_file $build_dir/eco_clock_antennas.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 10 -allow_congestion
    detailed_route -output_drc $build_dir/eco_clock_drc.rpt -verbose 1
    incr rounds
  }

  set rounds 0
  while {[drc_markers $build_dir/eco_clock_drc.rpt] && $rounds < 2} {
    global_route -start_incremental
    foreach name [drc_nets $build_dir/eco_clock_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      puts "rerouting $name on new guides"
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/eco_clock_drc.rpt -verbose 1
    incr rounds
  }
}

set markers [drc_markers $build_dir/eco_clock_drc.rpt]
set antennas [check_antennas]
puts "router violations $markers, antenna violations $antennas"
if {$markers || $antennas} {
  error "clock ECO routing left $markers router and $antennas antenna violations"
}

write_stage 5_1_clock

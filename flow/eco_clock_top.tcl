# ECO on the routed database, on extracted wires: SRAM clock buffers back on
# the clk tree, the clock groups balanced again (off unless CLOCK_REBALANCE is
# 1), the drivers of pins over their slew or load limit, clock-pin slew,
# useful skew with hold repair, and setup by sizing; then the changed nets are
# routed again.
#
# It runs twice. The first pass (ECO_INPUT 5_route, ECO_OUTPUT 5_1_clock)
# takes the detailed route; the second (5_1_clock to 5_2_eco, ECO_SKEW 0)
# takes the first's routed database, extracted again, and repairs what the
# first one's reroute moved, with no useful skew. In R44 the first pass read
# its worst setup at -0.011 ns after sizing, with one endpoint under its
# 0.05 ns margin, and sign-off read -0.046 ns on five: the reroute of 313
# nets and the legal placement of 154 cells had moved the wires of others
# (u_solver.floor_q[7], 147 fF on the stage's extraction and 157 fF on
# sign-off's, both nominal).
set eco_input 5_route
set eco_output 5_1_clock
set eco_skew 1
# New cells and nets are named with the pass's tag (ECO_TAG, eco2 in the
# second pass)
set eco_tag eco
foreach {name variable} {ECO_INPUT eco_input ECO_OUTPUT eco_output ECO_SKEW eco_skew ECO_TAG eco_tag} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl
source $flow_dir/fence_top.tcl
source $flow_dir/antenna_top.tcl
source $flow_dir/diodes.tcl
source $flow_dir/clock_balance.tcl
source $flow_dir/useful_skew.tcl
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

# Extracted parasitics, as in the ECO stage: the rules hold the nominal
# corner only, so the slow and fast corners read it with capacitance scaled by
# 1.12 and 0.88, the max and min RC that sign-off times them at, and the limit
# repair reads a copy at 1.232 (read_limit_view).
proc extract_to {spef} {
  kit_via_resistance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}

proc scale_spef {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88 limit 1.232} {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "$scaled has no capacitance unit of $scale PF"
    }
  }
}

# Clock-pin slew at the typical corner, which sign-off holds to 150 ps. The
# stage's own views are the slow and fast corners, and slews do not scale
# from one to the other alike: on R44's sign-off parasitics the pin over the
# limit (u_solver.length_q[0]_reg/CLK, 296 ps typical) read 396 ps slow, and
# pins that passed read up to 256 ps slow. So the session that extracts the
# route times the clock pins at the typical corner on that extraction and
# lists each register, gate or macro clock pin over 135 ps (10% for what the
# stage's reroute moves), with its slew, for repair_clock_slews.
proc report_clock_slews {spef file} {
  global part_views
  foreach lib [liberty_files typ] {
    read_liberty $lib
  }
  read_liberty $part_views/stap_part_typ.lib
  set ::clock_tree_built 1
  read_constraints
  read_spef $spef
  set channel [open $file w]
  set count 0
  set over 0
  foreach pin [get_pins -quiet -hierarchical {*/CLK */A_CLK}] {
    incr count
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.135} {
      set iterm [sta::sta_to_db_pin $pin]
      puts $channel "[[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew"
      incr over
    }
  }
  close $channel
  if {!$count} {
    error "no clock pins timed at the typical corner"
  }
  puts "clock pins over 135 ps at the typical corner: $over of $count"
}

# Extraction rewrites the database's wires, which the detailed router then
# rejects (DRT-1010), so the routed database is extracted in a session of its
# own, which is this script started again.
if {[info exists ::env(CLOCK_EXTRACT_ONLY)]} {
  read_db $build_dir/$eco_input.odb
  extract_to $build_dir/${eco_output}_before.spef
  report_clock_slews $build_dir/${eco_output}_before.spef $build_dir/${eco_output}_slews.txt
  exit
}
set ::env(CLOCK_EXTRACT_ONLY) 1
exec openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
unset ::env(CLOCK_EXTRACT_ONLY)
scale_spef $build_dir/${eco_output}_before.spef

# The routed database with its extracted parasitics at the slow and fast
# corners' scale. New nets are estimated from placement.
proc read_extracted {} {
  global build_dir eco_output
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_output}_before_$corner.spef
  }
}

# The limit repair reads the slow corner 10% heavier (1.12 x 1.10). In R39
# the nets that the stage routed again after its limit check ended up to
# 1.85% over the load limit at sign-off (snap_data[47]_reg/Q, 611.1 fF
# against 600), with nothing over it on the stage's own view, and with 4% in
# R44 two nets still ended over (net15755, 614.9 fF against 600, read at
# 596.0 fF here; beat_data[28], 302.4 fF against 300, read at 290.4 fF):
# sign-off extracts the final database with the same rules, and between the
# two, the stage's reroute moves wires that it does not patch. Of R44's nets
# over 50 fF, 10% read more than 2.4% heavier at sign-off and 1% more than
# 11%.
proc read_limit_view {} {
  global build_dir eco_output
  estimate_parasitics -placement
  read_spef -corner slow $build_dir/${eco_output}_before_limit.spef
  read_spef -corner fast $build_dir/${eco_output}_before_fast.spef
}

set clock_tree_built 1
load_top_corners $build_dir/$eco_input.odb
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
# The port budgets count from a reference pin that the SDC picks from the
# clock arrivals when it is read (at_mean_arrival), and load_top_corners read
# it before any parasitics, so it is read again on the extraction, as
# sign-off reads it
read_sdc $flow_dir/sdc/$level.sdc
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
# Slew and load limits on extracted wires
#
# The timing ECO judges these limits on global-route parasitics, and the
# extracted route read more: in R38 the inverter of test_mode (an inv_1) drove
# seven reset-bypass gates across 1.65 mm with a 3.34 ns slew against 2.507,
# and weight word register outputs (sdfrbpq_2) read up to 0.68 pF against 0.6,
# with no miss on the estimate. Here each driver of a net with a pin over its
# slew or load limit, on the extracted wires at either corner, takes the next
# size up of its cell until none is over or five rounds have passed; a driver
# with no larger size gets a sg13g2_buf_8 beside it, which takes over the net
# and its loads while the driver feeds only the buffer. Sizing keeps the
# net's wires, so its extracted load still holds; the buffer's short new net
# is estimated from placement. Only odb edits are made, since inside the
# incremental global route's bracket insert_buffer did not return (R30).
# Clock nets, macro outputs and fanout (which counts antenna diodes) are left
# alone; a net that an input port drives gets a buffer at the port. Sizes come from the libraries, without the cells kept out of repair.
proc limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  return [lsort -unique [lmap {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $violators] {set pin}]]
}

set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family strength]} continue
    if {$name in $dont_use_cells} continue
    dict lappend sizes $family [list $strength $master]
  }
}
proc next_size {master} {
  global sizes
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family strength]} {
    return ""
  }
  if {![dict exists $sizes $family]} {
    return ""
  }
  foreach entry [lsort -integer -index 0 [dict get $sizes $family]] {
    if {[lindex $entry 0] > $strength} {
      return [lindex $entry 1]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

set limit_masters [placed_masters]
set all_masters [dict create]
foreach inst [$block getInsts] {
  dict set all_masters [$inst getName] [[$inst getMaster] getName]
}
set limit_sized [dict create]
set limit_buffered 0
set limit_skipped [dict create]
# Nets that took a buffer in this stage. Such a net keeps its extracted wire
# until the stage routes again, and a buffer in front of a buffer changes
# nothing on that wire, so a later round leaves the net alone; the next pass
# or sign-off extracts it again and judges its new wire.
set limit_buffered_nets [dict create]
proc repair_limits {label} {
  global limit_sized limit_buffered limit_skipped limit_buffered_nets block eco_tag
  read_limit_view
  for {set limit_round 1} {$limit_round <= 5} {incr limit_round} {
    set pins [limit_pins]
    puts "$label, limit round $limit_round: [llength $pins] pins over a slew or load limit"
    if {![llength $pins]} break
    set drivers [dict create]
    set port_nets [dict create]
    foreach name $pins {
      set found [get_pins -quiet $name]
      if {[llength $found] != 1} {
        dict set limit_skipped $name "not one pin"
        continue
      }
      set iterm [sta::sta_to_db_pin $found]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        dict set limit_skipped $name "not a signal net"
        continue
      }
      if {[dict exists $limit_buffered_nets [$net getName]]} {
        dict set limit_skipped $name "buffered in this stage, judged again on its new wire"
        continue
      }
      set driver [net_driver $net]
      set ports [$net getBTerms]
      if {$driver eq "" && [llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
        dict set port_nets [$net getName] $net
        continue
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        dict set limit_skipped $name "driven by a port or a macro"
        continue
      }
      dict set drivers [[$driver getInst] getName] $driver
    }
    if {![dict size $drivers] && ![dict size $port_nets]} break
    # A net that a top input port drives gets a sg13g2_buf_8 at the port,
    # inside the core, which takes every load of the net onto a new net while
    # the port's net feeds only the buffer: test_mode's net reaches gates in
    # all four corners of the die and the partitions' diodes, and read a
    # 2.63 ns slew against 2.507 at its far end (R62). The port keeps its own
    # net, since a netlist names a port's net after the port.
    dict for {name net} $port_nets {
      set port [lindex [$net getBTerms] 0]
      set box [$port getBBox]
      set core [$block getCoreArea]
      set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
      set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] limit_${eco_tag}_buffer_$limit_buffered]
      set loads [odb::dbNet_create $block limit_${eco_tag}_net_$limit_buffered]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $loads
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $loads
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set limit_buffered_nets [$net getName] 1
      dict set limit_sized $name "port buffer"
      incr limit_buffered
    }
    dict for {name driver} $drivers {
      set inst [$driver getInst]
      set larger [next_size [$inst getMaster]]
      if {$larger ne ""} {
        $inst swapMaster $larger
        if {[$inst getPlacementStatus] eq "FIRM"} {
          $inst setPlacementStatus PLACED
        }
        dict set limit_sized $name [$larger getName]
        continue
      }
      set net [$driver getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] limit_${eco_tag}_buffer_$limit_buffered]
      set feed [odb::dbNet_create $block limit_${eco_tag}_net_$limit_buffered]
      $driver disconnect
      $driver connect $feed
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      lassign [$driver getAvgXY] ok x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set limit_buffered_nets [$net getName] 1
      incr limit_buffered
    }
    global_connect
    read_limit_view
  }
  read_extracted
  dict for {name reason} $limit_skipped {
    puts "limit pin left: $name ($reason)"
  }
  puts "limit repair: [dict size $limit_sized] drivers sized, $limit_buffered buffers"
}
repair_limits "extracted"

# Clock-pin slew (report_clock_slews). The pins on the list that one clock
# net drives are grouped by place, and each group moves to a new
# sg13g2_buf_8 at its middle, which that net then drives in their place. In
# R44 the one pin over the limit was a register that the tree stage had hung
# on a leaf with five loads 900 um away (u_solver.length_q[0]_reg at 1518,
# 1393, placed there before the tree, the others at y 244 to 497), so the
# leaf's wire, not its driver, made the slew. The new net is estimated from
# placement until the stage routes it.
#
# Groups: two listed pins of a net share a buffer when a chain of listed
# pins, each within 300 um (x plus y) of the next, joins them. In R47 the
# repair put all listed pins of a net on one buffer at their middle: four
# pins at 140 to 144 ps near y 250 and u_solver.length_q[0]_reg/CLK at y
# 1391 on clknet_4_5_0_u_solver.read_gclk, so the buffer stood 900 um from
# the far pin, which read 292 ps after the pass and 254 ps at sign-off. The
# widest group that the repair had fixed (R46's first pass, 5 pins on
# clknet_4_7_0_u_solver.read_gclk) spans 248 um, so 300 um keeps such
# groups whole and parts pins that lie a leaf's length apart. The buffers
# are numbered net by net in list order, and groups in the order of their
# first listed pin.
proc slew_groups {iterms distance} {
  set count [llength $iterms]
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y]
  }
  # Group index of each pin, merged until no two groups hold pins within
  # the distance of each other
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] xi yi
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $points $j] xj yj
        set gi [lindex $group $i]
        set gj [lindex $group $j]
        if {$gi == $gj || abs($xi - $xj) + abs($yi - $yj) > $distance} continue
        set low [expr {min($gi, $gj)}]
        set high [expr {max($gi, $gj)}]
        for {set k 0} {$k < $count} {incr k} {
          if {[lindex $group $k] == $high} {
            lset group $k $low
          }
        }
        set changed 1
      }
    }
  }
  # Groups in the order of their first pin, each as its pins and their middle
  set groups {}
  foreach first [lsort -integer -unique $group] {
    set members {}
    set sum_x 0
    set sum_y 0
    for {set k 0} {$k < $count} {incr k} {
      if {[lindex $group $k] != $first} continue
      lappend members [lindex $iterms $k]
      lassign [lindex $points $k] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $members]
    lappend groups [list $members [expr {round($sum_x / double($n))}] [expr {round($sum_y / double($n))}]]
  }
  return $groups
}

proc repair_clock_slews {file} {
  global block eco_tag
  if {![file exists $file]} {
    error "no clock slew list $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {$line eq ""} continue
    # Fields split on white space, since the names keep their escapes
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
      error "unread line in $file: $line"
    }
    lassign $fields inst_name pin_name slew
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "no pin $inst_name/$pin_name for $file"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$inst_name/$pin_name has no net"
    }
    dict lappend nets [$net getName] $iterm
    puts [format "clock pin %s/%s: %.0f ps at the typical corner" $inst_name $pin_name [expr {1000 * $slew}]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    foreach group [slew_groups $iterms [expr {300 * $dbu}]] {
      lassign $group members x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_slew_${eco_tag}_$added]
      set feed [odb::dbNet_create $block clknet_slew_${eco_tag}_$added]
      $feed setSigType [$net getSigType]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $feed
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $feed
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "clock slew buffer %s on %s: %d pins, at %.1f %.1f um" [$buffer getName] $name \
        [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr added
    }
  }
  puts "clock slew repair: $added buffers"
  if {$added} {
    global_connect
    read_extracted
  }
}
repair_clock_slews $build_dir/${eco_output}_slews.txt

# Port register skew. Sign-off holds the clock arrival of every register on a
# port's path within 0.5 ns of their mean (the specification's clock limits,
# with macros). In R62c two result_data registers of u_spine.g_result[3]
# read 0.583 ns over the mean at the slow corner: CTS had placed the delay
# chain of their branch in the east channel, and its last buffer
# (delaybuf_51_clk, at 1738 979 um) drove 0.72 pF over 760 um to the
# group's balance buffer (clkbuf_balance_217, at 1496 457 um), a stage of
# 0.83 ns, where the north group's stage read 0.61 ns. Here each register on
# a data or scan port's path (port_registers) later than the mean by more
# than 0.4 ns at the slow corner has the wire with the largest delay on its
# clock path (a load pin's arrival less its driver's) split: a sg13g2_buf_8
# halfway along the wire's L-shaped path, outside the hardened blocks,
# drives that load pin alone. Wires under 0.15 ns are left. The buffer's new
# net and the shortened one are estimated from placement until the stage's
# reroute.
proc clock_driver_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [$iterm getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# The clock input of a buffer, gate or register on the tree
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc wire_midpoint {from to} {
  lassign [$from getAvgXY] - x0 y0
  lassign [$to getAvgXY] - x1 y1
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
  set dx [expr {$x1 > $x0 ? 1 : -1}]
  set dy [expr {$y1 > $y0 ? 1 : -1}]
  # Horizontal first, then vertical first, then the straight midpoint
  if {$half <= abs($x1 - $x0)} {
    set first [list [expr {$x0 + $dx * $half}] $y0]
  } else {
    set first [list $x1 [expr {$y0 + $dy * ($half - abs($x1 - $x0))}]]
  }
  if {$half <= abs($y1 - $y0)} {
    set second [list $x0 [expr {$y0 + $dy * $half}]]
  } else {
    set second [list [expr {$x0 + $dx * ($half - abs($y1 - $y0))}] $y1]
  }
  foreach point [list $first $second] {
    if {![inside_block {*}$point]} {
      return $point
    }
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# The port that a pin's clock path starts from, or "" when the path meets a
# pin without a driver
proc clock_root {iterm} {
  set pin $iterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver_pin $pin]
    if {$driver eq ""} {
      set bterms [[$pin getNet] getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set pin [clock_input [$driver getInst]]
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

proc repair_port_skew {} {
  global block eco_tag
  # Arrivals in ns, grouped by the clock port each register's tree starts from
  set groups [dict create]
  dict for {name -} [port_registers {sample_* dsnap_* bf_* ring_in_* ring_out_* scan_in* scan_out*}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no register $name"
    }
    set clock [clock_input $inst]
    if {$clock eq ""} {
      error "register $name has no clock input"
    }
    dict set groups [clock_root $clock] $name [pin_arrival $clock]
  }
  set wires [dict create]
  dict for {root arrivals} $groups {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "port skew: %d registers on %s, mean %.3f ns, latest %.3f ns (slow)" [llength $values] \
      [expr {$root eq "" ? "no port" : $root}] $mean [tcl::mathfunc::max {*}$values]]
    if {$root eq ""} continue
    dict for {name arrival} $arrivals {
      if {$arrival - $mean <= 0.4} continue
      set pin [clock_input [$block findInst $name]]
      set worst ""
      set worst_delay 0.0
      for {set depth 0} {$depth < 64} {incr depth} {
        set driver [clock_driver_pin $pin]
        if {$driver eq ""} break
        set delay [expr {[pin_arrival $pin] - [pin_arrival $driver]}]
        if {$delay > $worst_delay} {
          set worst $pin
          set worst_delay $delay
        }
        set pin [clock_input [$driver getInst]]
        if {$pin eq ""} break
      }
      puts [format "port skew: %s at %.3f ns, %.3f over the mean; largest wire into %s, %.3f ns" $name $arrival \
        [expr {$arrival - $mean}] [expr {$worst eq "" ? "none" : [$worst getName]}] $worst_delay]
      if {$worst ne "" && $worst_delay > 0.15} {
        dict set wires [$worst getName] $worst
      }
    }
  }
  set added 0
  dict for {name load} $wires {
    set driver [clock_driver_pin $load]
    set net [$load getNet]
    lassign [wire_midpoint $driver $load] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_port_${eco_tag}_$added]
    set feed [odb::dbNet_create $block clknet_port_${eco_tag}_$added]
    $feed setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    $load disconnect
    $load connect $feed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set dbu [$block getDbUnitsPerMicron]
    puts [format "port skew buffer %s on %s for %s, at %.1f %.1f um" [$buffer getName] [$net getName] $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
  }
  puts "port skew repair: $added buffers"
  if {$added} {
    global_connect
    read_extracted
  }
}
repair_port_skew

proc print_extracted_slack {label} {
  puts [format "%s: setup %.3f ns (slow), TNS %.2f ns (slow), hold %.3f ns (slow), %.3f ns (fast)" $label \
    [corner_slack slow max] [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [corner_slack slow min] [corner_slack fast min]]
}

# Useful skew on the extracted wires (useful_skew.tcl), as on the global
# route, for what the detailed route moved: the groups' clock arrivals and
# their paths read differently once extracted (R39: the din gate's registers
# 0.58 ns before their launching register at sign-off). The hold misses that
# it makes are repaired by delay cells with a margin of 0.05 ns; on R39's
# sign-off parasitics, in an STA session outside the flow, the skew took hold
# to -0.203 ns and this repair brought it to +0.050 ns in 3 s, with setup at
# -0.353 ns before and after. The chain buffers and delay cells are placed
# legally and routed with the stage's other changes.
#
# Groups with registers on the data ports' paths (the specification's ports
# sample_*, dsnap_*, bf_*, ring_in_* and ring_out_*) keep their clock
# (useful_skew.tcl). The port budgets count from the mean clock arrival at
# the registers, through a reference pin that the SDC picks when it is read
# (at_mean_arrival), so a skew moves them. In R44 the stage kept the budgets
# that it had read before its skew and its hold repair read the outputs met
# (+0.051 ns at the fast corner, the worst of all), while sign-off, which
# reads the SDC on the final database, took u_solver.u_mac.l_sum[10]_reg/CLK,
# below a gate that the skew had delayed by one stage, and found 21 bf_data
# outputs up to 0.020 ns short of hold at the fast corner. So the SDC is read
# again after the skew, before the hold repair and the sizing.
print_extracted_slack "extracted, before useful skew"
set held_registers [port_registers {sample_* dsnap_* bf_* ring_in_* ring_out_*}]
puts "useful skew: [dict size $held_registers] registers on the data ports' paths keep their clock"

# The registers at the ends of the scan chains are on the scan ports' paths,
# which sign-off times in func and bist too, so their clock arrivals count in
# its port skew. In R63's first pass the skew put two stages in front of the
# solver's acc_a gate, whose group holds four chain ends, and
# u_solver.acc_a_q[47]_reg read 0.523 ns after the port registers' mean at
# sign-off (0.693 ns on this stage's view). Such a register may take stages
# only while it stays within 0.4 ns of its clock group's mean at the slow
# corner, as repair_port_skew judges it: each gets the number of whole stages
# that fit, and a group or register takes no more than its members allow.
proc scan_skew_limits {held stage_delay} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  dict for {name -} [port_registers {sample_* dsnap_* bf_* ring_in_* ring_out_* scan_in* scan_out*}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no register $name"
    }
    set clock [clock_input $inst]
    if {$clock eq ""} {
      error "register $name has no clock input"
    }
    dict set arrivals [clock_root $clock] $name [pin_arrival $clock]
  }
  set limits [dict create]
  dict for {root group} $arrivals {
    set values [dict values $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict for {name arrival} $group {
      if {[dict exists $held $name]} continue
      dict set limits $name [expr {max(0, int(floor(($mean + 0.4 - $arrival) / $stage_delay)))}]
    }
  }
  puts "useful skew: [dict size $limits] registers on the scan ports' paths take stages within 0.4 ns of their mean"
  return $limits
}

if {!$eco_skew} {
  puts "useful skew: off in this pass (ECO_SKEW is 0)"
} elseif {[skew_groups skew_eco 0.14 0.1 0.2 $held_registers [scan_skew_limits $held_registers 0.14]]} {
  global_connect
  read_sdc $flow_dir/sdc/$level.sdc
  read_extracted
  print_extracted_slack "extracted, after useful skew"
}
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
global_connect
read_extracted
print_extracted_slack "extracted, after hold repair"

# Setup by sizing on the extracted wires. repair_timing estimates again the
# nets of the cells that it changes, and from placement they read less load
# than their extracted wires: on R38's route one pass read -0.155 ns on its
# own view and -0.404 ns with the extraction read again (from -0.460), its
# pin swaps left the read SPEF stale for the swapped pins (STA-1651), and
# sign-off read R39 at -0.450 ns after three such rounds (-0.378 ns on the
# stage's view). With the parasitics source set to the detailed route the
# estimator leaves every net on its extraction, which a resized cell keeps,
# so the view holds; pin swaps are left out. On R39's sign-off parasitics
# such a pass resized 10 cells and left the worst slack at -0.450 ns (an STA
# session outside the flow), so this repairs the paths that sizing can help and
# reports the truth about the others.
print_extracted_slack "extracted, before sizing"
if {[corner_slack slow max] < 0} {
  est::set_parasitics_src detailed_routing
  repair_timing -setup -sequence "sizeup" -skip_pin_swap -setup_margin 0.05
  print_extracted_slack "extracted, sizing on its own view"
  read_extracted
  print_extracted_slack "extracted, after sizing"
}

# Register skew (useful_skew.tcl) for the registers that sizing left short,
# then the hold repair again. The parasitics source goes back to placement
# first, as for the first hold repair.
est::set_parasitics_src placement
if {[corner_slack slow max] < 0 && [skew_registers skew_reg_$eco_tag 0.14 0.1 0.2 $held_registers \
  [scan_skew_limits $held_registers 0.14]]} {
  global_connect
  read_sdc $flow_dir/sdc/$level.sdc
  read_extracted
  print_extracted_slack "extracted, after register skew"
  unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  repair_timing -hold -hold_margin 0.05
  set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  global_connect
  read_extracted
  print_extracted_slack "extracted, after its hold repair"
}

# The limits again, for the nets of the hold repair's delay cells and of the
# resized cells, which read from placement
repair_limits "after hold repair and sizing"

# Legal placement of the new and resized cells; a resized cell that was fixed
# (FIRM) must move too
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $all_masters $name] && [dict get $all_masters $name] eq [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  incr changed
}
if {$changed} {
  legalize_new_cells $limit_masters
  read_extracted
}
puts "pins over a slew or load limit after legal placement: [llength [limit_pins]]"
print_extracted_slack "extracted, after legal placement"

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
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${eco_output}_congestion.rpt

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
file delete -force $build_dir/${eco_output}_drc.rpt
set_routing_layers -signal Metal1-[lindex [dict get $signal_layers $level] 1]
if {$patched} {
  detailed_route -output_drc $build_dir/${eco_output}_drc.rpt -verbose 1
}

# Antennas, in every pass, as in the route stage: the check and repair with a
# margin of 10% below each layer's limit, and the partitions' input pins with
# their inside ratios (antenna_top.tcl). Each round's reroute can open new
# violations, so the stage allows five rounds as the route stage does. R61's
# clock ECO left 2 nets after three (19, 10 and 7 diodes).
set rounds 0
while {$rounds < 5} {
  set violations [with_antenna_margin 10 {check_antennas -report_file $build_dir/${eco_output}_antennas.rpt}]
  set before [antenna_diode_count]
  if {$violations} {
    with_antenna_margin 10 {repair_routed_antennas -ratio_margin 10 -allow_congestion}
  }
  partition_pin_diodes 10
  set placed [expr {[antenna_diode_count] - $before}]
  puts "antenna round [expr {$rounds + 1}]: $violations nets over the limits less 10%, $placed diodes placed"
  if {!$placed} break
  detailed_route -output_drc $build_dir/${eco_output}_drc.rpt -verbose 1
  incr rounds
}

set rounds 0
while {[drc_markers $build_dir/${eco_output}_drc.rpt] && $rounds < 2} {
  global_route -start_incremental
  foreach name [drc_nets $build_dir/${eco_output}_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    puts "rerouting $name on new guides"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/${eco_output}_drc.rpt -verbose 1
  incr rounds
}

set markers [drc_markers $build_dir/${eco_output}_drc.rpt]
set antennas [check_antennas]
puts "router violations $markers, antenna violations $antennas"
if {$markers || $antennas} {
  error "clock ECO routing left $markers router and $antennas antenna violations"
}

write_stage $eco_output

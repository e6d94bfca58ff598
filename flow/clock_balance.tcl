# Clock tree helpers of the top's tree stage and its clock ECO: the group of
# a register, and chains of buffers that delay an early group

proc clock_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The clock gate above a register, or its leaf buffer where there is none
proc group_root {iterm} {
  set leaf [clock_driver $iterm]
  if {$leaf eq "" || [is_clock_gate $leaf]} {
    return $leaf
  }
  set inst $leaf
  while {[is_clock_buffer $inst]} {
    set up [clock_driver [$inst findITerm A]]
    if {$up eq ""} {
      return $leaf
    }
    if {[is_clock_gate $up]} {
      return $up
    }
    set inst $up
  }
  return $leaf
}

# Register clock arrivals by group: root name to a dictionary of pin name to
# arrival
proc group_arrivals {corner} {
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set root [group_root [sta::sta_to_db_pin $pin]]
    if {$root eq ""} continue
    dict set groups [$root getName] [get_full_name $pin] [expr {1e9 * [dict get $corners $corner]}]
  }
  return $groups
}

proc all_arrivals {groups} {
  set times {}
  dict for {name members} $groups {
    lappend times {*}[dict values $members]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A buffer that drives registers beside other buffers or gates of the tree
proc drives_tree {inst} {
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {[$pin isInputSignal] && ([is_clock_buffer [$pin getInst]] || [is_clock_gate [$pin getInst]])} {
      return 1
    }
  }
  return 0
}

# count buffers in front of a group: between a gate's or a leaf buffer's
# clock input and its net, or, where a buffer also drives the tree below it,
# between its net and only its registers, since a chain in front of that
# buffer would delay every group below it too. The buffers and their nets are
# named clkbuf_NAME_INDEX and clk_NAME_INDEX.
proc add_chain_before {name root count} {
  global balance_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![dict exists $balance_index $name]} {
    dict set balance_index $name 0
  }
  lassign [$root getLocation] x y
  if {![is_clock_gate $root] && [drives_tree $root]} {
    set from [[$root findITerm X] getNet]
    set pins {}
    foreach pin [$from getITerms] {
      if {[$pin isInputSignal] && ![is_clock_buffer [$pin getInst]] && ![is_clock_gate [$pin getInst]]} {
        lappend pins $pin
      }
    }
  } else {
    set pins [list [$root findITerm [expr {[is_clock_gate $root] ? "CLK" : "A"}]]]
    set from [[lindex $pins 0] getNet]
  }
  foreach pin $pins {
    $pin disconnect
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set index [dict get $balance_index $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_${name}_$index]
    set next [odb::dbNet_create $block clk_${name}_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $next
    $buffer setLocation [expr {round(($x / double($dbu)) * $dbu)}] \
      [expr {round(($y / double($dbu) + 4 * ($stage + 1)) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set from $next
    dict incr balance_index $name
  }
  foreach pin $pins {
    $pin connect $from
  }
}
set balance_index [dict create]

# Leaf balance
#
# The builder balances each tree on its own estimate. R28's routed top had its
# registers clocked from 3.35 to 4.53 ns at the slow corner: the registers
# below each clock gate lay within 0.04 ns of their own mean, but the gated
# groups and the leaves of the ungated tree stood up to 0.77 ns apart, which
# cost the solver's accumulator paths 0.77 ns of skew. Each group of registers
# below one clock gate, and each leaf buffer of the ungated tree, is a group
# here. A group earlier than the target gets a chain of buffers in front of
# its gate or leaf buffer. The target is the 98th percentile of the register
# arrivals at the slow corner, so that few groups are left late. A chain
# takes the whole stages that fit below the target, and the next rounds use
# the stage delay that the one before measured. The caller has the
# parasitics in place; update is run after each round's chains, to place
# them and to bring the parasitics up to date. Returns the register arrivals.
proc balance_leaves {name update} {
  set block [ord::get_db_block]
  set groups [group_arrivals slow]
  set sorted [lsort -real [all_arrivals $groups]]
  set balance_target [lindex $sorted [expr {int(0.98 * [llength $sorted])}]]
  puts [format "leaf balance: %d groups, registers from %.3f to %.3f ns, target %.3f ns (slow)" \
    [dict size $groups] [lindex $sorted 0] [lindex $sorted end] $balance_target]
  set leaf_stage_delay 0.14
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    set gained 0.0
    set moved {}
    dict for {root members} $groups {
      set before [mean [dict values $members]]
      set stages [expr {int(floor(($balance_target - $before) / $leaf_stage_delay + 0.25))}]
      if {$stages <= 0} continue
      add_chain_before $name [$block findInst $root] $stages
      incr added $stages
      set gained [expr {$gained - $before}]
      lappend moved [dict keys $members]
    }
    puts [format "leaf balance round %d: %d stages on %d groups, %.3f ns a stage" $round $added [llength $moved] \
      $leaf_stage_delay]
    if {!$added} break
    uplevel #0 $update
    set groups [group_arrivals slow]
    set times [dict create]
    dict for {root members} $groups {
      set times [dict merge $times $members]
    }
    foreach pins $moved {
      set gained [expr {$gained + [mean [lmap pin $pins {dict get $times $pin}]]}]
    }
    set leaf_stage_delay [expr {max(0.03, $gained / $added)}]
  }
  set arrivals [lsort -real [all_arrivals $groups]]
  puts [format "leaf balance: registers from %.3f to %.3f ns, mean %.3f ns (slow)" [lindex $arrivals 0] \
    [lindex $arrivals end] [mean $arrivals]]
  return $arrivals
}

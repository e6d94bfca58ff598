# Useful skew for the top's ECO stages. The helpers of clock_balance.tcl
# (group_root, add_chain_before) must be loaded first.

# Useful skew
#
# On R39's routed top every failing setup endpoint lay in the solver, and
# most were captured early: the 48 work_din registers below the din gate
# were clocked at 3.644 ns against 4.223 ns at their launching register
# (-0.450 ns), while the paths that they launch had 5.03 ns to spare, and
# the wbuf gate's enable missed by 0.283 ns with 1.389 ns to spare below it.
# Sizing on the extracted wires, with the changed nets kept on their
# extraction, left the worst slack where it was (-0.450 ns), so the capture
# clock moves instead. A group is the registers below one clock gate, with
# the gate's own enable check, since a chain in front of the gate's clock
# pin moves both, or the registers below one leaf buffer of the ungated
# tree. A group whose inputs fail setup while the paths that it launches
# have room gets buffers in front of its gate or leaf (add_chain_before):
# enough whole stages to cover the inputs' miss plus setup_margin, but no
# more than fit in the outputs' room less room_margin. A group whose own
# outputs fail too is left alone, since no shift helps both sides. The hold
# misses that a later clock makes are left to the hold repair that follows
# (repair_timing -hold), which puts its delay cells on the short path's own
# branch where the long path's pin has no setup room. Slacks are the worst
# over the loaded corners. A group that holds a register on a data port's
# path (port_registers) is left alone: sign-off holds those registers' clock
# arrivals within 0.5 ns of their mean, and in R44 four stages in front of the
# west channel's leaf put u_sample_port.mouth_valid_reg 0.546 ns after it.
# A group takes no more stages than limits (register name to whole stages)
# allows any of its members. Returns the stages added.
proc pin_slack {inst iterm min_max} {
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set slack [get_property $pin slack_$min_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Registers on the paths of the data ports that match patterns: those that
# the ports' inputs reach through logic and those that reach their outputs,
# found on the database's connections
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend backward [$bterm getNet]
      }
    }
  }
  if {![llength $forward] || ![llength $backward]} {
    error "no data ports match $patterns"
  }
  set registers [dict create]
  foreach {queue direction} [list $forward forward $backward backward] {
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach next [$inst getITerms] {
          if {[$next getNet] eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
          if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc skew_groups {name stage_delay setup_margin room_margin {fixed {}} {limits {}}} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_clock_buffer $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[is_clock_gate $inst]} {
      dict lappend units [$inst getName] $inst
      continue
    }
    if {![$master isSequential]} continue
    set root [group_root $clock]
    if {$root eq ""} continue
    dict lappend units [$root getName] $inst
  }
  set added 0
  set moved 0
  dict for {root members} $units {
    set in_setup 1e6
    set out_setup 1e6
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        if {[$iterm isInputSignal]} {
          set in_setup [expr {min($in_setup, [pin_slack $inst $iterm max])}]
        } elseif {[$iterm isOutputSignal] && ![is_clock_gate $inst]} {
          set out_setup [expr {min($out_setup, [pin_slack $inst $iterm max])}]
        }
      }
    }
    if {$in_setup >= 0} continue
    set held [llength [lmap inst $members {
      if {![dict exists $fixed [$inst getName]]} continue
      set inst
    }]]
    if {$held} {
      puts [format "useful skew: %s (%d cells), inputs %.3f ns: left alone, %d port registers" $root \
        [llength $members] $in_setup $held]
      continue
    }
    set wanted [expr {int(ceil((-$in_setup + $setup_margin) / $stage_delay))}]
    set room [expr {int(floor(($out_setup - $room_margin) / $stage_delay))}]
    set stages [expr {min($wanted, $room)}]
    foreach inst $members {
      if {[dict exists $limits [$inst getName]] && [dict get $limits [$inst getName]] < $stages} {
        set stages [dict get $limits [$inst getName]]
        puts "useful skew: $root held to $stages stages by [$inst getName]"
      }
    }
    puts [format "useful skew: %s (%d cells), inputs %.3f ns, outputs %.3f ns: %d stages" $root \
      [llength $members] $in_setup $out_setup [expr {max(0, $stages)}]]
    if {$stages <= 0} continue
    add_chain_before $name [$block findInst $root] $stages
    incr added $stages
    incr moved
  }
  puts "useful skew: $added stages on $moved groups"
  return $added
}

# Register skew
#
# What sizing leaves is often one register: in R45's first pass every
# endpoint met but u_solver.u_rsqrt.a_ext[21]_reg/D, at -0.012 ns on the
# second pass's extraction, while the paths that it launches had 0.64 ns to
# spare and its hold had 0.47 ns at the fast corner; its group, the rsqrt's
# input gate, had no room (+0.039 ns on its outputs). So a register whose
# inputs fail setup and whose outputs have room gets stages of its own
# between its clock net and its clock pin, as skew_groups sizes them. A port
# register (fixed) is left alone, and one in limits takes no more stages
# than given there. The buffers and nets are named as
# add_chain_before names them. Returns the stages added.
proc skew_registers {name stage_delay setup_margin room_margin {fixed {}} {limits {}}} {
  global balance_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![dict exists $balance_index $name]} {
    dict set balance_index $name 0
  }
  set chains {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_clock_gate $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set in_setup 1e6
    set out_setup 1e6
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} continue
      if {[$iterm isInputSignal]} {
        set in_setup [expr {min($in_setup, [pin_slack $inst $iterm max])}]
      } elseif {[$iterm isOutputSignal]} {
        set out_setup [expr {min($out_setup, [pin_slack $inst $iterm max])}]
      }
    }
    if {$in_setup >= 0} continue
    if {[dict exists $fixed [$inst getName]]} {
      puts [format "register skew: %s, inputs %.3f ns: left alone, a port register" [$inst getName] $in_setup]
      continue
    }
    set wanted [expr {int(ceil((-$in_setup + $setup_margin) / $stage_delay))}]
    set room [expr {int(floor(($out_setup - $room_margin) / $stage_delay))}]
    set stages [expr {min($wanted, $room)}]
    if {[dict exists $limits [$inst getName]]} {
      set stages [expr {min($stages, [dict get $limits [$inst getName]])}]
    }
    puts [format "register skew: %s, inputs %.3f ns, outputs %.3f ns: %d stages" [$inst getName] \
      $in_setup $out_setup [expr {max(0, $stages)}]]
    if {$stages > 0} {
      lappend chains $inst $stages
    }
  }
  # The chains are made after every register has been read, so that one
  # chain does not move the slacks that the next is judged on
  set added 0
  foreach {inst stages} $chains {
    set clock [$inst findITerm CLK]
    set from [$clock getNet]
    $clock disconnect
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index [dict get $balance_index $name]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_${name}_$index]
      set next [odb::dbNet_create $block clk_${name}_$index]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $from
      [$buffer findITerm X] connect $next
      $buffer setLocation $x [expr {round($y + 4 * ($stage + 1) * $dbu)}]
      $buffer setPlacementStatus PLACED
      set from $next
      dict incr balance_index $name
    }
    $clock connect $from
    incr added $stages
  }
  puts "register skew: $added stages on [expr {[llength $chains] / 2}] registers"
  return $added
}

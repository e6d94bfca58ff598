# Floorplan and scan targets of a placed level: utilization, keep-outs, pin
# sides, macro orientations, scan chains and routing layers

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc fail {message} {
  lappend ::failures $message
}

proc instance {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    return [$pin getBBox]
  }
  return ""
}

# Pins whose names start with any of the prefixes must lie inside the window
proc check_pins {prefixes side x0 y0 x1 y1} {
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set match 0
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        set match 1
      }
    }
    if {!$match} continue
    incr count
    set box [pin_box $bterm]
    if {$box eq ""} {
      fail "pin $name is not placed"
      continue
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      fail [format "pin %s at (%.1f %.1f) is off its place on the %s edge" $name $x $y $side]
    }
  }
  if {$count == 0} {
    fail "no pin starts with $prefixes"
  }
  return $count
}

set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set edge 1.0

# Macro orientations and pin edges
if {$level eq "stap_part"} {
  set expected {u_wbank0.* R0 u_wbank1.* MX u_cov0.* R0 u_cov1.* MX}
} else {
  set expected {u_part0 MY u_part1 R180 u_part2 R0 u_part3 MX}
}
foreach {pattern orient} $expected {
  set inst [instance $pattern]
  if {$inst ne "" && [$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], the plan has $orient"
  }
}

if {$level eq "stap_part"} {
  # Each facing pair: the R0 macro (pins down) above the MX macro (pins up)
  foreach {upper lower} {u_wbank0.* u_wbank1.* u_cov0.* u_cov1.*} {
    set top_macro [instance $upper]
    set bottom_macro [instance $lower]
    if {$top_macro ne "" && $bottom_macro ne "" && [[$top_macro getBBox] yMin] <= [[$bottom_macro getBBox] yMax]} {
      fail "[$top_macro getName] does not face [$bottom_macro getName] across a band"
    }
  }
} else {
  # Partitions in their quarters, around the spine and the channel
  set part0 [[instance u_part0] getBBox]
  set part1 [[instance u_part1] getBBox]
  set part2 [[instance u_part2] getBBox]
  set part3 [[instance u_part3] getBBox]
  if {!([$part0 xMax] < [$part2 xMin] && [$part1 xMax] < [$part3 xMin] && [$part1 yMax] < [$part0 yMin] && [$part3 yMax] < [$part2 yMin])} {
    fail "the partitions are not placed north-west, south-west, north-east and south-east"
  }
  set spine_x0 [um [$part0 xMax]]
  set spine_x1 [um [$part2 xMin]]
  set channel_y0 [um [$part1 yMax]]
  set channel_y1 [um [$part0 yMin]]
  set strip_x0 [um [$part2 xMax]]

  # Top macros across the spine's north and south ends, inside the spine, with
  # their pins facing its interior
  set core [$block getCoreArea]
  foreach {pattern orient end} {u_work.* R0 north u_steer.* MX south} {
    set inst [instance $pattern]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    set inside [expr {[um [$box xMin]] >= $spine_x0 && [um [$box xMax]] <= $spine_x1}]
    if {$end eq "north"} {
      set flush [expr {abs([$box yMax] - [$core yMax]) <= $dbu}]
    } else {
      set flush [expr {abs([$box yMin] - [$core yMin]) <= $dbu}]
    }
    if {[$inst getOrient] ne $orient || !$inside || !$flush} {
      fail "[$inst getName] ([$inst getOrient]) does not lie across the spine's $end end in $orient"
    }
  }
}

# Keep-outs: no row and no standard cell within the flow's halo of a macro, and
# that halo at least 4 um for pin access and the hold cells beside macro inputs.
# A partition has pins only on its spine edge, so the channel rows keep one row
# height (3.78 um) clear of its north edge and 3.36 um of its south edge.
set halo_um [dict get $macro_halo $level]
if {$halo_um < 4.0} {
  fail "the flow's macro halo of $halo_um um is under 4 um"
}
set halo [expr {round(($halo_um - 0.01) * $dbu)}]
set north_clearance [expr {round((3.78 - 0.01) * $dbu)}]
set south_clearance [expr {round((3.36 - 0.01) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set partition [expr {[[$inst getMaster] getName] eq "stap_part"}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - ($partition ? $south_clearance : $halo)}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + ($partition ? $north_clearance : $halo)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      fail "row [$row getName] lies within $halo_um um of [$inst getName]"
      break
    }
  }
  if {$stage ne "3_1_global_place"} {
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set cbox [$cell getBBox]
      if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
        fail "[$cell getName] lies within $halo_um um of [$inst getName]"
        break
      }
    }
  }
}

# Pin sides
if {$level eq "stap_part"} {
  set total 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr total
    }
  }
  set west [check_pins {""} west 0 0 $edge $die_y]
  if {$west != $total} {
    fail "$west of $total pins checked on the west edge"
  }
} else {
  check_pins sample_ west 0 $channel_y0 $edge $channel_y1
  check_pins dsnap_ east [expr {$die_x - $edge}] $channel_y0 $die_x $channel_y1
  check_pins bf_ east [expr {$die_x - $edge}] 0 $die_x $die_y
  check_pins {ring_ clk rst_n scan_ test_mode mbist_} south $spine_x0 0 $spine_x1 $edge
}

# Utilization as the plan defines it. The partition's core is sized for 56% of
# standard cells once repair and the tree are in, so placement reads somewhat
# lower. The window of 48 to 60% catches a floorplan that no longer fits its
# logic or wastes die.
set figures [plan_utilization]
set utilization [dict get $figures utilization_pct]
puts [format "utilization %.1f%% (cells %.0f um2, core less macros %.0f um2)" $utilization \
  [dict get $figures cell_area_um2] [expr {[dict get $figures core_area_um2] - [dict get $figures macro_area_um2]}]]
if {$level eq "stap_part" && ($utilization > 60.0 || $utilization < 48.0)} {
  fail [format "utilization %.1f%% is outside 48 to 60%%" $utilization]
}

# Scan chains: at most 250 flops, 225 as planned, once chains exist
set limit 225
set chained 0
set loose 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[$pin getNet] eq "NULL"} {
    incr loose
  } else {
    incr chained
  }
}
if {$chained > 0} {
  set longest 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set seen [dict create]
    while {$net ne "NULL"} {
      set next NULL
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD" && ![dict exists $seen [[$pin getInst] getName]]} {
          set next $pin
          break
        }
      }
      if {$next eq "NULL"} break
      dict set seen [[$next getInst] getName] 1
      incr length
      set net [[[$next getInst] findITerm Q] getNet]
    }
    set longest [expr {max($longest, $length)}]
    if {$length > $limit} {
      fail "chain from [$bterm getName] has $length flops, over $limit"
    }
  }
  puts "scan: $chained flops chained, longest chain $longest"
  if {$loose > 0} {
    fail "$loose scan flops are in no chain"
  }
} else {
  puts "scan: no chains yet ($loose scan flops)"
}
set source [read [open $flow_dir/global_place.tcl]]
if {![regexp {stitch_scan_chains (\d+)} $source -> planned] || $planned > $limit} {
  fail "the flow does not stitch chains of at most $limit flops"
}

# Routing layers: partition signals up to Metal5, top signals up to TopMetal1,
# TopMetal2 for power only
set tech [[ord::get_db] getTech]
set highest [dict create stap_part Metal5 stap_top TopMetal1]
set limit_layer [$tech findLayer [dict get $highest $level]]
set setting [$tech findLayer [lindex [dict get $signal_layers $level] 1]]
if {[$setting getRoutingLevel] > [$limit_layer getRoutingLevel]} {
  fail "the flow routes signals up to [$setting getName], above [$limit_layer getName]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$limit_layer getRoutingLevel]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit_layer getRoutingLevel]} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
set power_top [dict create stap_part TopMetal1 stap_top TopMetal2]
set power_limit [[$tech findLayer [dict get $power_top $level]] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box isVia]} continue
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $power_limit} {
        fail "supply wiring of [$net getName] reaches [$layer getName]"
        break
      }
    }
  }
}

if {[llength $failures]} {
  puts "floorplan check on $level $stage: [llength $failures] failures"
  foreach failure [lrange $failures 0 40] {
    puts "  $failure"
  }
  exit 1
}
puts "floorplan check on $level $stage: passed"

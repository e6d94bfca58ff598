# Scan flops and chains. Flops are swapped at the floorplan, because scan_replace
# crashes on IHP once the power grid exists, and stitched by location after
# global placement.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc replace_scan_flops {} {
  scan_replace
  set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach flop [scan_flops] {
    set pin [$flop findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $enable
    }
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc flop_clock {flop} {
  set clocks [get_property [get_pins [$flop getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$flop getName] is clocked by [llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

# A flop whose D comes from a tie cell or from another clock's flop is the first
# stage of a synchronizer. A chain must not end there, because the crossing
# check then sees scan_out as a second stage.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  return [expr {[string match sg13g2_sdf* $master] && [flop_clock $driver] ne $clock}]
}

proc stitch_scan_chains {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Chain ports: scan_out bits that the RTL ties off
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      lappend ports $index
    }
  }
  set ports [lsort -integer $ports]

  # Flops by clock, in a snake over 20 um bands
  set band [expr {20 * $dbu}]
  set domains [dict create]
  foreach flop [scan_flops] {
    if {[[$flop findITerm SCD] getNet] ne "NULL"} continue
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains [flop_clock $flop] [list $row $key $flop]
  }
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  if {$total == 0} {
    return
  }

  # Chains shared out by flop count, each domain at least what its length limit
  # needs, the largest domain last so that it takes the rest
  set order [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $domains]
  set left [llength $ports]
  set remaining $total
  set report {}
  foreach {clock flops} $order {
    set count [llength $flops]
    set needed [expr {($count + $max_length - 1) / $max_length}]
    set chains [expr {$remaining == $count ? $left : max($needed, round(double($left) * $count / $remaining))}]
    incr remaining -$count
    incr left -$chains
    if {$chains < $needed} {
      error "$count flops on $clock need more than $chains chains of $max_length"
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
      lappend sorted [lindex $item 2]
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set members [lrange $sorted $first $last]
      set position [expr {[llength $members] - 1}]
      while {$position > 0 && [first_stage [lindex $members end] $clock]} {
        set members [linsert [lrange $members 0 end-1] [incr position -1] [lindex $members end]]
      }
      set index [lindex $ports 0]
      set ports [lrange $ports 1 end]
      connect_chain $index $members
      lappend report [list $index $clock [llength $members]]
    }
  }
  return $report
}

proc connect_chain {index members} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $source
  }
  foreach flop $members {
    [$flop findITerm SCD] connect $source
    set source [[$flop findITerm Q] getNet]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  set loads 0
  foreach pin [$old getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy [driver_of $old]
    odb::dbNet_destroy $old
  }
  $scan_out connect $source
}

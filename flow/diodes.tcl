# Antenna diodes at hardened blocks: the SRAMs at both levels and the
# partitions at the top
#
# The router's antenna check does not see the metal and gates inside a
# hardened block. The partition's abstract has no antenna values, and an
# SRAM's own wire to its gates takes up to 41% of the technology LEF's limit,
# which repair_antennas does not count: it left such nets over the limit even
# with -ratio_margin 45. A driver or diode counts only from the metal that
# joins it, so a diode must stand where the top's wire meets the block.
# Every input of a hardened block therefore gets a diode beside its pin, and
# every gate that a block's output drives gets one beside its input, before
# the global route, so that the router joins each diode on the lowest layers.

# A box in microns
proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# A point outside a macro or partition, the given distance off the edge that
# the pin lies on
proc beside_pin {iterm distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] ok x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  lassign [box_um [$iterm getInst]] x0 y0 x1 y1
  set edges [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
  switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
    west {return [list [expr {$x0 - $distance}] $y]}
    east {return [list [expr {$x1 + $distance}] $y]}
    south {return [list $x [expr {$y0 - $distance}]]}
    north {return [list $x [expr {$y1 + $distance}]]}
  }
}

set block_diodes 0
proc add_block_diode {net x y} {
  global block_diodes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master block_diode_$block_diodes]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $diode setPlacementStatus PLACED
  incr block_diodes
}

# Diodes at every hardened block among the instances: beside each input pin
# that a signal net reaches, and beside each gate that an output drives. A
# load that is itself a hardened block is left out, since its own input pin
# gets the diode. Returns the number of diodes placed.
proc place_block_diodes {distance} {
  global block_diodes
  set first $block_diodes
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$pin isInputSignal]} {
        add_block_diode $net {*}[beside_pin $pin $distance]
      } elseif {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          lassign [[$load getInst] getLocation] x y
          add_block_diode $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        }
      }
    }
  }
  return [expr {$block_diodes - $first}]
}

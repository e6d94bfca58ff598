# Antenna repair at the top, for the global and detailed route stages
#
# Antenna repair places its diodes legally, and a diode beside an output bank
# cell lands inside the bank's fence without joining its group, where no legal
# site takes it: in R29's first route two diodes failed so (DPL-0036) and the
# stage stopped. Then every cell inside the fence joins its group, the fence
# adopts the cells wired to it, and the legal placement runs again.
proc join_fence_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup output_bank]
  set fence [lindex [[$block findRegion output_bank] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

proc repair_antennas_in_fence {args} {
  if {![catch {repair_antennas sg13g2_antennanp {*}$args} message]} {
    return
  }
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts "antenna repair stopped on its legal placement ($message); [join_fence_cells] cells join the output\
    bank's fence"
  adopt_fence_cells
  detailed_placement -max_displacement {1000 500}
}


# Output bank fence at the top: cells added after global placement join no
# group, and those in the strip cannot leave it, since the nearest rows outside
# are in a channel. Every ungrouped logic cell in the fence, east of it at the
# pins or up to 100 um west of it over a partition, that is wired to the bank
# or to a pin joins it before a legal placement, and so does decap there.
# Passes repeat until none joins, so that a buffer tree in the strip joins from
# its leaves up.

proc fence_candidate {inst fence reach} {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  lassign [$inst getLocation] x y
  if {$x < [$fence xMin] - $reach || $y < [$fence yMin] || $y >= [$fence yMax]} {
    return 0
  }
  # A cell that the legal placement may not move joins only from inside the
  # fence: two locked hold cells of the tree stage, in the east channel 99 um
  # west of it, joined, and the region check failed (DPL-0033).
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER} && $x < [$fence xMin]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?df|dll|dlh|s?lgcp)} [[$inst getMaster] getName]]}]
}

proc wired_to_group {inst group} {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

proc adopt_fence_cells {} {
  set block [ord::get_db_block]
  set region [$block findRegion output_bank]
  set group [$block findGroup output_bank]
  if {$region eq "NULL" || $group eq "NULL"} {
    error "no output bank fence"
  }
  set fence [lindex [$region getBoundaries] 0]
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[fence_candidate $inst $fence $reach]} {
      lappend candidates $inst
    }
  }
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $candidates {
      if {[wired_to_group $inst $group]} {
        $group addInst $inst
        incr adopted
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  puts "output bank fence adopted $adopted cells"
}

# Cells placed before a repair keep their sites in the next legal placement:
# the legaliser once moved the output bank's registers up to 730 um along the
# strip to make room for new hold cells (R22). Only new and resized cells move.
proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc legalize_new_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_fence_cells
  detailed_placement -max_displacement {1000 500}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legal placement kept [llength $locked] cells in place"
}

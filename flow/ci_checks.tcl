# CI failure rules on a placed level in one mode: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global_place"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set failures {}

set_thread_count $max_threads
read_timing_views
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Constraints: every name must match, and every endpoint must be constrained
sta::redirect_string_begin
read_sdc $flow_dir/sdc/$level.sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc ($mode): $line"
  }
}

sta::redirect_string_begin
check_setup -verbose
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  lappend failures "check_setup ($mode):\n$messages"
}

# Macros: placed and fixed, on the manufacturing grid, inside the core, apart
# from each other and from every row
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getOrigin] x y
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name origin ($x $y) is off the $grid dbu grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [boxes_overlap $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap $box [$row getBBox]]} {
      lappend failures "macro $name lies over row [$row getName]"
      break
    }
  }
}

# Supplies: every supply pin on a supply net of its own kind, and each grid whole
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "[expr {$open - 10}] more supply pins are open"
}
# Before legal placement only the straps, rails and macros can be judged
set scope [expr {$stage eq "3_1_global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} message]} {
    lappend failures "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "CI checks on $level $stage, mode $mode: [llength $failures] failures"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CI checks on $level $stage, mode $mode: passed"

# Top ECO on the routed database: SRAM clock buffers back on the clk tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/back_end.tcl

# The tree stage once fed an SRAM's clock buffer from the nearest leaf whose
# chain reached any port, and the steering SRAM ended on a ring_clk leaf
# (R27). Such a buffer is moved to the input net of the nearest clk leaf with
# a free load, and only the two nets it touches are routed again. On a
# database from the corrected tree stage nothing changes.
read_db $build_dir/5_1_eco.odb
set block [ord::get_db_block]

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
global_route -end_incremental -congestion_report_file $build_dir/eco_clock_congestion.rpt

set_routing_layers -signal Metal1-[lindex [dict get $signal_layers $level] 1]
detailed_route -output_drc $build_dir/eco_clock_drc.rpt -verbose 1

set rounds 0
while {[check_antennas -report_file $build_dir/eco_clock_antennas.rpt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $build_dir/eco_clock_drc.rpt -verbose 1
  incr rounds
}

set markers 0
if {[file exists $build_dir/eco_clock_drc.rpt]} {
  set channel [open $build_dir/eco_clock_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas]
puts "router violations $markers, antenna violations $antennas"
if {$markers || $antennas} {
  error "clock ECO routing left $markers router and $antennas antenna violations"
}

write_stage 5_2_clock

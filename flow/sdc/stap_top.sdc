# stap_top constraints for the modes func, shift and bist. Without a mode the
# flow times func with scan enable free, so that shift paths are repaired too.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Clocks. The tester drives both clock pins at 20 MHz in scan shift.
set clk_period [expr {$mode eq "shift" ? 50.0 : 7.142}]
set ring_period [expr {$mode eq "shift" ? 50.0 : 40.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
switch $mode {
  func {
    # Functional operation holds every test control low
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation holds every test control low
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation holds every test control low
    set_case_analysis 0 [get_ports mbist_run]
  }
  shift {
    # Scan shift: test mode selects the reset pins past the reset registers
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: every scan flop takes SCD
    set_case_analysis 1 [get_ports scan_en]
    # Memory BIST is off during scan
    set_case_analysis 0 [get_ports mbist_run]
  }
  bist {
    # Memory BIST runs in functional clocking with scan off
    set_case_analysis 0 [get_ports test_mode]
    # Memory BIST runs in functional clocking with scan off
    set_case_analysis 0 [get_ports scan_en]
    # Memory BIST is held on for the whole test
    set_case_analysis 1 [get_ports mbist_run]
  }
  flow {
    # The flow holds test mode low. The reset bypass that it selects is timed
    # at the shift period in sign-off, and left free here it bounded the reset
    # pin to every partition at one core period (R22).
    set_case_analysis 0 [get_ports test_mode]
  }
  default {
    error "unknown mode $mode"
  }
}

# Boundary
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample port, from the decimator beside the west edge
set_input_delay {*}$core -max 3.2 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$core -max 3.2 [get_ports sample_ready]
set_output_delay {*}$core -min 0.0 [get_ports sample_ready]

# Despread port, from the correlator bank at the east edge
set_input_delay {*}$core -max 3.6 [get_ports {dsnap_valid dsnap_data[*] dsnap_last dsnap_epoch}]
set_input_delay {*}$core -min 0.0 [get_ports {dsnap_valid dsnap_data[*] dsnap_last dsnap_epoch}]
set_output_delay {*}$core -max 3.6 [get_ports dsnap_ready]
set_output_delay {*}$core -min 0.0 [get_ports dsnap_ready]

# Beamformed streams, to the correlators across the die
set_output_delay {*}$core -max 3.9 [get_ports {bf_valid[*] bf_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bf_valid[*] bf_data[*]}]

# Register ring
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan ports of the ring domain. Layout stitches the ring registers into
# chains of their own, and the scan ports at their ends are timed against
# ring_clk, the clock of the registers that they feed or leave. Timed against
# clk, the path from scan_in to a ring register was a crossing bounded to one
# core period from the core clock's mean arrival, and failed by 0.605 ns in
# func (R35). Before the chains are stitched both lists are empty.
set ring_registers {}
foreach inst [all_registers -cells -clock ring_clk] {
  dict set ring_registers [get_full_name $inst] 1
}
proc ports_at_registers {ports registers direction} {
  set found {}
  foreach port $ports {
    if {$direction eq "in"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $cells {
      if {[dict exists $registers [get_full_name $cell]]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}
set ring_scan_inputs [ports_at_registers [get_ports {scan_in[*]}] $ring_registers in]
set ring_scan_outputs [ports_at_registers [get_ports {scan_out[*]}] $ring_registers out]

# Test pins. The tester and the chip's test logic take 40% of the period on
# each side, which leaves the scan ports of the partitions their own budget.
set test_inputs {}
foreach port [get_ports {scan_en test_mode mbist_run scan_in[*]}] {
  if {$port ni $ring_scan_inputs} {
    lappend test_inputs $port
  }
}
set test_outputs {}
foreach port [get_ports {mbist_done mbist_fail scan_out[*]}] {
  if {$port ni $ring_scan_outputs} {
    lappend test_outputs $port
  }
}
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs
if {[llength $ring_scan_inputs]} {
  set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_scan_inputs
  set_input_delay {*}$ring -min 0.0 $ring_scan_inputs
}
if {[llength $ring_scan_outputs]} {
  set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_scan_outputs
  set_output_delay {*}$ring -min 0.0 $ring_scan_outputs
}

# The flow's own mode gives the scan controls and chain ends the 30 ns that
# they have in scan shift (60% of 50 ns), since no other mode times them. At
# 40% of the core period, repair buffered the scan enable tree for about 1,500
# endpoints that no sign-off mode checks (R22).
if {$mode eq "flow"} {
  set shift_budget [expr {0.6 * 50.0}]
  set scan_inputs {}
  foreach port [get_ports {scan_en test_mode scan_in[*]}] {
    if {$port ni $ring_scan_inputs} {
      lappend scan_inputs $port
    }
  }
  set scan_outputs {}
  foreach port [get_ports {scan_out[*]}] {
    if {$port ni $ring_scan_outputs} {
      lappend scan_outputs $port
    }
  }
  set_input_delay {*}$core -max [expr {$clk_period - $shift_budget}] $scan_inputs
  set_output_delay {*}$core -max [expr {$clk_period - $shift_budget}] $scan_outputs
  if {[llength $ring_scan_inputs]} {
    set_input_delay {*}$ring -max [expr {$ring_period - $shift_budget}] $ring_scan_inputs
  }
  if {[llength $ring_scan_outputs]} {
    set_output_delay {*}$ring -max [expr {$ring_period - $shift_budget}] $ring_scan_outputs
  }
}

# Resets enter reset pins and the first stages of synchronizers
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
# The core reset is asynchronous: bound its wires to one core period and drop hold
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# The core reset is asynchronous: bound its wires to one core period and drop hold
set_false_path -hold -from [get_ports rst_n]
# The ring reset is asynchronous and also reaches a synchronizer in the core
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $clk_period
# The ring reset is asynchronous and also reaches a synchronizer in the core
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings. Every path between the two clocks is a Gray pointer
# into a two-stage synchronizer, FIFO data read after its pointer has crossed,
# or a reset into the other domain's synchronizer. Each is bounded to one core
# period without clock latency, so the pointer bits arrive within one cycle of
# each other, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# Ring to core crossings: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring crossings, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# Core to ring crossings: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# stap_part constraints for the modes func, shift and bist. Without a mode the
# flow times func with the test controls free, so that shift paths are repaired too.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Core clock
set period [expr {$mode eq "shift" ? 50.0 : 7.142}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
    # Scan shift: test mode selects the reset pin past the reset registers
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
  flow {}
  default {
    error "unknown mode $mode"
  }
}

# Boundary. The top drives every input from a register beside the spine and clk
# from its tree. clk gets no driving cell while the timing views are written,
# because write_timing_model would add that cell to every arc.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $inputs
if {![info exists ::writing_timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}
set_load 0.020 $outputs

# Port budgets. Every port is registered on both sides of the boundary, so each
# side gets half of the period left after the channel wire.
source /opt/signoff/sdc.tcl
set channel_ns 0.7
set inside_ns [expr {($period - $channel_ns) / 2}]
set outside_ns [expr {$period - $inside_ns}]
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -max $outside_ns $inputs
set_input_delay {*}$reference -min 0.0 $inputs
set_output_delay {*}$reference -max $outside_ns $outputs
set_output_delay {*}$reference -min 0.0 $outputs

# Flat timing of stap_top with the four partitions' netlists and parasitics, in
# one mode at one corner (sta)

set ::env(LEVEL) stap_top
source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set result_file $::env(RESULT_FILE)
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc require {file} {
  if {$file eq "" || ![file readable $file]} {
    error "cannot read '$file'"
  }
  return $file
}

# Netlists
foreach file [liberty_files $corner] {
  read_liberty [require $file]
}
read_verilog [require $::env(PART_NETLIST)]
read_verilog [require $::env(TOP_NETLIST)]
link_design -no_black_boxes stap_top

foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "stap_part"} {
    fail "$instance is not an instance of stap_part"
  }
}

# Constraints. With both trees built the port budgets count from the mean
# arrival at the registers. A top timed on placement estimates has no tree, so
# its clocks stay ideal, as in the flow's own reports at placement.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set clock_tree_built [expr {!$estimate}]
sta::redirect_string_begin
read_sdc [require $flow_dir/sdc/stap_top.sdc]
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
    fail "sdc: $line"
  }
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Parasitics, read after the constraints so that the port loads are timed
# with them
sta::redirect_string_begin
read_spef [require $::env(TOP_SPEF)]
foreach instance $partitions {
  read_spef -path $instance [require $::env(PART_SPEF)]
}
set messages [sta::redirect_string_end]
set mismatches [lsearch -all -inline -regexp [split $messages \n] {Warning|Error}]
foreach line [lrange $mismatches 0 4] {
  fail "spef: $line"
}
if {[llength $mismatches] > 5} {
  fail "spef: [expr {[llength $mismatches] - 5}] more warnings"
}

# The port budgets count from a reference pin that the SDC picks when it is
# read (at_mean_arrival). Read once, before the parasitics, it took
# u_part2/u_tap_line.newest[0]_reg/CLK on R46, at 4.591 ns slow against the
# top port registers' mean of 3.949 ns that sign-off counts from, and every
# port budget moved by the difference. So the SDC is read again on the
# parasitics, and the parasitics again after it, since a load that the SDC
# sets after them is timed wrongly until they are read again.
if {!$estimate} {
  sta::redirect_string_begin
  read_sdc $flow_dir/sdc/stap_top.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
  set again [sta::redirect_string_end]
  foreach line [split $again \n] {
    if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
      fail "sdc and spef read again: $line"
    }
  }
}

# Every driver with a load annotated. Outputs left open (dummy clock loads,
# spare cells) have no net to annotate and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend unannotated $name
      break
    }
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
}

# Every endpoint constrained
sta::redirect_string_begin
check_setup -verbose
set unconstrained [string trim [sta::redirect_string_end]]
if {$unconstrained ne ""} {
  fail "check_setup: [lindex [split $unconstrained \n] 0]"
}

# Slack
set results [dict create]
foreach side {max min} name {setup hold} {
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e20} {
    fail "$name: no constrained path"
    set worst NaN
  } elseif {$worst < 0} {
    fail [format "%s slack %.3f ns" $name $worst]
  }
  dict set results ${name}_wns $worst
  dict set results ${name}_tns [sta::total_negative_slack -$side]
}

set report_file [file rootname $result_file].rpt
set channel [open $report_file w]
puts $channel "$mode $corner\n\n$messages\n$annotation\n$unconstrained\n"
close $channel
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -digits 3 -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -digits 3 -fields {slew cap fanout} >> $report_file

set channel [open $result_file w]
dict for {key value} $results {
  puts $channel "$key $value"
}
puts $channel "unannotated [llength $unannotated]"
foreach failure $failures {
  puts $channel "failure $failure"
}
close $channel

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

# Constraints. With both trees built the port budgets count from a register
# pin near the mean clock arrival at the port registers, which the SDC picks
# when it is read (at_mean_arrival). On the flat netlist that measure takes
# in the partitions' registers on the test ports' paths, whose clocks arrive
# after the partition's own tree: on R46 at the slow corner it took
# u_part1/cfg_out_shift_q[1]_reg/CLK at 4.350 ns, where sign-off, which sees
# each partition through its Liberty view, counted from
# u_solver.work_q[27]_reg/CLK at 3.949 ns, and every port budget of the flat
# view moved by 0.40 ns (setup -0.129 ns at dsnap_valid, hold -0.015 ns at
# bf_data[139]). So the flat view counts the budgets from the pins that the
# sign-off run took in the same mode and corner (flat_timing.py reads them
# from the SDC that the run wrote), and the two views time the same
# constraints: any difference between them is in the partitions' views. The
# SDC is read once, in a copy in which each at_mean_arrival call names its
# clock's sign-off pin, before the parasitics, since a load that the SDC sets
# after them is timed wrongly until they are read again.
#
# A top timed on placement estimates has no tree, so its clocks stay ideal,
# as in the flow's own reports at placement, and the SDC is read as it is.
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set clock_tree_built [expr {!$estimate}]
set sdc_file [require $flow_dir/sdc/stap_top.sdc]
if {!$estimate} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set references [dict create {*}$::env(REFERENCE_PINS)]
  foreach clock {clk ring_clk} {
    if {![dict exists $references $clock]} {
      error "no sign-off reference pin for $clock"
    }
    set pin [dict get $references $clock]
    if {[llength [get_pins -quiet $pin]] != 1} {
      error "sign-off reference pin $pin for $clock is not one pin of the flat netlist"
    }
    set call "\[at_mean_arrival $clock\]"
    set count [regsub -all -- [string map {[ \\[ ] \\]} $call] $text \
      "\[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]" text]
    if {$count != 1} {
      error "$call is in the SDC $count times, not once"
    }
  }
  set sdc_file $::env(BUILD_DIR)/${mode}_${corner}.sdc
  set channel [open $sdc_file w]
  puts $channel "# Written by scripts/flat_timing.tcl from flow/sdc/stap_top.sdc: the port\n# budgets count from the sign-off run's reference pins.\n"
  puts -nonewline $channel $text
  close $channel
}
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {Warning|Error|WARNING|ERROR} $line]} {
    fail "sdc: $line"
  }
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# Parasitics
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
if {!$estimate} {
  dict for {clock pin} $references {
    puts [format "%s reference pin %s: late arrival %.3f ns, derated" $clock $pin \
      [get_property [get_pins $pin] arrival_max_rise]]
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

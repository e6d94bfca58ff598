# Worst setup and hold slack at every port of a level, flat or by its Liberty view (openroad)

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set side $::env(CHECK_SIDE)
set sdc_file $::env(CHECK_SDC)
set result_file $::env(RESULT_FILE)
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

# Messages of a read, kept as failures when they warn
proc quiet_read {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "$what: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $messages \n] {Warning|Error|WARNING|ERROR}]
  foreach line [lrange $warnings 0 4] {
    fail "$what: $line"
  }
  if {[llength $warnings] > 5} {
    fail "$what: [expr {[llength $warnings] - 5}] more warnings"
  }
}

set_thread_count 2
if {$side eq "flat"} {
  # Routed level, read as flow/handoff.tcl reads it. The top's partitions are
  # timed by the routed partition's hand-off views.
  set part_timing_dir $part_dir
  if {$level eq "stap_top"} {
    require $part_dir/stap_part.lef
    require $part_dir/stap_part_$corner.lib
  }
  read_physical_views
  read_timing_views $corner
  read_db [require $build_dir/final.odb]
  quiet_read sdc {read_sdc [require $sdc_file]}
  quiet_read spef {read_spef [require $::env(CHECK_SPEF)]}
} elseif {$side eq "model"} {
  # Wrapper around the Liberty cell. The kit's cells are read for the SDC's
  # driving cells and the LEFs because link_design builds a database.
  read_lef [require $tech_lef]
  read_lef [require $::env(CHECK_LEF)]
  foreach file [liberty_files $corner] {
    read_liberty [require $file]
  }
  read_liberty [require $::env(CHECK_LIBERTY)]
  read_verilog [require $::env(CHECK_WRAPPER)]
  link_design $::env(CHECK_TOP)
  set model [get_cells -quiet u_model]
  if {$model eq "" || [get_property $model ref_name] ne $level} {
    fail "u_model is not an instance of the Liberty cell $level"
  }
  quiet_read sdc {read_sdc [require $sdc_file]}
} else {
  error "unknown side $side"
}

# Derates are dropped from both sessions and uncertainty kept in both, because write_timing_model writes nominal arcs without uncertainty and a derate would scale the view's output arcs but never its checks.
unset_timing_derate

# Worst slack of the paths from an input or to an output. A port held by case
# analysis has no path, and "none" stands for that. Slack properties of
# such a port are meaningless (-3.921 ns at scan_en of stap_part), so the
# paths themselves are searched.
proc worst_slack {port direction delay} {
  set key [expr {$direction eq "output" ? "-to" : "-from"}]
  set worst ""
  foreach path_end [find_timing_paths $key $port -path_delay $delay -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# Clock ports are listed without slack. Their tree is in every other port's
# slack, and the slack at a clock port is that of the whole domain.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set channel [open $result_file.part w]
puts $channel "side $side"
puts $channel "level $level"
puts $channel "corner $corner"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction in {power ground}} {
    puts $channel "port $name $direction supply - -"
    continue
  }
  if {$name in $clock_ports} {
    puts $channel "port $name $direction clock - -"
  } else {
    puts $channel "port $name $direction data [worst_slack $port $direction max] [worst_slack $port $direction min]"
  }
  incr count
}
if {!$count} {
  fail "no signal port"
}
foreach failure $failures {
  puts $channel "failure $failure"
}
puts $channel "end $count"
close $channel
file rename -force $result_file.part $result_file

# Synthesis of one level, flat, at the slow corner

yosys -import
source [file join [file dirname [info script]] common.tcl]

set rtl_files $::env(RTL_FILES)
set slow_files [liberty_files slow]

# Libraries
foreach file $slow_files {
  read_liberty -lib $file
}

# Sources: the packages and the level's own module. Every other module is
# looked up by file name in a library folder, so that a file which this level
# does not use cannot stop its synthesis.
set packages [lsearch -all -inline -glob $rtl_files *_pkg.sv]
set library $build_dir/rtl_library
file delete -force $library
file mkdir $library
foreach file $rtl_files {
  if {[string match *_pkg.sv $file]} continue
  set name [file tail $file]
  if {$level eq "stap_top" && $name eq "stap_part.sv"} continue
  file link -symbolic $library/$name [file normalize $file]
}
set search [list -y $library --libext .sv]

# The top sees stap_part only through its ports, since the partition is hardened
# on its own and instantiated four times. It is read first and emptied, and it
# is left out of the library so that the top's read finds this black box.
if {$level eq "stap_top"} {
  set part_file [lsearch -inline -glob $rtl_files */stap_part.sv]
  read_slang --top stap_part {*}$packages $part_file -y [file dirname $part_file] --libext .sv {*}$search
  blackbox stap_part
}

read_slang --top $level {*}$packages $library/$level.sv {*}$search
hierarchy -check -top $level

# Generic synthesis. Booth multipliers with a compressor tree and Kogge-Stone
# carry lookahead keep the multipliers and wide accumulators off ripple
# chains: the plain array multiplier of the updater took 7.2 ns after placement.
synth -top $level -flatten -booth -run :coarse

# Registers that always hold the same value are not merged. A merged twin
# leaves its RTL register without a partner in the netlist, and sign-off's
# comparison with the RTL then reports every register that reads it (the
# memory BIST engines' enables, R12).
setattr -set keep 1 {t:$*dff*}
synth -top $level -flatten -booth -run coarse:fine
setattr -set keep 1 t:sg13g2_slgcp_1
synth -top $level -run fine:check -extra-map +/choices/kogge-stone.v
opt -purge

# Registers and latches
techmap -map $platform_dir/cells_latch.v
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [dict get $cell_liberty slow] {*}$dont_use_args
opt

# Logic mapping. The delay-driven map with sizing met timing where the default
# script did not, and leaving the buffering to repair_design keeps ABC from
# adding one buffer for every gate.
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set liberty_args {}
foreach file $slow_files {
  lappend liberty_args -liberty $file
}

# Both levels are balanced before they are mapped (SOP balancing, then
# delay-driven rewriting). The mapper takes its required time from the slowest
# path of the whole netlist and recovers area on every shorter one, and
# without the balancing the carries of the updater's multipliers and of the
# lanes' accumulators came out as chains of 20 to 40 NAND stages (R24), and
# the top's solver kept a counter loop (row, term, col) that no later stage
# closed (R43: -0.318 ns at sign-off). With the balancing the top's loop
# endpoints gained 0.28 to 0.41 ns at placement and the loop met at sign-off
# (R44). The balancing costs about 6% of the partition's cell area and 2% of
# the top's cells (30,302 against 29,741 in R44).
set abc_script "+strash;&get,-n;&st;&if,-g,-K,6;&synch2;&if,-g,-K,6;&synch2;&put;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints \
  -D [expr {round($clock_period * 1000)}]

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys rename -wire -suffix _reg t:sg13g2_dfrbp* t:sg13g2_sdf* t:sg13g2_dl*
opt_clean -purge

# Reports
tee -q -o $build_dir/synth_check.txt check -assert -mapped
tee -q -o $build_dir/synth_stat.txt stat {*}$liberty_args

set logic [tee -q -s result.string select -count t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set flops [tee -q -s result.string select -count t:sg13g2_dfrbp* t:sg13g2_sdf*]
set channel [open $build_dir/synth_cells.txt w]
puts $channel "logic_cells [lindex $logic 0]"
puts $channel "registers [lindex $flops 0]"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

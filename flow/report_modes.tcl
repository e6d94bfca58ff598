# Setup slack of a placed database in one sign-off mode (SIGNOFF_MODE), at the
# slow corner on placement parasitics; the flow itself repairs in its own mode

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
load_design $build_dir/$stage.odb
estimate_parasitics -placement
set channel [open $build_dir/${stage}_modes.txt a]
puts $channel [format "%-6s setup WNS %8.3f ns  TNS %9.3f ns" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $channel

# Views of the placed partition for the top, one corner a session

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/abstract_obs.tcl

set corner $::env(CORNER)
set_thread_count $max_threads
read_timing_views $corner
read_db $build_dir/3_place.odb
set writing_timing_views 1
read_constraints
estimate_parasitics -placement

write_timing_model -library_name stap_part_$corner -cell_name stap_part $build_dir/stap_part_$corner.lib

# The abstract blocks every layer that the partition uses, so the top routes
# around it and joins its supply pins on TopMetal1 from TopMetal2 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/stap_part.lef
  block_whole_outline $build_dir/stap_part.lef
}

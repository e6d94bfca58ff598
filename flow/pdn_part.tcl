# Partition power grid: Metal1 rails, TopMetal1 straps, Metal5 over the SRAMs

source [file join [file dirname [info script]] common.tcl]

set_thread_count $max_threads
read_timing_views
read_db $build_dir/1_floorplan.odb

# Supplies. The SRAM array and periphery both run from the core supply.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The rails join the upright TopMetal1 straps by via stacks,
# and those straps are the partition's supply pins for the top. Metal1 and Metal5
# both run horizontally, so Metal5 straps over the cells would join nothing and
# would only take signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 21.08 -pitch 50.16 -offset 12.54
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. The macros bring VDD!, VDDARRAY! and VSS! up on Metal4, upright,
# so Metal5 straps cross them and the TopMetal1 straps pass over.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -spacing 2.84 -pitch 10.08 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_stage 2_pdn

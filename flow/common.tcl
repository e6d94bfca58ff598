# Kit views, libraries and settings shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
# The top is floorplanned and placed with the routed partition's hand-off
# abstract, the one it is signed off with. Its placement is timed with the
# placed partition's views, written with ideal clocks as the top's own
# registers are then: the routed views carry the partition's insertion delay
# in every clock-to-output (2.76 ns against 0.57 ns on average at the slow
# corner), so with ideal clocks at the top every partition output looked
# 2.2 ns late, and R29's first placement crowded the spine's centre (global
# route overflow 1,740 against 4). The tree stage and the later ones read
# the routed views with the tree built.
set part_dir [file dirname $build_dir]/handoff/stap_part
set part_timing_dir [file dirname $build_dir]/stap_part

# Kit views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set srams {
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set cell_liberty [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

proc liberty_files {corner} {
  global cell_liberty sram_corner sram_dir srams
  set files [list [dict get $cell_liberty $corner]]
  foreach sram $srams {
    lappend files $sram_dir/lib/${sram}_[dict get $sram_corner $corner].lib
  }
  return $files
}

# Cells kept out of synthesis and repair. The clock gate cells stay where the RTL
# instantiates them. Delay cells are for hold repair only.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_antennanp sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# Level settings
set clock_period 7.142
set signal_layers [dict create stap_part {Metal2 Metal5} stap_top {Metal2 TopMetal1}]
set max_threads 8
set macro_halo [dict create stap_part 6.0 stap_top 4.0]

# OpenROAD session set-up
proc read_physical_views {} {
  global tech_lef cell_lef srams sram_dir level part_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  if {$level eq "stap_top"} {
    read_lef $part_dir/stap_part.lef
  }
}

proc read_timing_views {{corner slow}} {
  global level part_timing_dir
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  if {$level eq "stap_top"} {
    read_liberty $part_timing_dir/stap_part_$corner.lib
  }
}

proc read_constraints {} {
  global flow_dir level
  read_sdc $flow_dir/sdc/$level.sdc
  source $::platform_dir/setRC.tcl
}

proc load_design {odb} {
  set_thread_count $::max_threads
  read_timing_views
  read_db $odb
  read_constraints
}

proc signal_layer_range {} {
  global signal_layers level
  return [join [dict get $signal_layers $level] -]
}

# Routing resources as the router will see them. Metal2 is crowded by pin
# access, so it is derated most.
proc set_routing_resources {} {
  global signal_layers level
  set_routing_layers -signal [signal_layer_range]
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4-[lindex [dict get $signal_layers $level] 1] 0.15
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}

# Utilization as the plan defines it: standard cells without decap and fill over
# the core less the macros
proc plan_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create cell_area_um2 $cell_area macro_area_um2 $macro_area core_area_um2 $core_area \
    utilization_pct [expr {100 * $cell_area / ($core_area - $macro_area)}]]
}

# Floorplan helpers
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc ports_with_prefix {args} {
  set names {}
  foreach prefix $args {
    foreach port [get_ports -quiet $prefix*] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "no port starts with $args"
  }
  return $names
}

# Layout settings

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Files
set design zurna_hag
set build_dir [setting BUILD_DIR build]
set kit_dir [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set netlist [setting NETLIST $build_dir/synth/$design.v]
set sdc_file [setting SDC_FILE constraints/flow.sdc]
set unit_area_file [setting UNIT_AREAS $build_dir/floorplan/unit_areas.tcl]
set_thread_count [setting THREADS 4]

# Library
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set lib_dir [setting LIB_DIR build/lib]
set cell_lef [setting CELL_LEF $lib_dir/approved.lef]
set cell_lib [setting CELL_LIB $lib_dir/approved_slow.lib]
# Stop without the approved library, so that no removed cell can slip in.
foreach view [list $cell_lef $cell_lib] {
  if {![file exists $view]} {
    error "approved library view $view is missing: build the lib stage first"
  }
}
set table_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set fifo_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lefs {}
set macro_libs {}
foreach macro [list $table_macro $fifo_macro] {
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$macro.lef
  lappend macro_libs $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Corners
# The slow corner times setup and the fast one hold. Each corner gets the approved library and the
# macros' views at its own voltage and temperature.
set corner_views {
  slow {approved_slow.lib slow_1p08V_125C}
  fast {approved_fast.lib fast_1p32V_m55C}
}

proc read_library {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty $::cell_lib
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# Extraction
# The kit's rules are nominal. Sign-off scales the capacitance by the spread of its other rule sets.
set extraction_rules [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set capacitance_scale {slow 1.12 fast 0.88}

# Read both corners
proc read_corners {{corners {slow fast}}} {
  define_corners {*}$corners
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cell_view macro_view
    read_liberty -corner $corner $::lib_dir/$cell_view
    foreach macro [list $::table_macro $::fifo_macro] {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
    }
  }
}

# Run a tool hook
# A stage sources the file of its step from FLOW_HOOKS where one exists, for commands that only
# one router has.
proc run_hook {step} {
  set hook_dir [setting FLOW_HOOKS ""]
  if {$hook_dir ne "" && [file exists $hook_dir/$step.tcl]} {
    puts "hook: $step"
    uplevel #0 [list source $hook_dir/$step.tcl]
  }
}

# Floorplan
set site CoreSite
set utilization 0.62
set aspect_ratio 1.5
# The outline of release 1.1 is frozen with its RTL: later netlists are placed in the same core.
set core_size {2071.20 3107.16}
set core_margin 30.24
set macro_halo 20.0
set fifo_channel_min 80.0
set signal_layers Metal1-TopMetal1

# Scan
set flop_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set scan_master sg13g2_sdfrbpq_1
set core_chains 31
set register_chains 1
set chain_balance 0.10
set sync_first_stage *first_stage*
set tree_fanout 8

# Placement
set place_density 0.70

# Port buffers
set port_buffer_cell sg13g2_buf_2

# Clock tree
# Every register on a port path must lie within 300 ps of the mean arrival, so the tree's own
# skew is held well inside that.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_max_skew 0.20
set insertion_limit 3.0

# Macro clock feed
# The SRAM clock pins lead the flops that capture their read data by 0.35 to 0.55 ns at the slow
# corner, so that they still lead by over 0.1 ns at the fast one, where every delay of the tree shrinks
# to about 0.42, and the hold of the SRAM inputs gains the same.
set macro_clock_lead 0.45
set macro_clock_buffer sg13g2_buf_4
set macro_feed_delay 0.12
set macro_feed_per_um 0.0002
set macro_feed_tries 6
# Placement estimates put a feed up to 0.12 ns off its lead, so global route moves any feed that
# the routes take outside this window. Global route reads the late arrivals of both corners, which
# put a lead up to 0.03 ns above the midpoint of early and late that the clock check reads, so the
# window is kept 0.05 ns inside the 0.35 to 0.55 ns one.
set macro_lead_window {0.40 0.50}
set macro_feed_reach 400.0

# Timing repair
# Estimates and the router's extraction use the kit's nominal rules, and sign-off adds 12% of
# wire capacitance at the slow corner, which cost the long register-file and merge paths 0.3 to
# 0.4 ns, so setup keeps a margin.
# The SRAM inputs need a hold margin of 0.1 ns to pass at sign-off.
set setup_margin 0.40
set routed_setup_margin 0.45
set hold_margin 0.10
set routed_hold_margin 0.08

# Global route
# Metal1 is left to the cells. Crowding Metal2 slows detailed routing most, so the lower layers
# keep more of their capacity in reserve than the upper ones.
set route_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill
# Decap cells break the kit's M1.b rule, so only plain fill is placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Zurna-HAG global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] diodes.tcl]
file mkdir $build_dir/grt

# Read the repaired tree at both corners
read_corners
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
run_hook estimates

# Diodes at the SRAM edges, before the first routes
place_macro_diodes $antenna_cell

# Route with the lower layers held back
set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: routed"
report_wns
report_tns
report_worst_slack -min

# Repair on the global routes
run_hook repair
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Route again from scratch
# A full route of the repaired placement takes seconds and clears more overflow than the
# incremental update of the repaired nets.
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/grt/congestion.rpt

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/grt/antenna.rpt

# Count the overflow
set report [open $build_dir/grt/congestion.rpt]
set overflow [regexp -all {violation type} [read $report]]
close $report
puts "grt: $overflow gcell edges over their adjusted capacity"

# Report the routes and slack
estimate_parasitics -global_routing
puts "grt: repaired"
report_clock_tree
report_wns
report_tns
report_worst_slack -min
report_design_area

# Save the stage
write_guides $build_dir/grt/$design.guide
write_db $build_dir/grt/$design.odb
write_def $build_dir/grt/$design.def

# Zurna-HAG floorplan

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]

# Read the library, netlist and constraints
read_library
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# Measure cell and macro area
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_area [expr {[[$db findMaster $scan_master] getArea] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[lsearch -exact $flop_masters [$master getName]] >= 0} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d instances, %d flops counted as %s" [llength [$block getInsts]] $flop_count $scan_master]
puts [format "floorplan: cell area %.0f um2 with scan, macro area %.0f um2" $cell_area $macro_area]

# Size the core at the target utilization, portrait, and take the frozen size where there is one
set cell_site [[$db findMaster $scan_master] getSite]
set site_width [expr {[$cell_site getWidth] / double($dbu)}]
set row_height [expr {[$cell_site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect_ratio / $row_height) * $row_height}]
puts [format "floorplan: core at %.0f%% utilization %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Keep signals below TopMetal2
set_routing_layers -signal $signal_layers

# Place macros and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Swap flops before the grid is built
source $flow_dir/scan.tcl
scan_swap_flops

# Build the power grid
source $flow_dir/pdn.tcl

# Save the stage
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
report_design_area

# Zurna-HAG final layout

source [file join [file dirname [info script]] settings.tcl]
file mkdir $build_dir/final

# Read the routed design after its electrical ECO
read_corners
read_db $build_dir/eco/$design.odb
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count the fill and the cells that are no fill
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fill_count
  }
}
puts "final: [llength [$block getInsts]] instances, $fill_count of them fill"
report_design_area

# Check the wiring after fill
drt::check_drc -output_file $build_dir/final/drc.rpt
set report [open $build_dir/final/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "final: $markers routing rule violations"
check_antennas -report_file $build_dir/final/antenna.rpt

# Save the final views
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v
write_verilog -include_pwr_gnd $build_dir/final/${design}_power.v

# Zurna-HAG placement

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/scan.tcl
file mkdir $build_dir/place

# Read the floorplan
read_library
read_db $build_dir/floorplan/$design.odb
read_sdc $sdc_file
set block [ord::get_db_block]

# Estimate wires from the kit's layer values
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5

# Place once to find where the flops sit
global_placement -density $place_density -skip_io

# Stitch the chains by location and buffer the test controls
scan_stitch_chains
foreach port {scan_en test_mode} {
  buffer_tree [[$block findBTerm $port] getNet] $port $tree_fanout
}

# Buffer each reset net that reaches many flops by location too, since repair
# otherwise strings it into one long chain of buffers
set reset_nets {}
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > $tree_fanout} {
    lappend reset_nets $net
  }
}
set index 0
foreach net $reset_nets {
  buffer_tree $net reset_$index $tree_fanout
  incr index
}

# Place again with timing, then repair and legalize
global_placement -timing_driven -incremental -density $place_density -skip_io
estimate_parasitics -placement
repair_design

# Add the spare sets, then legalize
source $flow_dir/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
report_spare_reach

# Join the supply pins of the new buffers
global_connect

# Report the implementation constraints' slack
estimate_parasitics -placement
report_wns
report_tns
report_design_area

# Save the stage
write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def

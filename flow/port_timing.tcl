# Flat timing of the ports

source [file join [file dirname [info script]] settings.tcl]
set corner [setting CORNER slow]
set mode [setting MODE func]
set handoff_dir [setting HANDOFF_DIR $build_dir/handoff]
set view_sdc_dir [setting VIEW_SDC_DIR $handoff_dir/constraints]
set report [setting PORT_REPORT $handoff_dir/compare/ports_$corner.rpt]

# Read the final layout as the timing model saw it
read_corners [list $corner]
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_spef $handoff_dir/${design}_$corner.spef
read_sdc $view_sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Time the ports without clock reconvergence pessimism removal
# The port budgets refer to a register inside the block, so with the removal a port's worst path is
# the one with the least credit, not the earliest or latest arrival that the model holds.
set ::sta_crpr_enabled 0

# Report the worst late and early path of each port edge
# The checks come with the capture clock path and the output paths with the load, so that the
# comparison can take the arcs apart without the port budgets.
file mkdir [file dirname $report]
file delete $report
set inputs 0
set outputs 0
foreach port [get_ports *] {
  if {[get_name $port] in {clk reg_clk}} {
    continue
  }
  switch [get_property $port direction] {
    input {
      set side from
      incr inputs
    }
    output {
      set side to
      incr outputs
    }
    default {
      continue
    }
  }
  foreach edge {rise fall} {
    report_checks -${edge}_$side $port -path_delay min_max -group_path_count 1 -format full_clock_expanded \
      -fields capacitance -digits 5 -no_line_splits >> $report
  }
}
puts "port timing: $inputs inputs and $outputs outputs at the $corner corner in $report"

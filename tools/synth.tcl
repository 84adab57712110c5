# Synthesis of zurna_hag

lassign $argv design_file library_dir out_dir threads unit
file mkdir $out_dir
set_thread_count $threads

# Read just enough JSON for design.json: objects, arrays, strings and bare words.
proc json_value {text position_name} {
  upvar $position_name position
  set position [json_skip $text $position]
  set first [string index $text $position]
  if {$first eq "\{"} {
    set result [dict create]
    incr position
    while 1 {
      set position [json_skip $text $position]
      if {[string index $text $position] eq "\}"} { incr position; return $result }
      set key [json_value $text position]
      set position [json_skip $text $position]
      incr position
      dict set result $key [json_value $text position]
    }
  } elseif {$first eq "\["} {
    set result {}
    incr position
    while 1 {
      set position [json_skip $text $position]
      if {[string index $text $position] eq "\]"} { incr position; return $result }
      lappend result [json_value $text position]
    }
  } elseif {$first eq "\""} {
    regexp {\A"((?:[^"\\]|\\.)*)"} [string range $text $position end] whole body
    incr position [string length $whole]
    return [subst -nocommands -novariables $body]
  }
  regexp {\A[^\s,:\]\}]+} [string range $text $position end] word
  incr position [string length $word]
  return $word
}

# Skip blanks and commas.
proc json_skip {text position} {
  while {[string index $text $position] in {" " "\t" "\n" "\r" ","}} {
    incr position
  }
  return $position
}

# read the design description
set handle [open $design_file]
set position 0
set design [json_value [read $handle] position]
close $handle
set top [dict get $design top]
set sources [dict get $design files]
set includes [expr {[dict exists $design inc] ? [dict get $design inc] : {}}]
puts "synth: $top from [llength $sources] files, first [lindex $sources 0]"

# libraries, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $library_dir/approved_slow.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Give the technology LEF, because without it the wire-load model of the Liberty doubles the area.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $library_dir/approved.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Leave scan flops to the scan step, which swaps every flop after the floorplan.
set_dont_use {sg13g2_sdf*}

# Keep every register under its own name and polarity, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the RTL
set include_options {}
foreach folder $includes {
  lappend include_options -include $folder
}
if {$unit eq ""} {
  read_rtl -top $top {*}$include_options {*}$sources
} else {
  puts "synth: unit $unit alone"
  read_rtl -top $unit {*}$include_options {*}$sources
}
link_design

# Keep the instantiated clock gates, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name == sg13g2_lgcp_1}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# constraints
if {$unit eq ""} {
  read_sdc -read_dir /opt/signoff constraints/flow.sdc
  synthesize -stages $out_dir/stages
} else {
  synthesize -period 7.8125
}

# netlist and reports
set name [expr {$unit eq "" ? $top : $unit}]
write_netlist $out_dir/$name.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt

# count cells by kind
set cells [get_cells -hierarchical *]
set count [llength $cells]
set buffers 0
set inverters 0
set ties 0
set flops 0
set gate_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
  set reference [get_property $cell ref_name]
  if {$reference in $macros} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[get_property $cell is_inverter]} { incr inverters }
  if {[string match sg13g2_tie* $reference]} { incr ties }
  if {[string match sg13g2_*df* $reference]} { incr flops }
  if {$reference eq "sg13g2_lgcp_1"} { incr gate_count }
  if {$reference in $macros} { incr macro_count }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $count"
puts $summary "cells_without_buffers_and_ties [expr {$count - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "inverters $inverters"
puts $summary "ties $ties"
puts $summary "flops $flops"
puts $summary "clock_gates $gate_count"
puts $summary "macros $macro_count"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
close $summary
puts "synth: $count cells, $buffers buffers, $ties ties, $flops flops, $macro_count macros"
puts "synth: [format %.1f $cell_area] um2 of cells, [format %.1f $macro_area] um2 of macros"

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

# Move the feed of each SRAM clock pin that the routes took outside its lead window
# The tree nets whose driver, with the feed's wire and buffer, should bring the pin closest to the
# target lead are tried on the routes in turn. A move changes the loads of two tree nets, and so the
# capture flops of neighbouring SRAMs, so each try is scored by the SRAM that lies farthest outside
# the window, and the best one stays. Only nets with room under the fanout limit, driven from near
# the buffer, qualify, which leaves out the other SRAMs' feeds. The pass repeats while it still
# improves the score.
proc reach {driver box} {
  set driver_box [[$driver getInst] getBBox]
  return [expr {(abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# List each feed buffer with its macro's clock pin and capture flops
set feeds {}
foreach buffer [[ord::get_db_block] getInsts] {
  if {![string match *_clock_feed [$buffer getName]]} {
    continue
  }
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set macro_pin $iterm
    }
  }
  set macro [$macro_pin getInst]
  set pins {}
  foreach flop [capture_flops $macro] {
    lappend pins [clock_pin_of $flop]
  }
  lappend feeds [list $buffer [get_pins "[$macro getName]/[[$macro_pin getMTerm] getName]"] $pins]
}

proc feed_lead {feed} {
  lassign $feed buffer pin captures
  set arrivals {}
  foreach capture $captures {
    lappend arrivals [clock_arrival $capture]
  }
  return [expr {[mean $arrivals] - [clock_arrival $pin]}]
}

# How far the worst SRAM lies outside the window, 0 when all are inside
proc feed_score {} {
  lassign $::macro_lead_window low high
  set worst 0.0
  foreach feed $::feeds {
    set lead [feed_lead $feed]
    set outside [expr {max($low - $lead, $lead - $high, 0.0)}]
    set worst [expr {max($worst, $outside)}]
  }
  return $worst
}

# Connect a feed buffer's input to a net, on the routes
proc connect_feed {buffer net} {
  global_route -start_incremental
  $buffer setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setDoNotTouch 1
  global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
set clock_root [[[ord::get_db_block] findBTerm clk] getNet]
set moved 0
set score [feed_score]
puts [format "grt: SRAM clock feeds %.3f ns outside the lead window at most" $score]
for {set pass 1} {$pass <= 3 && $score > 0} {incr pass} {
  set start_score $score
  foreach feed $feeds {
    lassign $feed buffer pin captures
    set lead [feed_lead $feed]
    lassign $macro_lead_window low high
    if {$lead >= $low && $lead <= $high} {
      continue
    }
    set macro [get_full_name [$pin instance]]

    # Rank the candidates by the lead that their driver's arrival predicts
    set source [[$buffer findITerm A] getNet]
    set old_driver [$source getFirstOutput]
    set old_pin [get_pins "[[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]"]
    set behind [expr {[clock_arrival $pin] - [get_property $old_pin arrival_max_rise]}]
    set capture [expr {$lead + [clock_arrival $pin]}]
    set buffer_box [$buffer getBBox]
    set old_reach [reach $old_driver $buffer_box]
    set ranked {}
    foreach candidate [tree_nets $clock_root] {
      lassign $candidate net driver loads
      if {$loads >= $tree_fanout || $net eq $source || [$net isDoNotTouch]
          || [reach $driver $buffer_box] > $macro_feed_reach} {
        continue
      }
      set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set guess [expr {[get_property $driver_pin arrival_max_rise] + $behind \
        + ([reach $driver $buffer_box] - $old_reach) * $macro_feed_per_um}]
      lappend ranked [list [expr {abs($capture - $guess - $macro_clock_lead)}] $net]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_feed_tries - 1}]]

    # Try them on the routes and keep the best score, this SRAM's distance from the target breaking ties
    set best [list $score [expr {abs($lead - $macro_clock_lead)}] $source]
    foreach candidate $ranked {
      set net [lindex $candidate 1]
      connect_feed $buffer $net
      set tried [feed_lead $feed]
      set tried_score [feed_score]
      puts [format "grt: %s on %s, lead %.3f ns, worst SRAM %.3f ns outside" $macro [$net getName] $tried $tried_score]
      set miss [expr {abs($tried - $macro_clock_lead)}]
      if {$tried_score < [lindex $best 0] - 0.001
          || ($tried_score < [lindex $best 0] + 0.001 && $miss < [lindex $best 1])} {
        set best [list $tried_score $miss $net]
      }
    }
    lassign $best score miss net
    connect_feed $buffer $net
    if {$net ne $source} {
      incr moved
    }
    puts [format "grt: %s lead %.3f ns, fed from %s, lead now %.3f ns" $macro $lead [$net getName] [feed_lead $feed]]
  }
  set score [feed_score]
  puts [format "grt: pass %d, SRAM clock feeds %.3f ns outside the lead window at most" $pass $score]
  if {$score >= $start_score} {
    break
  }
}
puts "grt: $moved SRAM clock feeds moved"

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

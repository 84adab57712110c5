# Zurna-HAG clock tree and timing repair

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/clocks.tcl
file mkdir $build_dir/cts

# Read the placement at both corners
read_corners
read_db $build_dir/place/$design.odb
read_sdc $sdc_file
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal5
run_hook estimates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports that meet logic
# Every port that switches must meet only a buffer at the boundary. The register port's enable
# muxes, its read data flops and the space point's output gates sat on their pins directly.
proc is_repeater_cell {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [$master getName]]
}
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  # Keep brackets out of the new names, and the cell's name apart from its net's, because
  # netlist and parasitics readers stumble on either.
  set name "[string map [list "\\" "" "\[" _ "\]" _] [$bterm getName]]_port"
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    # Keep the port on its own net, which carries the port's name, and move the logic off it.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_repeater_cell [[$iterm getInst] getMaster]]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend port_cells [buffer_port $bterm $port_buffer]
  }
}
detailed_placement
foreach cell $port_cells {
  set_dont_touch [get_cells [$cell getName]]
}
puts "cts: [llength $port_cells] ports buffered"

# Take the macro clock pins off the clock nets
# Left on, the tree builder puts the SRAMs on a tree of their own, over a nanosecond ahead of the
# flops and far from the lead that their read path needs. They are fed by hand below.
set macro_pins [macro_clock_pins]
dict for {name iterms} $macro_pins {
  foreach iterm $iterms {
    dict set macro_nets $name [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macros taken off the clock nets"

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $tree_fanout -max_skew $clock_max_skew

# Place a cell beside a macro pin, outside the halo
proc beside_pin {inst iterms master} {
  set box [$inst getBBox]
  set x 0
  set y 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    incr x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set away [expr {round(($::macro_halo + 2.0) * $::dbu)}]
  set sides [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $away - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $away}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $away - [$master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $away}] $y]]
  set nearest ""
  foreach {distance place} $sides {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set location $place
    }
  }
  return $location
}

# Feed a macro's clock pins from the tree
# The pins are driven by a buffer of their own at the macro edge. Its input goes on the tree net
# that brings the pins closest to the target lead over the capture flops, trying the likeliest
# nets near the macro one after another.
proc feed_macro {name iterms root} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set captures {}
  foreach flop [capture_flops $inst] {
    lappend captures [clock_arrival [clock_pin_of $flop]]
  }
  set target [expr {[mean $captures] - $::macro_clock_lead}]

  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set feed_name "[string map [list "\\" "" "\[" _ "\]" _ . _] $name]_clock_feed"
  set buffer [odb::dbInst_create $block $master $feed_name]
  set feed [odb::dbNet_create $block ${feed_name}_net]
  [$buffer findITerm X] connect $feed
  foreach iterm $iterms {
    $iterm connect $feed
  }
  $buffer setLocation {*}[beside_pin $inst $iterms $master]
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  set buffer_box [$buffer getBBox]

  # Rank the nets by their driver's arrival and distance
  # Nets on the capture flops' own branch come first, because a shared path keeps the lead when
  # routing moves the branches apart.
  set shared {}
  foreach flop [capture_flops $inst] {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL" && ![dict exists $shared [$net getName]]} {
      dict set shared [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set candidates {}
  set others {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net driver loads
    if {$loads >= $::tree_fanout} {
      continue
    }
    if {[dict exists $shared [$net getName]]} {
      lappend candidates $candidate
    } else {
      lappend others $candidate
    }
  }
  if {![llength $candidates]} {
    set candidates $others
  }
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver loads
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {(abs([$driver_box xMin] - [$buffer_box xMin]) \
      + abs([$driver_box yMin] - [$buffer_box yMin])) / double($::dbu)}]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set guess [expr {[get_property $driver_pin arrival_max_rise] + $::macro_feed_delay \
      + $distance * $::macro_feed_per_um}]
    lappend ranked [list [expr {abs($guess - $target)}] $net]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$::macro_feed_tries - 1}]]

  # Try the best few and keep the closest
  set pin [get_pins "$name/[[[lindex $iterms 0] getMTerm] getName]"]
  set best ""
  foreach candidate $ranked {
    set net [lindex $candidate 1]
    $input connect $net
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival $pin] - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net]
    }
    $input disconnect
  }
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  set lead [expr {[mean $captures] - [clock_arrival $pin]}]
  set source [[lindex $best 1] getName]
  set branch [expr {[dict exists $shared $source] ? " on their branch" : ""}]
  puts [format "cts: %s fed from %s%s, lead %.3f ns over %d capture flops" \
    $name $source $branch $lead [llength $captures]]
  return $buffer
}

set feed_cells {}
dict for {name iterms} $macro_pins {
  lappend feed_cells [feed_macro $name $iterms [dict get $macro_nets $name]]
}
detailed_placement
foreach cell $feed_cells {
  set_dont_touch [get_cells [$cell getName]]
  set_dont_touch [get_nets [[[$cell findITerm X] getNet] getName]]
}

# Time the ports from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
write_db $build_dir/cts/tree.odb
puts "cts: tree built"
report_clock_tree
report_wns
report_tns
report_worst_slack -min

# Repair slew, setup and hold
# Leave slew and capacitance margin, because sign-off's extraction loads nets more than the estimates.
run_hook repair
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree and slack
estimate_parasitics -placement
puts "cts: repaired"
report_clock_tree
report_wns
report_tns
report_worst_slack -min
report_design_area

# Save the stage
write_db $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def

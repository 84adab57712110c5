# Scan insertion

# Swap flops for scan flops
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan [$db findMaster $::scan_master]
  set inverter [$db findMaster sg13g2_inv_1]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::flop_masters [$master getName]] < 0} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q Q_N} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets $pin [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$pin ne "Q_N"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SCE] connect $enable

    # Rebuild an inverted output from Q, since the scan flop has none
    if {[dict exists $nets Q_N]} {
      if {![dict exists $nets Q]} {
        set q_net [odb::dbNet_create $block "${name}_q"]
        [$inst findITerm Q] connect $q_net
        dict set nets Q $q_net
      }
      set inverted_output [odb::dbInst_create $block $inverter "${name}_qn"]
      [$inverted_output findITerm A] connect [dict get $nets Q]
      [$inverted_output findITerm Y] connect [dict get $nets Q_N]
      incr inverted
    }
    incr swapped
  }
  puts "scan: swapped $swapped flops for $::scan_master, $inverted inverted outputs rebuilt"
}

# Trace a clock pin to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Find an instance's centre
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Check a flop can end a chain
# A synchronizer's first stage must not drive scan_out, and a port register keeps its port.
# A chain ends on a flop with a live reset, so that scan_out is known after reset in
# functional mode, and never on a synchronizer's first stage.
proc can_end_chain {inst} {
  if {[string match $::sync_first_stage [$inst getName]]} {
    return 0
  }
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$reset_net eq "NULL"} {
    return 0
  }
  foreach iterm [$reset_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# Order a strip as a U
# The chain climbs the west half of its strip and comes down the east half, so both ends
# lie near its scan pins on the south edge.
proc u_order {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[inst_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Cut flops into strips by x
proc cut_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst [lindex [inst_center $inst] 0]]
  }
  set placed [lsort -integer -index 1 $placed]
  set strips {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $placed $first $last] {
      lappend members [lindex $item 0]
    }
    lappend strips $members
  }

  # Trade flops with the next strip where a strip holds no flop that may end a chain
  # A strip along the west edge can hold nothing but port registers, which have no reset.
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lindex $strips $chain]
    if {[lsearch -exact [lmap inst $members {can_end_chain $inst}] 1] >= 0} {
      continue
    }
    set neighbour [expr {$chain + 1 < $count ? $chain + 1 : $chain - 1}]
    set others [lindex $strips $neighbour]
    set ends [lmap inst $others {can_end_chain $inst}]
    set found [expr {$neighbour > $chain ? [lsearch -exact $ends 1] : [lsearch -exact -all $ends 1]}]
    if {[llength $found] == 0 || [lindex $found end] < 0} {
      error "scan: strips $chain and $neighbour hold no flop that may end a chain"
    }
    set found [lindex $found end]
    set given [expr {$neighbour > $chain ? [llength $members] - 1 : 0}]
    set taken [lindex $others $found]
    lset others $found [lindex $members $given]
    lset members $given $taken
    lset strips $chain $members
    lset strips $neighbour $others
    puts "scan: strip $chain takes [$taken getName] from strip $neighbour to end its chain"
  }

  set chains {}
  foreach members $strips {
    lappend chains [u_order $members]
  }
  return $chains
}

# Remove dead drivers
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_tie*" $master] && ![string match "sg13g2_buf_*" $master]} {
      return
    }
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Move a port onto a net
proc drive_port {port_name net} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
}

# Stitch one chain
proc stitch_chain {index flops} {
  set block [ord::get_db_block]

  # Move an unfit last flop inward
  set last [expr {[llength $flops] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {[can_end_chain [lindex $flops $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan: chain $index has no flop that may end it"
  }
  if {$position != $last} {
    set end [lindex $flops $position]
    set flops [concat [lreplace $flops $position $position] [list $end]]
  }

  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  drive_port "scan_out\[$index\]" $previous
}

# Stitch all chains by location
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set register_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_master} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    switch -- $root {
      clk { lappend core_flops $inst }
      reg_clk { lappend register_flops $inst }
      default { error "scan: [$inst getName] is clocked from '$root'" }
    }
  }
  puts "scan: [llength $core_flops] flops on clk, [llength $register_flops] on reg_clk"

  set chains [cut_chains $core_flops $::core_chains]
  lappend chains [u_order $register_flops]
  set index 0
  foreach chain $chains {
    stitch_chain $index $chain
    incr index
  }
  report_chains
}

# Report chain lengths
proc report_chains {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set index 0} {$index < $::core_chains + $::register_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
          set next [[[$iterm getInst] findITerm Q] getNet]
          incr length
          break
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
    lappend lengths $length
  }
  set core [lrange $lengths 0 [expr {$::core_chains - 1}]]
  set shortest [tcl::mathfunc::min {*}$core]
  set longest [tcl::mathfunc::max {*}$core]
  puts "scan: chain lengths $lengths"
  puts [format "scan: core chains %d to %d flops, spread %.1f%%" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}]]
}

# Build a buffer tree by location
proc buffer_tree {root prefix fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[inst_center [$iterm getInst]]]
    }
  }
  set level 0
  set made 0
  while {[llength $sinks] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    foreach group [split_groups $sinks $fanout] {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set name "${prefix}_tree_${level}_$made"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      lappend next [list [$buffer findITerm A] $x $y]
      incr made
    }
    set sinks $next
    incr level
  }
  puts "tree: [$root getName] gets $made buffers in $level levels"
}

# Split sinks into compact groups
# Halve along the longer side until each group holds at most fanout sinks.
proc split_groups {sinks fanout} {
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set left [expr {$groups / 2}]
  set cut [expr {[llength $sinks] * $left / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_groups [lrange $sorted $cut end] $fanout]]
}

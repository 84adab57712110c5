# Zurna-HAG spare cells

# A set is placed on every point of a square grid over the rows. Every input is tied low, so that a
# spare flop is held in reset, and every output is left open. The gates and ties are dont_touch. The
# flop is left free, because a dont_touch flop stops the clock tree builder.
set spare_pitch [setting SPARE_PITCH 150.0]
set spare_set {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_2 sg13g2_mux2_1 sg13g2_dfrbpq_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Note the macros with their halos
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Move a grid point that falls on a macro or its halo to the nearest side of it, so that the logic in
# the channels between macros keeps a spare set near it
proc outside_macros {x y {depth 0}} {
  if {$depth > 4} {
    return ""
  }
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
      continue
    }
    set best ""
    foreach side [list [list [expr {$x_min - 1}] $y] [list [expr {$x_max + 1}] $y] \
        [list $x [expr {$y_min - 1}]] [list $x [expr {$y_max + 1}]]] {
      lassign $side side_x side_y
      if {$side_x <= [$core xMin] || $side_x >= [$core xMax] || $side_y <= [$core yMin] || $side_y >= [$core yMax]} {
        continue
      }
      set gap [spare_distance [list $x $y] $side]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $side_x $side_y]
      }
    }
    if {$best eq ""} {
      return ""
    }
    return [outside_macros [lindex $best 1] [lindex $best 2] [expr {$depth + 1}]]
  }
  return [list $x $y]
}

# Place the sets on their grid and tie their inputs
set pitch [expr {round($spare_pitch * $dbu)}]
set spare_count 0
set spare_sets 0
set spare_cells {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set point [outside_macros $x $y]
    if {$point eq ""} {
      continue
    }
    incr spare_sets
    set tie_net ""
    set tie_loads $spare_tie_fanout
    set tie_index 0
    foreach master $spare_set {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${spare_sets}_[incr spare_count]"]
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      lappend spare_cells $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie_loads == $spare_tie_fanout} {
          set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${spare_sets}_tie_[incr tie_index]"]
          $tie setLocation {*}$point
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block "spare_${spare_sets}_tie_${tie_index}_net"]
          [$tie findITerm L_LO] connect $tie_net
          lappend spare_cells $tie
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
    }
  }
}
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne [lindex $spare_set end]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: $spare_sets sets of [llength $spare_set] cells, [llength $spare_cells] cells with their ties"

# Report how far the farthest scan register lies from a spare flop, once the sets are legalized
proc report_spare_reach {} {
  set block [ord::get_db_block]
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq [lindex $::spare_set end]} {
      lappend spare_flops [spare_center $inst]
    }
  }
  set farthest 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set here [spare_center $inst]
    set nearest ""
    foreach spare $spare_flops {
      set gap [spare_distance $here $spare]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
    }
  }
  puts [format "spares: every scan register lies within %.1f um (x plus y) of a spare flop" \
    [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
}

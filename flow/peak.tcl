# Zurna-HAG release 1.2 ECO: output_peak on the final layout of release 1.1

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/patch
file mkdir $stage_dir

# Cone of the patched RTL, and the start database of release 1.1
set cone_file [setting CONE_FILE $build_dir/cone/cone.tcl]
set start_db [setting START_DB build/final/$design.odb]
set prefix eco_peak_

# Spare cells
# A set is placed on every point of a square grid over the rows. Every input is tied low, so that
# a spare flop is held in reset, and every output is left open.
set spare_pitch [setting SPARE_PITCH 150.0]
set spare_set {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_buf_2 sg13g2_mux2_1 sg13g2_dfrbpq_1
}
set spare_tie sg13g2_tielo
set tie_fanout 8

# Scan and repair
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set leaf_fanout 8

read_corners
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $cone_file

# Note every start cell's status, master and place
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "peak: [dict size $start_cells] cells in the start database"

# Remove the fill, and record the routes of the start
remove_fillers
global_route -start_incremental

# Find an instance's centre
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Create the new registers, scan flops like the rest
set new_cells {}
set new_registers {}
foreach register $cone_registers {
  lassign $register name master
  if {[$block findInst $name] ne "NULL"} {
    continue
  }
  # Escape the bit index as the names read from the DEF have it, or the DEF takes it for a bus bit
  set scan_master [string map {sg13g2_df sg13g2_sdf} $master]
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $escaped]
  set q_net [odb::dbNet_create $block [lindex [split $escaped "\$"] 0]]
  [$inst findITerm Q] connect $q_net
  lappend new_cells $inst
  lappend new_registers $inst
  puts "peak: new register $name, $scan_master"
}

# Find the net of a signal of the cone
set tie_count 0
proc cone_net {signal} {
  set block [ord::get_db_block]
  lassign $signal kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "peak: the cone reads $name, which the start database lacks"
      }
      set iterm [$inst findITerm $pin]
      # A flop's inverted output was rebuilt from Q when it became a scan flop
      if {$iterm eq "NULL" && $pin eq "Q_N"} {
        set iterm [[$block findInst "${name}_qn"] findITerm Y]
      }
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "${name}_$pin"]
      }
      return [$iterm getNet]
    }
    constant {
      set tie [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie] "$::prefix[incr ::tie_count]_tie"]
      set net [odb::dbNet_create $block "$::prefix${::tie_count}_tie_net"]
      [$inst findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      lappend ::new_cells $inst
      return $net
    }
  }
  error "peak: unknown signal $signal"
}

# Copy the gates of the cone
foreach gate $cone_gates {
  lassign $gate name master inputs output_pin output
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin signal} $inputs {
    [$inst findITerm $pin] connect [cone_net $signal]
  }
  [$inst findITerm $output_pin] connect [cone_net $output]
  lappend new_cells $inst
}
puts "peak: [llength $cone_gates] gates of the cone copied"

# Move each register's data onto its new cone
set old_data {}
foreach register $cone_registers {
  lassign $register name master data
  set inst [$block findInst $name]
  foreach {pin signal} $data {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_data [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [cone_net $signal]
  }
}

# Remove the cells that the old cones leave without a load
# Antenna diodes are no load, and go with their net.
set removed {}
set swept_nets {}
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::antenna_cell} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock] || [string match *df* [[$inst getMaster] getName]]
        || [string match *lgcp* [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst [concat $diodes $drivers] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set ::swept_nets [$input getName] 1
      sweep $input
    }
  }
  odb::dbNet_destroy $net
}
foreach net $old_data {
  sweep $net
}
puts "peak: [llength $removed] cells of the old cones removed"

# Place each new cell at the mean of the cells that it connects to
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [center $neighbour] neighbour_x neighbour_y
          incr x $neighbour_x
          incr y $neighbour_y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "peak: [$inst getName] connects to no placed cell"
  }
}

# Connect a pin to the nearest net of the named registers that has room for another load
proc connect_nearest {inst pin peers} {
  set block [ord::get_db_block]
  set here [center $inst]
  set best ""
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL" || [$peer getPlacementStatus] eq "NONE"} {
      continue
    }
    set net [[$peer findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::leaf_fanout} {
      continue
    }
    set gap [distance $here [center $peer]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $name]
    }
  }
  if {$best eq ""} {
    error "peak: no net with room for the $pin of [$inst getName]"
  }
  lassign $best gap net name
  [$inst findITerm $pin] connect $net
  puts [format "peak: %s/%s on %s, from %s, %.1f um away" [$inst getName] $pin [$net getName] $name \
    [expr {double($gap) / $::dbu}]]
}

# Connect a pin to a new leaf beside the nearest peer's leaf driver
# The leaf nets of the clock and reset trees are full, so a new register gets a copy of the nearest
# leaf buffer whose input net has room. The copy hangs on the same branch as that buffer, so its
# registers see the arrival of their neighbours. Registers of the ECO share such a copy while it
# has room and lies within reach.
set leaf_copies {}
set leaf_reach_um 60.0
proc connect_leaf {inst pin peers} {
  set block [ord::get_db_block]
  set here [center $inst]
  set reach [expr {round($::leaf_reach_um * $::dbu)}]
  foreach copy [dict get [dict merge [dict create $pin {}] $::leaf_copies] $pin] {
    set net [[$copy findITerm X] getNet]
    if {[load_count $net] < $::leaf_fanout && [distance $here [center $copy]] <= $reach} {
      [$inst findITerm $pin] connect $net
      puts "peak: [$inst getName]/$pin on [$net getName], a leaf of this ECO"
      return
    }
  }
  set candidates {}
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer ne "NULL" && [$peer getPlacementStatus] ne "NONE"} {
      lappend candidates [list [distance $here [center $peer]] $peer]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate gap peer
    set leaf [[$peer findITerm $pin] getNet]
    if {$leaf eq "NULL"} {
      continue
    }
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set branch [[[$driver getInst] findITerm A] getNet]
    if {[load_count $branch] >= $::leaf_fanout} {
      continue
    }
    set copy_name "$::prefix[string tolower $pin]_leaf_[llength [dict get [dict merge [dict create $pin {}] $::leaf_copies] $pin]]"
    set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $copy_name]
    set net [odb::dbNet_create $block ${copy_name}_net]
    [$copy findITerm A] connect $branch
    [$copy findITerm X] connect $net
    $copy setLocation {*}$here
    $copy setPlacementStatus PLACED
    lappend ::new_cells $copy
    dict lappend ::leaf_copies $pin $copy
    [$inst findITerm $pin] connect $net
    puts [format "peak: %s/%s on %s, a copy of %s on %s, %.1f um away" [$inst getName] $pin [$net getName] \
      [[$driver getInst] getName] [$branch getName] [expr {double($gap) / $::dbu}]]
    return
  }
  error "peak: no leaf of the $pin tree has room near [$inst getName]"
}

# Clock, reset and scan enable of the new registers, from their nearest peers
foreach register $cone_registers {
  lassign $register name master data clock_group reset_group
  set inst [$block findInst $name]
  if {[lsearch -exact $new_registers $inst] < 0} {
    continue
  }
  set clock_peers [dict get $cone_peers $clock_group]
  set reset_peers [dict get $cone_peers $reset_group]
  connect_leaf $inst CLK $clock_peers
  connect_leaf $inst RESET_B $reset_peers
  connect_nearest $inst SCE $clock_peers
}

# Stitch each new register into the chain of its nearest scan flop on the same clock
# It goes between that flop and the flop that follows it, so the chain's order along the
# row is kept and the new link is short.
set stitched {}
foreach register $cone_registers {
  lassign $register name master data clock_group
  set inst [$block findInst $name]
  if {[lsearch -exact $new_registers $inst] < 0} {
    continue
  }
  set clock_peers [dict get $cone_peers $clock_group]
  set here [center $inst]
  set best ""
  foreach peer_name [concat $clock_peers $stitched] {
    set peer [$block findInst $peer_name]
    if {$peer eq "NULL" || $peer eq $inst} {
      continue
    }
    set q_net [[$peer findITerm Q] getNet]
    set next ""
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      continue
    }
    set gap [distance $here [center $peer]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $peer $next]
    }
  }
  if {$best eq ""} {
    error "peak: no chain to stitch $name into"
  }
  lassign $best gap peer next
  [$inst findITerm SCD] connect [[$peer findITerm Q] getNet]
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  lappend stitched $name
  puts [format "peak: %s stitched after %s and before %s, %.1f um away" $name [$peer getName] \
    [[$next getInst] getName] [expr {double($gap) / $dbu}]]
}

# Place the spare sets on their grid, away from the macros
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
# Move a grid point that falls on a macro or its halo to the nearest side of it, so that the logic
# in the channels between macros keeps a spare set near it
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
      set gap [distance [list $x $y] $side]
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
    set tie_loads $tie_fanout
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
        # Start another tie cell when this one has its fanout
        if {$tie_loads == $tie_fanout} {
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
  $inst setDoNotTouch 1
}
puts "peak: $spare_sets spare sets of [llength $spare_set] cells, [llength $spare_cells] cells with their ties"

# Legalize the new cells with every start cell locked
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells [$inst getName]] 0]
    }
  }
}
lock_start_cells
detailed_placement
check_placement -verbose

# Measure how far each register lies from its nearest spare set
set spare_centers {}
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] eq [lindex $spare_set end]} {
    lappend spare_centers [center $inst]
  }
}
set farthest 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set here [center $inst]
  set nearest ""
  foreach spare $spare_centers {
    set gap [distance $here $spare]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
}
puts [format "peak: every scan register lies within %.1f um (x plus y) of a spare flop" [expr {double($farthest) / $dbu}]]

# Repair the new nets, leaving every start cell and every net that joins no new cell as it is
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set held 1
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set held 0
      break
    }
  }
  if {$held} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
proc hold_start {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net $::held_nets {
    $net setDoNotTouch $held
  }
}
hold_start 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
hold_start 0
unlock_start_cells

# Route again every net whose pins changed since the start or the last round
set bottom_layer [lindex [split $route_layers -] 0]
set top_layer [lindex [split $route_layers -] 1]
set rerouted {}
proc route_changes {tag} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $::routed_cells $name] && [dict get $::routed_cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $::swept_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  set ::swept_nets {}
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  puts "peak: $tag, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::stage_dir/drc.rpt -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer -verbose 1
  global_connect
}
set routed_cells $start_cells
route_changes "first route"

# Extract, and give each corner the capacitance that sign-off gives it
proc read_scaled_parasitics {} {
  extract_parasitics -ext_model_file $::extraction_rules
  set nominal $::stage_dir/nominal.spef
  write_spef $nominal
  foreach corner {slow fast} {
    set scaled $::stage_dir/$corner.spef
    set input [open $nominal r]
    set output [open $scaled w]
    set header [read $input 4096]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $::capacitance_scale $corner] PF"] $header]
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
}

# Find the worst slack of the data paths of both clocks
# Recovery is left out here, because in this session it read up to 6 ns worse than in a fresh one
# on the same wires. The reports of the final stage judge it.
proc worst_data_slack {side} {
  set paths [find_timing_paths -path_delay $side -path_group {clk reg_clk} -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Repair the new paths on extracted wires, in rounds, with every start cell locked and held
set repair_rounds 3
set routed_setup_target 0.10
set routed_hold_target 0.05
for {set round 1} {$round <= $repair_rounds} {incr round} {
  read_scaled_parasitics
  set setup [worst_data_slack max]
  set hold [worst_data_slack min]
  puts [format "peak: before round %d, worst setup slack %.3f ns, hold %.3f ns" $round $setup $hold]
  if {$setup >= $routed_setup_target && $hold >= $routed_hold_target} {
    break
  }
  report_checks -path_delay max -group_path_count 3 -format end
  set routed_cells {}
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  lock_start_cells
  hold_start 1
  repair_timing -setup -setup_margin $routed_setup_target
  repair_timing -hold -hold_margin $routed_hold_target
  detailed_placement
  check_placement -verbose
  hold_start 0
  unlock_start_cells
  route_changes "round $round"
}
check_antennas -report_file $stage_dir/antenna.rpt

# Count what changed
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lrange [dict get $start_cells $name] 2 3] ne [$inst getLocation]} {
    incr moved
    puts "peak: [$inst getName] moved"
  }
}
puts "peak: cells added $added, removed [llength $removed], moved $moved, nets routed again [dict size $rerouted]"
set handle [open $stage_dir/removed.txt w]
puts $handle [join $removed "\n"]
close $handle
report_design_area

# Save the stage as the routed database of the ECO
file mkdir $build_dir/route
write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def

# Antenna diodes at the SRAM edges
#
# On the same routes, the sign-off antenna check found an address net at a FIFO macro over the
# cumulative ratio where the router's own check found none, and neither check knows what the nets
# inside a macro do. So, before global routing, every SRAM input but the clocks gets a diode just
# outside the halo, in front of its pin, and every input that an SRAM output drives gets a diode
# beside its cell.

proc diode_name {prefix iterm} {
  return [string map [list "\\" "" "\[" _ "\]" _ . _ / _] \
    "${prefix}_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
}

proc add_diode {block master name net x y} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# The row position in front of a macro pin, just outside the halo
proc front_of_pin {macro iterm master} {
  set box [$macro getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set away [expr {round(($::macro_halo + 0.5) * $dbu)}]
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

proc place_macro_diodes {diode_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  if {$master eq "NULL"} {
    error "diodes: no master $diode_cell"
  }
  set at_inputs 0
  set at_loads 0
  set macros 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        # The clock pins are driven by a feed buffer beside them.
        if {[string match *_CLK [[$iterm getMTerm] getName]]} {
          continue
        }
        lassign [front_of_pin $macro $iterm $master] x y
        add_diode $block $master [diode_name macro_diode $iterm] $net $x $y
        incr at_inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
            continue
          }
          set box [[$load getInst] getBBox]
          add_diode $block $master [diode_name load_diode $load] $net [$box xMax] [$box yMin]
          incr at_loads
        }
      }
    }
  }
  if {!$macros} {
    error "diodes: the design has no macro"
  }
  puts "diodes: $at_inputs at the inputs and $at_loads at the loads of $macros macros"
  global_connect
  detailed_placement
  check_placement -verbose
}

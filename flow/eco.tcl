# Zurna-HAG electrical ECO on the routed design
#
# The router's repair judges slew and capacitance on the kit's nominal extraction, while sign-off
# scales the wire capacitance by 1.12 at the slow corner. A net or two then ends a few percent over
# a limit at sign-off: on the layout with the SRAM diodes, a repair buffer's output at 308.8 fF
# against 300 and an SRAM address pin at 0.62 ns against 0.60. This stage reads the routed design
# with the capacitance scaled as sign-off scales it. An SRAM input over 90% of its slew limit gets a
# buffer of its own in front of the pin, because resizing its driver alone left one over; the rest is
# repaired with a margin. An SRAM input short of hold at the fast corner gets a delay cell ahead of
# such a buffer. The stage then legalizes, routes again only the nets whose cells were added,
# resized or moved, repeats for what is still short, and stops if a violation remains.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] diodes.tcl]
file mkdir $build_dir/eco

# Percent of each limit kept in hand, and the slew aimed for at an SRAM input, against the
# 0.5952 ns of the macros' views
set eco_margin 5
set macro_input_slew 0.54
set macro_pin_buffer sg13g2_buf_4

# Hold slack kept at an SRAM input at the fast corner. The routed repair stops at its own hold
# margin, which left the FIFO inputs at 0.075 ns, so an input below this gets a delay cell in front
# of its pin instead. Its setup has about 5 ns to spare.
set macro_hold_margin 0.12
set macro_hold_floor 0.10
set macro_hold_cell sg13g2_dlygate4sd1_1

read_corners
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

# Extract once, and give each corner the capacitance that sign-off gives it
proc read_scaled_parasitics {tag} {
  extract_parasitics -ext_model_file $::extraction_rules
  set nominal $::build_dir/eco/$tag.nominal.spef
  write_spef $nominal
  foreach corner {slow fast} {
    set scaled $::build_dir/eco/$tag.$corner.spef
    set input [open $nominal r]
    set output [open $scaled w]
    set header [read $input 4096]
    set unit "*C_UNIT [dict get $::capacitance_scale $corner] PF"
    if {[string first "*C_UNIT 1 PF" $header] < 0} {
      error "eco: the extracted SPEF has no capacitance unit of 1 PF to scale"
    }
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" $unit] $header]
    fcopy $input $output
    close $input
    close $output
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  file delete $nominal
}

# Count the pins over a slew or capacitance limit at either corner
proc count_violations {tag} {
  set report $::build_dir/eco/$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all {VIOLATED} $text]
  puts "eco: $tag, $count pins over a slew or capacitance limit"
  puts $text
  return $count
}

# The SRAM inputs other than clocks, and their names in timing reports
proc sta_pin_name {iterm} {
  set inst [string map [list "\[" "\\\[" "\]" "\\\]"] [[$iterm getInst] getName]]
  return "$inst/[[$iterm getMTerm] getName]"
}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && ![string match *_CLK [[$iterm getMTerm] getName]]} {
      dict set macro_inputs "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
    }
  }
}

read_scaled_parasitics before
set before [count_violations before]

# SRAM inputs near their slew limit, at the slow corner
proc slow_macro_inputs {macro_inputs limit} {
  set found {}
  foreach iterm [dict values $macro_inputs] {
    set slew [get_property [get_pins [sta_pin_name $iterm]] slew_max]
    if {$slew > $limit} {
      lappend found $iterm
    }
  }
  return $found
}
set slow_inputs [slow_macro_inputs $macro_inputs $macro_input_slew]
puts "eco: [llength $slow_inputs] SRAM inputs over $macro_input_slew ns"

# SRAM inputs short of the hold margin, at the fast corner
proc short_macro_inputs {macro_inputs margin} {
  set found {}
  foreach iterm [dict values $macro_inputs] {
    set slack [get_property [get_pins [sta_pin_name $iterm]] slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      puts [format "eco: %s hold slack %.3f ns" [sta_pin_name $iterm] $slack]
      lappend found $iterm
    }
  }
  return $found
}
set short_inputs [short_macro_inputs $macro_inputs $macro_hold_margin]
puts "eco: [llength $short_inputs] SRAM inputs under $macro_hold_margin ns of hold slack"

set slow_inputs [lmap iterm $slow_inputs {if {$iterm in $short_inputs} continue; set iterm}]
incr before [expr {[llength $slow_inputs] + [llength $short_inputs]}]

# Repair in rounds, because routing again can take hold slack from a neighbouring SRAM input
set eco_rounds 3
set round 0
while {$before > 0 && $round < $eco_rounds} {
  incr round
  puts "eco: round $round"
  # Note each cell's master and place, to find what the repair and legalization change
  set was {}
  foreach inst [$block getInsts] {
    dict set was [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  # A short input gets the pin buffer too, with the delay cell in front of it, because the delay
  # cell's own output was too slow for some pins.
  set pin_master [[ord::get_db] findMaster $macro_pin_buffer]
  foreach iterm [concat $slow_inputs $short_inputs] {
    set macro [$iterm getInst]
    set loads [list [sta_pin_name $iterm]]
    set diode [$block findInst [diode_name macro_diode $iterm]]
    if {$diode ne "NULL" && [[$diode findITerm A] getNet] eq [$iterm getNet]} {
      lappend loads [sta_pin_name [$diode findITerm A]]
    }
    lassign [front_of_pin $macro $iterm $pin_master] x y
    set dbu [$block getDbUnitsPerMicron]
    set name [string map [list "\\" "" "\[" _ "\]" _ . _ / _] "[$macro getName]_[[$iterm getMTerm] getName]_pin"]
    insert_buffer -buffer_cell $macro_pin_buffer -load_pins [get_pins $loads] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    if {$iterm in $short_inputs} {
      # The new buffer drives the pin now, under a name with a number appended
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer_input [sta_pin_name [[$driver getInst] findITerm A]]
        }
      }
      set hold_name "[string range $name 0 end-4]_hold"
      insert_buffer -buffer_cell $macro_hold_cell -load_pins [get_pins $buffer_input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $hold_name \
        -net_name ${hold_name}_net
    }
  }
  repair_design -slew_margin $eco_margin -cap_margin $eco_margin
  detailed_placement
  check_placement -verbose

  # Route again every net of a cell that is new, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $was [$inst getName]] || [dict get $was [$inst getName]] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set bottom_layer [lindex [split $route_layers -] 0]
  set top_layer [lindex [split $route_layers -] 1]
  detailed_route -output_drc $build_dir/eco/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  global_connect

  read_scaled_parasitics round$round
  set before [count_violations round$round]
  set slow_inputs [slow_macro_inputs $macro_inputs $macro_input_slew]
  set short_inputs [short_macro_inputs $macro_inputs $macro_hold_margin]
  puts "eco: [llength $slow_inputs] SRAM inputs still over $macro_input_slew ns"
  puts "eco: [llength $short_inputs] SRAM inputs still under $macro_hold_margin ns of hold slack"
  set slow_inputs [lmap iterm $slow_inputs {if {$iterm in $short_inputs} continue; set iterm}]
  incr before [expr {[llength $slow_inputs] + [llength $short_inputs]}]
}
if {$round == 0} {
  puts "eco: nothing to repair"
}

# Stop on any limit still broken
set after [count_violations after]
set failing [short_macro_inputs $macro_inputs $macro_hold_floor]
if {$after > 0} {
  error "eco: $after pins are still over a slew or capacitance limit"
}
if {[llength $failing] > 0} {
  error "eco: [llength $failing] SRAM inputs are still under $macro_hold_floor ns of hold slack"
}

check_antennas -report_file $build_dir/eco/antenna.rpt
report_design_area

# Save the stage
write_db $build_dir/eco/$design.odb
write_def $build_dir/eco/$design.def

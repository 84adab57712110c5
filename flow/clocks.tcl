# Clock tree queries

# Find the register clock pins of a clock
# Macros and clock gates are left out, as in the port budgets' mean arrival.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Read a clock pin's arrival
# With one corner loaded this is the midpoint of early and late, as the port budgets take it. With
# both loaded it is the late arrival of the slow corner.
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {[llength [sta::scenes]] > 1} {
    return $late
  }
  return [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the macros on the clock ports
proc macro_clock_pins {} {
  set found {}
  foreach clock_port {clk reg_clk} {
    set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict lappend found [$inst getName] $iterm
      }
    }
  }
  return $found
}

# Find the flops that capture a macro's read data
# Buffers and inverter pairs that repair put on the read data are followed.
proc capture_flops {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set flops {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[[$load getMTerm] getName] eq "D" && [$master isSequential]} {
        lappend flops $load_inst
      } elseif {[string match sg13g2_buf_* [$master getName]] && [$load isInputSignal]} {
        lappend nets [[$load_inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* [$master getName]] && [$load isInputSignal]} {
        lappend nets [[$load_inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

proc clock_pin_of {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
}

# Find the clock pins of the port registers
# Scan, test and reset ports are left out, since they reach nearly every flop.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match {scan_*} [get_name $port]] && [get_name $port] ni {test_mode rst_n reg_rst_n}} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match {scan_*} [get_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  set cells {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    lappend cells [$endpoint instance]
  }
  foreach cell [lsort -unique $cells] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  }
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    if {![$start is_top_level_port]} {
      lappend pins $start
    }
  }
  return $pins
}

# Report insertion, spread and port registers
proc report_clock_tree {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [register_clock_pins $clock]
    if {![llength $pins]} {
      continue
    }
    set arrivals {}
    set latest 0.0
    foreach pin $pins {
      lappend arrivals [clock_arrival $pin]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set average [mean $arrivals]
    puts [format "clocks: %-8s %6d registers, arrival %.3f to %.3f ns, mean %.3f ns, latest %.3f ns" \
      $name [llength $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $average $latest]

    # Measure the port registers against the mean
    set own {}
    foreach pin $pins {
      dict set own [get_full_name $pin] $pin
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [port_register_pins] {
      set pin_name [get_full_name $pin]
      if {![dict exists $own $pin_name]} {
        continue
      }
      set offset [expr {abs([clock_arrival $pin] - $average)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $pin_name
      }
    }
    puts [format "clocks: %-8s port registers within %.3f ns of the mean (%s)" $name $worst $worst_pin]
  }

  # Measure the macro lead over their capture flops
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set captures {}
    foreach flop [capture_flops $inst] {
      lappend captures [clock_arrival [clock_pin_of $flop]]
    }
    foreach pin [clock_pin_of $inst] {
      set arrival [clock_arrival $pin]
      set lead [expr {[llength $captures] ? [mean $captures] - $arrival : 0.0}]
      puts [format "clocks: %-42s arrival %.3f ns, latest %.3f ns, lead %.3f ns over %d capture flops" \
        [get_full_name $pin] $arrival [get_property $pin arrival_max_rise] $lead [llength $captures]]
    }
  }
}

# List the buffered clock nets
# Only nets ahead of the clock gates qualify, so that a macro never sees a gated clock.
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net $driver $loads]
    }
  }
  return $found
}

# Table reset timing to the table macros

source [file join [file dirname [info script]] settings.tcl]
set corner [setting CORNER slow]
set database [setting TABLE_RESET_DB $build_dir/final/$design.odb]
set report_dir [setting TABLE_RESET_DIR $build_dir/checks/table_reset_timing]
file mkdir $report_dir
set report [open $report_dir/$corner.rpt w]
set failures {}

proc say {text} {
  puts $::report $text
  puts "table-reset-timing: $text"
}

# Every failure goes to the report, and the first 20 to the log as well
proc fail {text} {
  lappend ::failures $text
  puts $::report "FAIL $text"
  if {[llength $::failures] <= 20} {
    puts "table-reset-timing: FAIL $text"
  }
}

proc finish {} {
  if {[llength $::failures] > 20} {
    puts "table-reset-timing: [expr {[llength $::failures] - 20}] more failures in $::report_dir/$::corner.rpt"
  }
  if {[llength $::failures] == 0} {
    say "$::corner corner PASS"
  } else {
    say "$::corner corner FAIL, [llength $::failures] failures"
  }
  close $::report
  exit 0
}

# Read the layout at this corner, extracted with the kit's rules and scaled as flow/report.tcl does
read_corners [list $corner]
if {![file exists $database]} {
  fail "no database $database"
  finish
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set nominal $report_dir/$corner.nominal.spef
set scaled $report_dir/$corner.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $nominal
set input [open $nominal r]
set output [open $scaled w]
set header [read $input 4096]
if {[string first "*C_UNIT 1 PF" $header] < 0} {
  fail "the extracted SPEF has no capacitance unit of 1 PF to scale"
  finish
}
puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_scale $corner] PF"] $header]
fcopy $input $output
close $input
close $output
file delete $nominal
read_spef $scaled
file delete $scaled


set block [ord::get_db_block]

# The table macros and their driven input pins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_macro} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 8} {
  fail "found [llength $macros] table macros, expected 8"
  finish
}
set pin_kinds {A_MEN A_WEN A_REN A_ADDR A_DIN}
set macro_pins {}
foreach macro $macros {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach kind $pin_kinds {
    set pins {}
    foreach pin $inputs {
      if {[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""] eq $kind} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      fail "$macro has no pin $kind"
    }
    lappend macro_pins {*}$pins
  }
}
say "[llength $macros] table macros, [llength $macro_pins] driven input pins"

# Scan pins carry no data in func mode, where scan_en holds every scan flop on its D input
proc is_scan_pin {pin} {
  return [expr {[get_property $pin lib_pin_name] in {SCD SCE}}]
}

# Name the macro and the kind of a pin, or return an empty list
proc macro_pin {pin} {
  set name [get_full_name $pin]
  foreach macro $::macros {
    if {[string first "$macro/" $name] == 0} {
      set kind [regsub {\[[0-9]+\]$} [string range $name [string length "$macro/"] end] ""]
      return [list $macro $kind]
    }
  }
  return {}
}

# The registers and clock gates whose outputs reach those pins, found through data arcs alone
set drivers {}
foreach start [get_fanin -to $macro_pins -startpoints_only -flat] {
  set cell [$start instance]
  if {$cell ne "NULL" && $cell ne "" && [get_full_name $cell] ne ""} {
    lappend drivers [get_full_name $cell]
  }
}
set drivers [lsort -unique $drivers]
if {[llength $drivers] == 0} {
  fail "no register drives the table macros' pins"
  finish
}
# A register's clock gate, found by walking back from its clock pin through the tree's buffers
set odb_names [dict create]
foreach inst [$block getInsts] {
  dict set odb_names [string map {\\ {}} [$inst getName]] $inst
}
proc clock_gate_of {name} {
  set iterm [[dict get $::odb_names $name] findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_*lgcp*} $master]} {
      return [string map {\\ {}} [$inst getName]]
    }
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}
set gates {}
foreach driver $drivers {
  set gate [clock_gate_of $driver]
  if {$gate ne ""} {
    lappend gates $gate
  }
}
set gates [lsort -unique $gates]
set targets $macro_pins
foreach cell [concat $drivers $gates] {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {![is_scan_pin $pin] && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend targets $pin
    }
  }
}
say "[llength $drivers] registers and [llength $gates] clock gates drive the table macros' pins"
# Time the registers' clear and preset arcs from here on
# The sign-off leaves them off, so a reset that reaches the macros' pins through a clear pin is
# timed only here.
set ::sta_preset_clear_arcs_enabled 1
set ::sta_recovery_removal_checks_enabled 1
say "database $database, $corner corner, extracted parasitics, func mode, clear and preset arcs on"

# The table reset's source
set sources {}
foreach name [dict keys $odb_names] {
  if {[string match {table_reset_stage\[1\]*} $name]} {
    lappend sources $name
  }
}
if {[llength $sources] != 1} {
  fail "found [llength $sources] instances named table_reset_stage\[1\], expected 1"
  finish
}
set source [get_cells [lindex $sources 0]]
say "source [get_full_name $source] ([get_property $source ref_name])"

# Worst slack of a list of paths, and the path that has it
proc worst {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_line {path} {
  return [format "%.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# reached($macro,$kind) counts the paths that reach that pin kind
array set reached {}
foreach macro $macros {
  foreach kind $pin_kinds {
    set reached($macro,$kind) 0
  }
}

# 1. Time the source to every endpoint
set cleared {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from $source -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no $check path from the table reset's source"
    continue
  }
  set classes [dict create macro {} register {} scan {}]
  foreach path $paths {
    set end [get_property $path endpoint]
    set on_macro [macro_pin $end]
    if {[is_scan_pin $end]} {
      dict lappend classes scan $path
      continue
    }
    if {[llength $on_macro] > 0} {
      dict lappend classes macro $path
      incr reached([join $on_macro ,])
    } else {
      dict lappend classes register $path
      lappend cleared [get_full_name [$end instance]]
    }
    if {[get_property $path slack] < 0.0} {
      fail "$check [path_line $path]"
    }
  }
  say [format "1. %-5s from the source to scan pins, not judged: %d paths" $check [llength [dict get $classes scan]]]
  foreach class {macro register} {
    set list [dict get $classes $class]
    if {[llength $list] == 0} {
      say [format "1. %-5s from the source to %s pins: no path" $check $class]
    } else {
      say [format "1. %-5s from the source to %s pins: %d paths, worst %s" $check $class [llength $list] \
        [path_line [worst $list]]]
    }
  }
}
set cleared [lsort -unique $cleared]
say "the table reset reaches [llength $cleared] registers"
if {[llength $cleared] == 0} {
  fail "the table reset reaches no register"
  finish
}

# 2. Time the registers that the reset reaches to the table macros' pins
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from [get_cells $cleared] -to $macro_pins -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set by_macro [dict create]
  foreach path $paths {
    set on_macro [macro_pin [get_property $path endpoint]]
    incr reached([join $on_macro ,])
    dict lappend by_macro [lindex $on_macro 0] $path
    if {[get_property $path slack] < 0.0} {
      fail "$check [path_line $path]"
    }
  }
  foreach macro $macros {
    if {![dict exists $by_macro $macro]} {
      say [format "2. %-5s to %s: no path" $check $macro]
      continue
    }
    set list [dict get $by_macro $macro]
    say [format "2. %-5s to %s: %d pins, worst %s" $check $macro [llength $list] [path_line [worst $list]]]
  }
}

# 3. Check that every enable, write enable, read enable and address is reached
# A pin that neither step reaches means the check has not seen the reset's way to it.
foreach macro $macros {
  foreach kind {A_MEN A_WEN A_REN A_ADDR} {
    if {$reached($macro,$kind) == 0} {
      fail "no path from the table reset reaches $macro/$kind"
    }
  }
}

# 4. Find asynchronous resets into the macros or the registers and gates that drive them
# An assertion of rst_n or reg_rst_n has no edge to be timed against, so any such path fails.
set ports [get_ports {rst_n reg_rst_n}]
if {[llength $ports] != 2} {
  fail "the reset ports rst_n and reg_rst_n are not both there"
} else {
  set paths [find_timing_paths -from $ports -to $targets -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    fail "asynchronous reset path [path_line $path]"
  }
  say "4. paths from rst_n and reg_rst_n to those pins: [llength $paths]"
}
finish

# ============================================================================
# check_constraints.tcl : one mode's SDC against the placed design
# ============================================================================

set mode   $::env(SDC_MODE)
set placed $::env(PLACED_ODB)
set sdc    constraints/$mode.sdc
foreach file [list $placed $sdc] {
  if {![file exists $file]} {
    puts "FAIL $mode: $file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set views [concat \
  [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*] \
  $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x34.lib]
foreach view $views {
  read_liberty $view
}
read_db $placed

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any message from read_sdc fails, a name that matches nothing among them.
# with_output_to_variable returns an error instead of raising it.
set result [with_output_to_variable reading [list read_sdc $sdc]]
if {$result ne ""} {
  puts "FAIL $mode read_sdc: $result"
  exit 1
}

# SDC_FAULT damages the constraints after reading, to show that the check fails.
if {[info exists ::env(SDC_FAULT)]} {
  switch $::env(SDC_FAULT) {
    unmatched     { with_output_to_variable reading { set_load 3 [get_ports no_such_port] } }
    unclocked     { delete_clock [get_clocks tck] }
    reset_hold    { set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}] }
    enable_hold   { set_false_path -hold -from [get_ports scan_en] }
    default {
      puts "FAIL $mode: unknown SDC_FAULT $::env(SDC_FAULT)"
      exit 1
    }
  }
  puts "Fault applied: $::env(SDC_FAULT)"
}

set result [with_output_to_variable setup {
  check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}]
append result [with_output_to_variable endpoints { check_setup -verbose -unconstrained_endpoints }]
if {$result ni {00 01 10 11}} {
  puts "FAIL $mode check_setup: $result"
  exit 1
}

set failed 0
foreach {step text} [list "read_sdc" $reading "check_setup" $setup] {
  foreach line [split [string trim $text] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    puts "FAIL $mode $step: $line"
    set failed 1
  }
}

# Case analysis can hold a clock gate open (scan_en at 1 on SE) or shut (an
# enable that is constant in the mode, such as under the MBIST select).
# OpenSTA then passes no clock edge through the gate and leaves the registers
# behind it unclocked, although sign-off times them. Their endpoints, and the
# endpoints fed only from them, are counted and reported here, not failed.
# Any other endpoint fails.
proc clocked_through_gate {pin} {
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin lib_pin_name] ne "CLK"} {
      continue
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    while {$net ne ""} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        break
      }
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      if {[string match ICG* $cell]} {
        return 1
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
  }
  return 0
}

proc behind_clock_gate {object} {
  set port [expr {[get_ports -quiet [get_full_name $object]] ne ""}]
  if {!$port && [clocked_through_gate $object]} {
    return 1
  }
  set starts [get_fanin -to $object -flat -startpoints_only]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_ports -quiet [get_full_name $start]] ne "" || ![clocked_through_gate $start]} {
      return 0
    }
  }
  return 1
}

set gated 0
set listing 0
foreach line [split [string trim $endpoints] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set listing 1
    continue
  }
  set name   [string trim $line]
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$listing && [string match "  *" $line] && $object ne "" && [behind_clock_gate $object]} {
    incr gated
    continue
  }
  puts "FAIL $mode check_setup: $line"
  set failed 1
}
if {$gated} {
  puts "NOTE $mode: $gated endpoints behind clock gates under case analysis are untimed in OpenSTA"
}

# ----------------------------------------------------------------------------
# Reset pins and scan enable
# ----------------------------------------------------------------------------

proc case_value {port} {
  return [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
}

proc timed_ends {from min_max} {
  set ends {}
  foreach path_end [find_timing_paths -from $from -path_delay $min_max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [$path_end pin]] 1
  }
  return $ends
}

proc first_names {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

# Only while test_mode is held at 0 is each reset released through its
# synchronizer. Otherwise the pin is data for the registers it reaches, so
# every endpoint it reaches at setup must keep its hold or removal check.
set test_mode_value [case_value test_mode]
if {$test_mode_value eq "0"} {
  puts "NOTE $mode resets: test_mode held at 0, each reset released through its synchronizer"
} else {
  foreach reset {rst_n reg_rst_n trst_n} {
    set setup_ends [timed_ends [get_ports $reset] max]
    set hold_ends  [timed_ends [get_ports $reset] min]
    set missing {}
    foreach end [dict keys $setup_ends] {
      if {![dict exists $hold_ends $end]} {
        lappend missing $end
      }
    }
    if {![dict size $setup_ends]} {
      puts "FAIL $mode $reset: no timed path from the pin"
      set failed 1
    } elseif {[llength $missing]} {
      puts "FAIL $mode $reset: hold unchecked at [llength $missing] of [dict size $setup_ends] endpoints with test_mode at $test_mode_value ([first_names [lsort $missing]])"
      set failed 1
    } else {
      puts "PASS $mode $reset: hold checked at all [dict size $setup_ends] endpoints with test_mode at $test_mode_value"
    }
  }
}

# scan_en drives the SE pin of every scan flop and clock gate. A mode that
# leaves it free must time it to each of them at setup and hold.
set enable_pins {}
set gate_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match SDF* $master] && ![string match ICG* $master]} {
    continue
  }
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  if {$pin eq ""} {
    puts "FAIL $mode scan_en: [get_full_name $cell] ($master) has no SE pin"
    set failed 1
    continue
  }
  lappend enable_pins [get_full_name $pin]
  if {[string match ICG* $master]} {
    incr gate_count
  }
}
set enable_value [case_value scan_en]
if {![llength $enable_pins]} {
  puts "FAIL $mode scan_en: no scan flop or clock gate in the design"
  set failed 1
} elseif {$enable_value ne "X"} {
  puts "NOTE $mode scan_en: held at $enable_value, untimed at [llength $enable_pins] SE pins"
} else {
  set setup_ends [timed_ends [get_ports scan_en] max]
  set hold_ends  [timed_ends [get_ports scan_en] min]
  set untimed {}
  foreach pin $enable_pins {
    if {![dict exists $setup_ends $pin] || ![dict exists $hold_ends $pin]} {
      lappend untimed $pin
    }
  }
  if {[llength $untimed]} {
    puts "FAIL $mode scan_en: free, but untimed at setup or hold at [llength $untimed] of [llength $enable_pins] SE pins ([first_names $untimed])"
    set failed 1
  } else {
    puts "PASS $mode scan_en: free, timed at setup and hold at all [llength $enable_pins] SE pins ([expr {[llength $enable_pins] - $gate_count}] scan flops, $gate_count clock gates)"
  }
}

if {$failed} {
  exit 1
}
puts "PASS $mode: [llength [all_clocks]] clocks, read and check_setup clean"

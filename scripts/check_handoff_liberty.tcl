# ============================================================================
# check_handoff_liberty.tcl : block timing model against the flat netlist
# ============================================================================

set role    $::env(CHECK_ROLE)
set corner  $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set sdc     $::env(CHECK_SDC)
set slacks  $::env(CHECK_SLACKS)

# A difference above this fails. Without loads the late arcs give the flat
# slacks to 0.01 ps on flow-5b, and the late and early arcs together give
# setup and hold at every port to 0.01 ps on rel-1 at SS and FF, so the
# margin covers rounding only.
set tolerance 1.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set tag [string toupper $corner]
  foreach view [concat \
      [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${tag}_nldm_*.lib*] \
      $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x34.lib] {
    read_liberty $view
  }
  read_verilog $netlist
  link_design ive
  read_spef $::env(CHECK_SPEF)
} else {
  # The early view times hold and the late one setup, as the chip reads them.
  read_liberty -max $::env(CHECK_LIBERTY)
  read_liberty -min $::env(CHECK_EARLY)

  # Output arcs of each view
  set output_arcs {}
  foreach cell [get_lib_cells -quiet */ive] {
    set file  [get_property [get_property $cell library] filename]
    set count 0
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" combinational}} {
        incr count
      }
    }
    dict set output_arcs $file $count
  }
  foreach view {CHECK_LIBERTY CHECK_EARLY} {
    if {![dict exists $output_arcs $::env($view)]} {
      puts "FAIL models: no cell ive read from $::env($view)"
      exit 1
    }
  }
  set late_arcs  [dict get $output_arcs $::env(CHECK_LIBERTY)]
  set early_arcs [dict get $output_arcs $::env(CHECK_EARLY)]
  if {!$early_arcs || $early_arcs != $late_arcs} {
    puts "FAIL models: the early view has $early_arcs output arcs, the late one $late_arcs"
    exit 1
  }
  puts "Models: $late_arcs output arcs in the late view and in the early one"

  # The wrapper has the block's ports and one instance of the model.
  set source [open $netlist]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $source
  if {![llength $names]} {
    puts "FAIL netlist: no port declarations in $netlist"
    exit 1
  }
  set wrapper $::env(CHECK_WRAPPER)
  set target [open $wrapper w]
  puts $target "module ive_wrapper ([join $names {, }]);"
  puts $target [join $declarations "\n"]
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $target "  ive block ([join $connections {, }]);"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design ive_wrapper
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Both sessions take the clocks, case analysis and port false paths of the
# func constraints, and every port a zero delay to its own clock. The rest
# stays out, as write_timing_model characterises without derates and loads,
# and folds into its arcs the clock latency that the bounds of reset paths
# and crossings ignore. A load is left out also because the model's output
# table follows the driving cell alone: on the routed layout of flow-5b, the
# 3 fF of the constraints at the end of the long scan_out[7] wire added 18 ps
# at SS that the model did not show.
set source [open $sdc]
set command ""
set port_clock {}
set kept 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  set name [lindex [split $text] 0]
  switch -- $name {
    create_clock - set_case_analysis {
      eval $text
      incr kept
    }
    set_false_path {
      if {[regexp {\-from\s+(\[list\s+)?\[get_ports} $text] && ![regexp {\-to\s} $text]} {
        eval $text
        incr kept
      }
    }
    set_input_delay - set_output_delay {
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $text -> clock] ||
          ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $text -> port]} {
        puts "FAIL sdc: unparsed port delay: $text"
        exit 1
      }
      if {![dict exists $port_clock $port]} {
        dict set port_clock $port $clock
      }
    }
  }
}
close $source
if {![llength [all_clocks]] || ![dict size $port_clock]} {
  puts "FAIL sdc: no clocks or no port delays in $sdc"
  exit 1
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {![dict exists $port_clock $name]} {
    puts "FAIL sdc: port $name has no delay in $sdc"
    exit 1
  }
  set clock [get_clocks [dict get $port_clock $name]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports $port
}
# The model carries the clock tree's latency as clock tree path arcs, which
# apply to a propagated clock only.
set_propagated_clock [all_clocks]
puts "Constraints: $kept commands of $sdc, [llength $ports] ports with a zero delay"

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# No path reads as the unconstrained slack, 1e30 s.
proc slack {port side} {
  set value [get_property $port slack_$side]
  return [expr {abs($value) > 1e20 ? "none" : [format %.2f $value]}]
}

set measured {}
foreach port $ports {
  dict set measured [get_full_name $port] [list [slack $port max] [slack $port min]]
}

if {$role eq "flat"} {
  set target [open $slacks w]
  dict for {name values} $measured {
    puts $target "$name\t[join $values \t]"
  }
  close $target
  puts "Flat slacks of [dict size $measured] ports written"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set flat {}
set source [open $slacks]
while {[gets $source line] >= 0} {
  lassign [split $line \t] name setup hold
  dict set flat $name [list $setup $hold]
}
close $source
if {[dict size $flat] != [dict size $measured]} {
  puts "FAIL ports: the flat netlist has [dict size $flat] constrained ports, the model [dict size $measured]"
  exit 1
}

set failures 0
set summary {}
set differences {}
dict for {name values} $measured {
  if {![dict exists $flat $name]} {
    puts "FAIL ports: $name is in the model only"
    incr failures
    continue
  }
  set direction [get_property [get_ports $name] direction]
  foreach side {max min} model_value $values flat_value [dict get $flat $name] {
    if {$model_value eq "none" && $flat_value eq "none"} {
      continue
    }
    if {$model_value eq "none" || $flat_value eq "none"} {
      puts "FAIL $side $name: flat $flat_value, model $model_value"
      incr failures
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    set key [list $side $direction]
    dict incr summary "$key compared"
    if {abs($difference) > $tolerance} {
      dict incr summary "$key over"
      incr failures
    }
    if {![dict exists $summary "$key worst"] || abs($difference) > abs([dict get $summary "$key worst"])} {
      dict set summary "$key worst" $difference
      dict set summary "$key port" $name
    }
    lappend differences [list [expr {abs($difference)}] $side $name $flat_value $model_value]
  }
}

puts ""
puts [format "%-5s %-9s %8s %8s %12s  %s" side direction ports over worst port]
foreach side {max min} {
  foreach direction {input output} {
    set key [list $side $direction]
    if {![dict exists $summary "$key compared"]} {
      continue
    }
    set over [expr {[dict exists $summary "$key over"] ? [dict get $summary "$key over"] : 0}]
    puts [format "%-5s %-9s %8d %8d %9.2f ps  %s" $side $direction [dict get $summary "$key compared"] \
            $over [dict get $summary "$key worst"] [dict get $summary "$key port"]]
  }
}
puts ""
puts [format "%-5s %-34s %10s %10s %10s" side port flat model difference]
foreach row [lrange [lsort -real -decreasing -index 0 $differences] 0 19] {
  lassign $row magnitude side name flat_value model_value
  puts [format "%-5s %-34s %10.2f %10.2f %10.2f" $side $name $flat_value $model_value \
          [expr {$model_value - $flat_value}]]
}

puts ""
foreach key {{max input} {min input} {max output} {min output}} {
  if {![dict exists $summary "$key compared"]} {
    puts "FAIL $corner: no [lindex $key 1] port has a [lindex $key 0] slack to compare"
    exit 1
  }
}
if {$failures} {
  puts "FAIL $corner: $failures port slacks off by more than $tolerance ps or missing"
  exit 1
}
puts "check_handoff_liberty: passed at $corner, setup and hold at inputs and outputs within $tolerance ps"

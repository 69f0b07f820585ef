# ============================================================================
# report_test_inputs.tcl : scan_en and reset pin slack on a placement or global route
# ============================================================================

set mode   $::env(SDC_MODE)
set placed $::env(LAYOUT_ODB)
foreach file [list $placed constraints/$mode.sdc] {
  if {![file exists $file]} {
    puts "FAIL $mode: $file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach view [concat \
      [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${tag}_nldm_*.lib*] \
      $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x34.lib] {
    read_liberty -corner $corner $view
  }
}
# REPORT_VIEW grt times a database after the global route instead, with
# propagated clocks and the route's parasitics on the flow's fitted layer
# RC (flow/layer_rc.tcl).
set view [expr {[info exists ::env(REPORT_VIEW)] ? $::env(REPORT_VIEW) : "placement"}]
# With the tree built, the port budgets of the SDC refer to the clock's
# mean arrival at the registers (signoff's sdc.tcl), as in sign-off.
if {$view eq "grt"} {
  set ::clock_tree_built 1
}
read_db $placed
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
if {$view eq "grt"} {
  if {![grt::have_routes]} {
    puts "FAIL $mode: $placed holds no global route"
    exit 1
  }
  source flow/layer_rc.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$view eq "placement"} {
  estimate_parasitics -placement
} else {
  puts "FAIL $mode: REPORT_VIEW is $view, not placement or grt"
  exit 1
}

# ----------------------------------------------------------------------------
# Slack from each pin
# ----------------------------------------------------------------------------

# The clocks are ideal on a placement, so every figure there leaves out the
# tree; on a global route they are propagated.
proc worst {from min_max corner} {
  set ends [find_timing_paths -from [get_ports $from] -path_delay $min_max -corner $corner \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "no timed path"
  }
  set end [lindex $ends 0]
  return [format "%.1f ps at %s" [get_property $end slack] [get_full_name [$end pin]]]
}

set failed 0
foreach from $::env(REPORT_PORTS) {
  foreach corner {ss ff} {
    foreach min_max {max min} {
      set text [worst $from $min_max $corner]
      if {$text eq "no timed path"} {
        set failed 1
      }
      puts [format "%-8s %-10s %s %-5s %s" $mode $from [string toupper $corner] \
              [expr {$min_max eq "max" ? "setup" : "hold"}] $text]
    }
  }
}

# Each hold or removal endpoint of a reset pin, at both corners
foreach from $::env(REPORT_PORTS) {
  if {$from eq "scan_en"} {
    continue
  }
  foreach corner {ss ff} {
    foreach end [find_timing_paths -from [get_ports $from] -path_delay min -corner $corner \
                   -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      puts [format "%-8s %-10s %s hold  %7.1f ps at %s" $mode $from [string toupper $corner] \
              [get_property $end slack] [get_full_name [$end pin]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Arrival of scan_en
# ----------------------------------------------------------------------------

# The latest arrival at an SE pin, with the port's input delay, and the
# share of it inside the block.
if {"scan_en" in $::env(REPORT_PORTS)} {
  set port_delay [expr {0.4 * [get_property [get_clocks clk] period]}]
  foreach corner {ss ff} {
    set latest 0.0
    set latest_pin -
    set count 0
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay max -corner $corner \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr count
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name [$end pin]]
      }
    }
    puts [format "%-8s scan_en    %s arrival %.1f ps (%.1f ps inside the block) at %s, latest of %d endpoints" \
            $mode [string toupper $corner] $latest [expr {$latest - $port_delay}] $latest_pin $count]
  }
}

if {$failed} {
  puts "FAIL $mode: a pin has no timed path"
  exit 1
}

# ============================================================================
# eco_check.tcl : what the routed block leaves for the ECO in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set mode       $::env(ECO_CHECK_MODE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_CHECK_SDC)
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
  }
} else {
  read_spef $source_dir/6_final.spef
}

set findings {}

# ----------------------------------------------------------------------------
# Slack and electrical
# ----------------------------------------------------------------------------

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0} {
  lappend findings [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  lappend findings [format "hold slack %.1f ps" $hold]
}

set slew        [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
# sta::max_fanout_violation_count stops the session (signal 11), so the
# fanout violators are counted from their report.
set report $::env(REPORTS_DIR)/6_eco_check_fanout_$mode.rpt
report_check_types -max_fanout -violators > $report
set file [open $report]
set fanout [regexp -all {\(VIOLATED\)} [read $file]]
close $file
foreach {count what} [list $slew slew $capacitance capacitance $fanout fanout] {
  if {$count > 0} {
    lappend findings "$count $what violations"
  }
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The limit applies at typical. The flow loads no typical view, so the
# slowest edge of both corners is held to it, which errs towards repair.
set clock_slew_limit 60.0
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set value [get_property $pin slew_max]
  if {$value ne "" && $value ne "INF" && $value > $clock_slew} {
    set clock_slew $value
  }
}
if {$clock_slew > $clock_slew_limit} {
  lappend findings [format "clock pin slew %.1f ps over %.1f ps" $clock_slew $clock_slew_limit]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A register on a port path must be clocked within 5% of the period (at
# least 30 ps) of its clock's mean arrival. The registers are the ends of
# timed paths from the inputs and the starts of up to 50 timed paths to each
# output, and arrivals are the late ones of both corners.
# Each list of path ends is read before the next search, which frees it.
proc port_cells_of {paths} {
  foreach path $paths {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $pin is_port]} {
        dict set ::port_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}
set port_cells {}
port_cells_of [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 1]
port_cells_of [find_timing_paths -to [all_outputs] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint]

set port_skew {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend arrivals [list [get_full_name [get_cells -of_objects $pin]] $arrival]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set limit [expr {max(0.05 * [get_property $clock period], 30.0)}]
  set worst 0.0
  set worst_cell -
  set worst_arrival 0.0
  foreach item $arrivals {
    lassign $item cell arrival
    if {[dict exists $port_cells $cell] && abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_cell $cell
      set worst_arrival $arrival
    }
  }
  lappend port_skew [format "%s %.1f ps (limit %.1f ps; %s at %.1f ps, mean %.1f ps)" \
                       $name $worst $limit $worst_cell $worst_arrival $mean]
  if {$worst > $limit} {
    lappend findings [format "port register skew %.1f ps on %s over %.1f ps" $worst $name $limit]
  }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set file [open $::env(ECO_CHECK_FILE) a]
puts $file [format "checked %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout, clock pin slew %.1f ps, port skew %s" \
              $mode $setup $hold $slew $capacitance $fanout $clock_slew [join $port_skew ", "]]
foreach finding $findings {
  puts $file "repair $mode: $finding"
}
close $file
puts "ECO check $mode: [expr {[llength $findings] ? [join $findings {, }] : {nothing to repair}}]"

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
# least 30 ps) of its clock's mean arrival, at every corner. The registers
# are those that sign-off's clocks check takes (its timing session, read on
# run rel2-base): the registers at the end of timed checks from the inputs
# that are not clocks, set_max_delay ends aside, and the registers that
# start the fan-in of the outputs that are not clocks. Each register's
# arrival and each clock's mean over all its registers, at each corner, come
# from sign-off's SDC helper, as the port budgets take them. (An earlier
# form took the late arrival of both corners together and only the starts
# of the 50 worst paths to each output; on run rel-2 it named
# u_vq.g_fields[0].mac_q[24] at 130.9 ps.)
source /opt/signoff/sdc.tcl
set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
    dict set port_cells [get_full_name [get_cells -of_objects [$path_end pin]]] 1
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![sta::is_clock [sta::get_port_pin_error port $port]]} {
    lappend outputs $port
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
if {![dict size $port_cells]} {
  utl::error FLW 942 "No port register found in mode $mode."
}

set port_skew {}
dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set limit [expr {max(0.05 * [get_property [get_clocks $name] period], 30.0)}]
  # ECO_PORT_SKEW_LIMIT (ps) replaces the limit, for scripts/eco_selftest.
  if {[info exists ::env(ECO_PORT_SKEW_LIMIT)]} {
    set limit $::env(ECO_PORT_SKEW_LIMIT)
  }
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  dict for {corner times} $sums {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set worst 0.0
    set worst_cell -
    set worst_arrival 0.0
    set count 0
    dict for {pin corners} $pins {
      set cell [get_full_name [$pin instance]]
      if {![dict exists $port_cells $cell]} {
        continue
      }
      incr count
      set arrival [expr {[dict get $corners $corner] * 1e12}]
      if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_cell $cell
        set worst_arrival $arrival
      }
    }
    lappend port_skew [format "%s %s %.1f ps (limit %.1f ps; %d port registers; %s at %.1f ps, mean %.1f ps)" \
                         $name $corner $worst $limit $count $worst_cell $worst_arrival $mean]
    if {$worst > $limit} {
      lappend findings [format "port register skew %.1f ps on %s at %s over %.1f ps" $worst $name $corner $limit]
    }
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

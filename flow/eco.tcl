# ============================================================================
# eco.tcl : setup and hold repair on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set spef       [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$source_dir/6_final.spef"}]

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

puts "Timing before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Buffers are kept, so that every net that loses a driver is one that the
# router sees as changed.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold  -hold_margin  $::env(HOLD_SLACK_MARGIN) -verbose

# Hold repair leaves endpoints that it cannot mend (RSZ-0064), mostly scan-in
# pins of gated registers whose driver also feeds a critical path. Each gets
# a buffer of its own at the pin, one a round, until it is met.
set delay_cell [get_lib_cells */BUFx2_ASAP7_75t_L]
set mended 0
for {set round 0} {$round < 8} {incr round} {
  set failing [find_timing_paths -path_delay min -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)]
  set pins {}
  foreach path $failing {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
  }
}
puts "ECO: $mended hold buffers at endpoint pins"

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets rerouted"

global_route -end_incremental

# The router stops at the flow's own pass limit, since it also reworks what
# the routed block left open.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

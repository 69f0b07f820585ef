# ============================================================================
# eco_route.tcl : routing of the nets that the ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/6_eco_repaired.odb
set block [ord::get_db_block]

proc eco_read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net changed where one of its cells is new, resized or moved since the
# routed block.
set before {}
set file [open $::env(RESULTS_DIR)/6_eco_before.tsv]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {![dict size $before]} {
  utl::error FLW 942 "No cells in 6_eco_before.tsv."
}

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

# ----------------------------------------------------------------------------
# Wires taken off
# ----------------------------------------------------------------------------

# ECO_ROUTE_SCOPE says which wires are taken off. With "all" (the default)
# every signal net is routed again, globally and in detail, as in the route
# stage. With "changed" only the changed nets lose their wires and the router
# keeps all others; in run eco-5b that router stopped three times on wires
# it kept (DRT-1231 twice in pass 2, a connectivity error, DRT-0206, after
# pass 3), where the route stage of flow-5b, routing every net from nothing,
# had not stopped.
#
# The wires come off before the global route, because the global router
# takes a net that still has wires as routed: it leaves that net's guides as
# they were and counts none of its usage. In trial 11 of run eco-5b, with
# the wires taken off after the global route, it routed 1,557 of 110,374
# nets at a usage of 5.4% (44.7% in the route stage of flow-5b); the other
# nets kept the route stage's guides, which do not reach the ECO's new and
# moved cells, and the router left 7,568 violations after pass 7 (3,020 in
# the route stage of flow-5b).
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "all"}]
if {$scope ni {all changed}} {
  utl::error FLW 945 "ECO_ROUTE_SCOPE is $scope, not all or changed."
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$scope eq "changed" && ![dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $changed] nets changed; wires of $rerouted nets taken off (scope $scope)"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The nets without wires are routed globally again, with the route stage's
# capacities and arguments. The incremental global route would not serve: it
# marks only nets that it routed in the same session, and the repair ran in
# another.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router stops at the flow's own pass limit, since it also reworks what
# the routed block left open.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# The router can stop in its later passes on a pin without an access point
# (DRT-1231), as it did at 70% of pass 2 in run eco-5b, on an untouched
# register beside the ECO's cells. A session does not free the router's
# memory after such a stop (37 GB held in trial 9), so each attempt is a
# session of its own (make eco-route). This one writes the stopped pin's
# cell to 6_eco_route_stops.txt; the next takes the wires off every net of
# each cell listed there and routes with another ordering seed, since with
# the same input and seed the router takes the same path to the same stop.
set stops_file $::env(RESULTS_DIR)/6_eco_route_stops.txt
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
if {$attempt > 1} {
  if {![file exists $stops_file]} {
    utl::error FLW 943 "Attempt $attempt of the ECO router without $stops_file."
  }
  foreach name [split [string trim [eco_read_text $stops_file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 944 "No cell $name, listed in $stops_file."
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: wires of $name taken off after an earlier stop"
  }
  lappend route_args -or_seed [expr {$attempt * 17}]
} else {
  file delete $stops_file
}

if {[catch {detailed_route {*}$route_args} message]} {
  if {[string match *DRT-1231* $message]} {
    # The log may not yet hold the line when the error returns.
    after 5000
    set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco_route"}]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [eco_read_text $::env(LOG_DIR)/$stem.log]]
    if {[llength $pins]} {
      set file [open $stops_file a]
      puts $file [file dirname [lindex $pins end]]
      close $file
    }
  }
  error $message
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

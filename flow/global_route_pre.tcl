# ============================================================================
# global_route_pre.tcl : routing resources for signals
# ============================================================================

# ----------------------------------------------------------------------------
# Layer adjustments
# ----------------------------------------------------------------------------

# M2 holds most pin access, so it keeps a larger reserve than the stock 0.25,
# which eases detailed routing. M4 to M7 lose tracks to the grid's straps
# already, and give up less. M6 is the only horizontal layer over the macro
# row, where run flow-4 overflowed most, and no pin needs room on it, so it
# keeps the smallest reserve. (A region adjustment over the row lowered its
# capacity further rather than raising it.)
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# The tree builder gives its upper nets a non-default rule of double spacing.
# With it, run flow-4 overflowed by 91,250 after five passes, most of it
# in the keep-out, which the router used as the cheapest place to overflow
# once the band north of it was full. Without it, a trial route of the same
# database overflowed by 7,769 after five passes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off $cleared clock nets"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired after the tree and in the routed ECO, and the stage's own
# repair is off (SKIP_INCREMENTAL_REPAIR). Should it run, it takes only hold
# misses beyond 200 ps, since hold repair after the tree of flow-3 stalled on
# endpoints that it could not mend and added one buffer a pass without gain.
set ::env(HOLD_SLACK_MARGIN) -200

# ----------------------------------------------------------------------------
# Incremental routes
# ----------------------------------------------------------------------------

# The stock stage ends its incremental routes without -allow_congestion, so
# it stops (GRT-0116) on the overflow that GLOBAL_ROUTE_ARGS lets through to
# the detailed router. Each incremental end gets the option here.
if {[info commands ::ive_global_route] eq ""} {
  rename ::global_route ::ive_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::ive_global_route {*}$args]
  }
}

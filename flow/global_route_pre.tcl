# ============================================================================
# global_route_pre.tcl : routing resources for signals
# ============================================================================

# Wire estimates take the layer RC fitted to a routed block of this design
# (flow/layer_rc.tcl), for the repair after the global route.
source [file join [file dirname [info script]] layer_rc.tcl]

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
# Nets along the south edge
# ----------------------------------------------------------------------------

# A net whose pins lie on both sides of the key-fuse keep-out, all of them
# below its north side, leaves the global router no path within the net's
# box but through the keep-out. In run flow-6a, 268 such nets (the west
# skid buffer's inputs among them) gave most of the 3,042 overflows after
# five passes, inside the keep-out. Each gets a buffer north of the
# keep-out, which drives the pins on the far side from the driver. The
# buffers are spread along the keep-out's north side, a micron apart, in
# rows from 4 um north of it, out of the band whose horizontal tracks carry
# the nets round the keep-out (keepout_gates.tcl).
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set keepout_x0 [expr {[$die xMin] + round([$die dx] / 3.0)}]
set keepout_x1 [expr {$keepout_x0 + round([$die dx] / 4.0)}]
set keepout_y1 [expr {[$die yMin] + round([$die dy] / 5.0)}]
set detour_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

set detours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set west   {}
  set east   {}
  set top    0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set top [expr {max($top, $y)}]
    if {[$iterm isOutputSignal]} {
      set driver $x
    } elseif {$x < $keepout_x0} {
      lappend west $iterm
    } elseif {$x > $keepout_x1} {
      lappend east $iterm
    }
  }
  if {$driver eq "" || $top >= $keepout_y1} {
    continue
  }
  if {$driver < $keepout_x0 && [llength $east]} {
    lappend detours [list $net $east]
  } elseif {$driver > $keepout_x1 && [llength $west]} {
    lappend detours [list $net $west]
  }
}

set per_row [expr {($keepout_x1 - $keepout_x0) / $micron - 2}]
set index 0
foreach detour $detours {
  lassign $detour net far
  set buffer [odb::dbInst_create $block $detour_cell keepout_detour_$index]
  set output [odb::dbNet_create $block keepout_detour_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {$keepout_x0 + (1 + $index % $per_row) * $micron}]
  set y [expr {$keepout_y1 + (4 + $index / $per_row) * $micron}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Nets buffered north of the keep-out: $index"
if {$index} {
  global_connect
  detailed_placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired after the tree and in the routed ECO. The stage takes
# only hold misses beyond 200 ps, since hold repair after the tree of flow-3
# stalled on endpoints that it could not mend and added one buffer a pass
# without gain.
set ::env(HOLD_SLACK_MARGIN) -200

# Setup is repaired to no margin on these parasitics, since they already
# follow the routes, and the repair stops after 400 iterations. In run
# flow-6d it reached -41.5 ps at iteration 218, from -241.6 ps, and then ran
# for over 500 more without a gain in WNS. What is left goes to the ECO on
# the routed block.
set ::env(SETUP_SLACK_MARGIN) 0
if {[info commands ::ive_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::ive_repair_timing_helper
  proc ::repair_timing_helper {args} {
    return [::ive_repair_timing_helper -max_iterations 400 {*}$args]
  }
}

# Slew on these parasitics reads about a quarter below the routed block's.
# Of the 324 nets over 320 ps at SS on the routed block of run rel-1, 256
# had 250 to 320 ps here and 39 were over already, after the setup repair
# had taken out 16 buffers. The slew repair therefore leaves a margin of
# 25%, and the setup repair keeps every buffer.
set ::env(SLEW_MARGIN)         25
set ::env(SKIP_BUFFER_REMOVAL) 1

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

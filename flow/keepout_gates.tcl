# ============================================================================
# keepout_gates.tcl : nets routed through the key-fuse keep-out
# ============================================================================

# A net with pins south-west of the keep-out and pins north of it (or
# south-east) has a bounding box that covers part of the keep-out, whose
# routing capacity is 0. Where the legal path round the corner is full, the
# global router takes the shorter one through the keep-out, and the detailed
# router then cannot follow its guides there. Each such net is split at
# buffers outside the keep-out's north-west and north-east corners, so
# that no part of it has a box over the keep-out, and is routed again.
# A net whose pins all lie north of the keep-out cannot be split, and is
# routed again as it stands, on the congestion left by the others.
# Sourced by global_route_post.tcl, in the session of the global route.
# ORFS sources hooks inside a procedure, so the script keeps its state in a
# namespace of its own.
namespace eval keepout_gates {
  # Declared first, so that no global of the same name is written instead
  foreach name {block micron die keepout_x0 keepout_x1 keepout_y1 inner inside_x0 inside_x1
                inside_y1 gate_signal gate_clock gate_count rounds round nets split again left} {
    variable $name
  }

  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set keepout_x0 [expr {[$die xMin] + round([$die dx] / 3.0)}]
  set keepout_x1 [expr {$keepout_x0 + round([$die dx] / 4.0)}]
  set keepout_y1 [expr {[$die yMin] + round([$die dy] / 5.0)}]

  # Guides in the gcells along the keep-out's edges are legal, since those
  # gcells keep part of their capacity. One gcell in from each open side
  # counts as inside.
  set inner [expr {round(0.6 * $micron)}]
  set inside_x0 [expr {$keepout_x0 + $inner}]
  set inside_x1 [expr {$keepout_x1 - $inner}]
  set inside_y1 [expr {$keepout_y1 - $inner}]

  set gate_signal [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set gate_clock  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  proc keepout_nets {} {
    foreach name {block inside_x0 inside_x1 inside_y1} {
      variable $name
    }
    set nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] > $inside_x0 && [$box xMin] < $inside_x1 && [$box yMin] < $inside_y1} {
          lappend nets $net
          break
        }
      }
    }
    return $nets
  }

  # South-west, south-east or north of the keep-out
  proc keepout_side {x y} {
    foreach name {keepout_x0 keepout_x1 keepout_y1} {
      variable $name
    }
    if {$y >= $keepout_y1} {
      return N
    }
    return [expr {$x < $keepout_x0 ? "SW" : "SE"}]
  }

  # A buffer at a corner gate, its input on net, driving a new net
  proc keepout_gate {net corner} {
    foreach name {block micron keepout_x0 keepout_x1 keepout_y1 gate_signal gate_clock gate_count} {
      variable $name
    }
    set index $gate_count($corner)
    incr gate_count($corner)
    set name keepout_gate_[string tolower $corner]_$index
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set buffer [odb::dbInst_create $block [expr {$clock ? $gate_clock : $gate_signal}] $name]
    set output [odb::dbNet_create $block ${name}_net]
    if {$clock} {
      $output setSigType CLOCK
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    # Gates fill a square outside the corner, 8 a row, a micron apart. The
    # square starts 4 um north of the keep-out: on rel-3's global route, gates
    # 1.5 um north of it left the nets between them in the band along the
    # keep-out's north side, whose horizontal tracks the nets round the
    # keep-out fill, and the router ran 10 of those nets through the keep-out.
    set column [expr {$index % 8}]
    set row    [expr {$index / 8}]
    set y [expr {$keepout_y1 + round((4 + $row) * $micron)}]
    if {$corner eq "NW"} {
      set x [expr {$keepout_x0 - round((2.5 + $column) * $micron)}]
    } else {
      set x [expr {$keepout_x1 + round((1.5 + $column) * $micron)}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
  }

  proc keepout_split {net} {
    set driver ""
    set sinks [dict create SW {} SE {} N {}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set side [keepout_side $x $y]
      if {[$iterm isOutputSignal]} {
        set driver $side
      } else {
        dict lappend sinks $side $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set box  [$bterm getBBox]
      set side [keepout_side [$box xCenter] [$box yCenter]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $side
      } else {
        # Ports stay on the net that the driver drives
        if {$driver eq ""} {
          return 0
        }
      }
    }
    if {$driver eq ""} {
      return 0
    }

    # Each far side gets its sinks from a gate, the south side across the
    # keep-out through both gates
    set moved 0
    set north_net ""
    foreach side {N SW SE} {
      set far [dict get $sinks $side]
      if {$side eq $driver || ![llength $far]} {
        continue
      }
      if {$driver eq "N"} {
        set target [keepout_gate $net [expr {$side eq "SW" ? "NW" : "NE"}]]
      } elseif {$side eq "N"} {
        if {$north_net eq ""} {
          set north_net [keepout_gate $net [expr {$driver eq "SW" ? "NW" : "NE"}]]
        }
        set target $north_net
      } else {
        if {$north_net eq ""} {
          set north_net [keepout_gate $net [expr {$driver eq "SW" ? "NW" : "NE"}]]
        }
        set target [keepout_gate $north_net [expr {$side eq "SW" ? "NW" : "NE"}]]
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $target
      }
      incr moved [llength $far]
    }
    return $moved
  }

  # ----------------------------------------------------------------------------
  # Split and route again
  # ----------------------------------------------------------------------------

  set gate_count(NW) 0
  set gate_count(NE) 0
  set rounds [expr {[info exists ::env(KEEPOUT_GATE_ROUNDS)] ? $::env(KEEPOUT_GATE_ROUNDS) : 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [keepout_nets]
    puts "Keep-out gates, round $round: [llength $nets] nets with guides inside the keep-out"
    if {![llength $nets]} {
      break
    }
    global_route -start_incremental
    set split 0
    set again 0
    foreach net $nets {
      if {[keepout_split $net]} {
        incr split
      } else {
        # A sink taken off and put back marks the net for the incremental route
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
            incr again
            break
          }
        }
      }
    }
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_keepout_$round.rpt
    puts "Keep-out gates, round $round: $split nets split, $again routed again, gates NW $gate_count(NW), NE $gate_count(NE)"
    if {!$split && !$again} {
      break
    }
  }
  set left [llength [keepout_nets]]
  puts "Keep-out gates: $left nets with guides inside the keep-out at the end"
}

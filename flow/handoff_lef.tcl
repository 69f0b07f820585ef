# ============================================================================
# handoff_lef.tcl : abstract of the final block
# ============================================================================

set lef     $::env(HANDOFF_LEF)
set keepout $::env(HANDOFF_KEEPOUT)
if {$keepout ni {open blocked}} {
  utl::error FLW 950 "HANDOFF_KEEPOUT is $keepout, expected open or blocked."
}

read_db $::env(HANDOFF_DB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The block's routing layers are covered whole, the M8 and M9 grid included.
write_abstract_lef -bloat_occupied_layers $lef.cover
if {$keepout eq "blocked"} {
  file rename -force $lef.cover $lef
  exit
}

# ----------------------------------------------------------------------------
# Key-fuse keep-out
# ----------------------------------------------------------------------------

# The chip places its fuse bank in the keep-out and wires it on M1 to M7
# there (IVE design specification, section 7.2), so those layers are opened
# over the keep-out. Any block wire that crosses it stays obstructed.
# The soft blockages of density 30 round the keep-out are the floorplan's
# halo for the placer, and are passed over.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blockages $blockage
  }
}
if {[llength $blockages] != 1} {
  utl::error FLW 951 "Expected the keep-out as the one hard placement blockage, found [llength $blockages]."
}
set box [[lindex $blockages 0] getBBox]
set keepout_x0 [$box xMin]
set keepout_y0 [$box yMin]
set keepout_x1 [$box xMax]
set keepout_y1 [$box yMax]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$keepout_y0 != $die_y0} {
  utl::error FLW 952 "The keep-out does not lie on the south edge."
}

# The keep-out's own routing obstructions are taken out in memory, so that
# the shape abstract below holds only the block's wires.
set open_layers {M1 M2 M3 M4 M5 M6 M7}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] in $open_layers &&
      [$shape xMin] == $keepout_x0 && [$shape yMin] == $keepout_y0 &&
      [$shape xMax] == $keepout_x1 && [$shape yMax] == $keepout_y1} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $lef.shapes

# Block shapes inside the keep-out, clipped to it, by layer
proc to_micron {value} {
  return [format %.3f [expr {double($value) / $::micron}]]
}

set crossing {}
set file [open $lef.shapes]
set layer ""
set in_obstruction 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && $layer in $open_layers &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    set x0 [expr {max(round($x0 * $micron), $keepout_x0)}]
    set y0 [expr {max(round($y0 * $micron), $keepout_y0)}]
    set x1 [expr {min(round($x1 * $micron), $keepout_x1)}]
    set y1 [expr {min(round($y1 * $micron), $keepout_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      dict lappend crossing $layer [list $x0 $y0 $x1 $y1]
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Abstract with the keep-out open
# ----------------------------------------------------------------------------

# The whole-die rectangle of each open layer becomes three around the
# keep-out, and the crossing wires follow it.
set around [list \
  [list $die_x0     $die_y0     $keepout_x0 $die_y1] \
  [list $keepout_x1 $die_y0     $die_x1     $die_y1] \
  [list $keepout_x0 $keepout_y1 $keepout_x1 $die_y1]]

set source [open $lef.cover]
set target [open $lef w]
set layer ""
set in_obstruction 0
set opened {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && $layer in $open_layers &&
            [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] &&
            round($x0 * $micron) == $die_x0 && round($y0 * $micron) == $die_y0 &&
            round($x1 * $micron) == $die_x1 && round($y1 * $micron) == $die_y1} {
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    set rectangles $around
    if {[dict exists $crossing $layer]} {
      lappend rectangles {*}[dict get $crossing $layer]
    }
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      puts $target "${indent}RECT  [to_micron $x0] [to_micron $y0] [to_micron $x1] [to_micron $y1] ;"
    }
    lappend opened $layer
    continue
  }
  puts $target $line
}
close $source
close $target

if {[lsort $opened] ne [lsort $open_layers]} {
  utl::error FLW 953 "Opened the keep-out on [lsort $opened] only, expected [lsort $open_layers]."
}
foreach layer $open_layers {
  set count [expr {[dict exists $crossing $layer] ? [llength [dict get $crossing $layer]] : 0}]
  puts [format "Keep-out %s: %d obstructions of block wires" $layer $count]
}
file delete $lef.cover $lef.shapes

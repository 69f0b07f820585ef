# ============================================================================
# floorplan_budget.tcl : geometry dump for the floorplan budget
# ============================================================================

# Reads one database and writes its outline, track grids, macros,
# obstructions, supply straps, nets and cells as plain records, one a line.
# The counting is done by scripts/floorplan_budget.

set db_file  $::env(BUDGET_DB)
set out_file $::env(BUDGET_OUT)
read_db $db_file

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set out    [open $out_file w]

proc box {b} {
  return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

# ----------------------------------------------------------------------------
# Layers and track grids
# ----------------------------------------------------------------------------

foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set dir   [$layer getDirection]
  puts $out "layer $name $dir [$layer getPitch] [$layer getWidth] [$layer getSpacing]"
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "No track grid on $name"
  }
  if {$dir eq "HORIZONTAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      puts $out "track $name [$grid getGridPatternY $i]"
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      puts $out "track $name [$grid getGridPatternX $i]"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros and obstructions
# ----------------------------------------------------------------------------

# Each macro obstruction is taken as the whole macro box on its layer, which
# holds for the fakeram views. Any other shape stops the dump.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]]"
  foreach obs [$master getObstructions] {
    if {[$obs xMin] != 0 || [$obs yMin] != 0 ||
        [$obs xMax] != [$master getWidth] || [$obs yMax] != [$master getHeight]} {
      error "[$master getName] has an obstruction smaller than the macro"
    }
    puts $out "obstruction [[$obs getTechLayer] getName] [box [$inst getBBox]]"
  }
}
foreach obs [$block getObstructions] {
  set b [$obs getBBox]
  puts $out "obstruction [[$b getTechLayer] getName] [box $b]"
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    puts $out "keepout [box [$blockage getBBox]]"
  }
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      if {$name in {M2 M3 M4 M5 M6 M7}} {
        puts $out "strap $name [box $wire]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Signal nets and cells
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  puts $out "net [$net getName] $terms [box [$net getTermBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  puts $out "cell [$inst getName] [$master getName] $area [box [$inst getBBox]]"
}

puts $out "end"
close $out

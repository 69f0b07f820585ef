# ============================================================================
# check_placed.tcl : placed design against the floorplan targets
# ============================================================================

set failures 0
proc fail {section message} {
  global failures
  puts "FAIL $section: $message"
  incr failures
}
proc um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

foreach name {PLACED_ODB SYNTH_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name is not set or missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $key]} {
    puts "FAIL settings: $key is not in flow/config.mk"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_block [[$synth_db getChip] getBlock]
set micron [$synth_block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_data_w([01])_([0-3])\M} $name -> way slice] &&
      [[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict set macros data_w${way}_$slice $inst
  } elseif {[regexp {u_tag_w([01])\M} $name -> way] &&
            [[$inst getMaster] getName] eq "fakeram7_256x34"} {
    dict set macros tag_w$way $inst
  } else {
    fail macros "$name is not a data or tag macro of the plan"
  }
}

# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------

# PLACED_FAULT damages the design in memory, to show that the check fails.
if {[info exists ::env(PLACED_FAULT)]} {
  switch $::env(PLACED_FAULT) {
    macro {
      [dict get $macros data_w0_0] setPlacementStatus PLACED
      [dict get $macros data_w0_0] setOrient R0
    }
    pin {
      set box [lindex [[lindex [[$block findBTerm line_in_valid] getBPins] 0] getBoxes] 0]
      set pin [lindex [[$block findBTerm line_in_valid] getBPins] 0]
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_destroy $box
      set x [expr {[$die xMin] + [$die dx] / 10}]
      odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $height}] [expr {[$die yMin] + $width}]
    }
    keepout {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
          $inst setLocation [expr {[$die xMin] + [$die dx] * 11 / 24}] [expr {[$die yMin] + [$die dy] / 10}]
          break
        }
      }
    }
    layers {
      dict set settings MAX_ROUTING_LAYER M8
    }
    supply {
      [[dict get $macros tag_w1] findITerm VDD] disconnect
    }
    slvt {
      set db [ord::get_db]
      foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
          set master [$db findMaster $twin]
          if {$master ne "NULL"} {
            $inst swapMaster $master
          }
        }
      }
    }
    default {
      puts "FAIL inputs: unknown PLACED_FAULT $::env(PLACED_FAULT)"
      exit 1
    }
  }
  puts "Fault applied: $::env(PLACED_FAULT)"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set macro_area 0.0
foreach inst [dict values $macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}
set core_area   [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set utilization [expr {$synth_area / $core_area}]
set aspect      [expr {double([$die dx]) / [$die dy]}]
if {abs($utilization - 0.54) > 0.005} {
  fail outline "utilization at the floorplan [format %.4f $utilization], target 0.54"
}
if {abs($aspect - 1.3) > 0.005} {
  fail outline "die aspect [format %.4f $aspect], target 1.3"
}
puts [format "Outline: die %s x %s um, core %s x %s um, utilization %.2f%%, aspect %.3f" \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}] $aspect]

# ----------------------------------------------------------------------------
# Key-fuse keep-out
# ----------------------------------------------------------------------------

set keepout_x0 [expr {[$die xMin] + round([$die dx] / 3.0)}]
set keepout_x1 [expr {$keepout_x0 + round([$die dx] / 4.0)}]
set keepout_y0 [$die yMin]
set keepout_y1 [expr {[$die yMin] + round([$die dy] / 5.0)}]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box xMax] >= $keepout_x1 &&
      [$box yMin] <= $keepout_y0 && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  fail keepout "no hard placement blockage covers the keep-out"
}

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_x0 &&
        [$box xMax] >= $keepout_x1 && [$box yMin] <= $keepout_y0 && [$box yMax] >= $keepout_y1} {
      set obstructed 1
    }
  }
  if {!$obstructed} {
    fail keepout "no routing obstruction covers the keep-out on $layer"
  }
}

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    fail keepout "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    fail keepout "row [$row getName] crosses the keep-out"
  }
}

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set segment [$shape cget -shape]
      if {[$segment xMin] < $keepout_x1 && [$segment xMax] > $keepout_x0 &&
          [$segment yMin] < $keepout_y1 && [$segment yMax] > $keepout_y0} {
        fail keepout "net [$net getName] is routed through the keep-out"
      }
    }
  }
}
puts "Keep-out: ([um $keepout_x0] [um $keepout_y0]) to ([um $keepout_x1] [um $keepout_y1]) um, $wired routed signal nets"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set order {data_w0_0 data_w1_0 data_w0_1 data_w1_1 tag_w0 tag_w1 data_w0_2 data_w1_2 data_w0_3 data_w1_3}
foreach key $order {
  if {![dict exists $macros $key]} {
    fail macros "no instance for u_$key"
  }
}

if {[dict size $macros] == 10} {
  set grid  [$tech getManufacturingGrid]
  set track [[$tech findLayer M4] getPitch]
  set row_south [[[dict get $macros data_w0_0] getBBox] yMin]
  set previous ""
  foreach key $order {
    set inst [dict get $macros $key]
    set box  [$inst getBBox]
    set name [$inst getName]
    set want [expr {[string match *w0* $key] ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      fail macros "$name is [$inst getOrient], the plan has $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail macros "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail macros "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail macros "$name is off the manufacturing grid"
    }
    set gap [expr {[$core yMax] - [$box yMax]}]
    if {[string match data* $key] && ($gap < 0 || $gap >= $track)} {
      fail macros "$name is [um $gap] um from the north edge of the core"
    }
    if {[$box yMin] != $row_south} {
      fail macros "$name is not on the south edge of the macro row"
    }
    if {$previous ne "" && [$box xMin] < [[[dict get $macros $previous] getBBox] xMax]} {
      fail macros "$name overlaps or precedes u_$previous"
    }
    set previous $key
  }

  foreach {west east} {data_w0_0 data_w1_0 data_w0_1 data_w1_1 tag_w0 tag_w1
                       data_w0_2 data_w1_2 data_w0_3 data_w1_3} {
    set channel [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]
    if {$channel < 5 * $micron} {
      fail macros "channel between u_$west and u_$east is [um $channel] um"
    }
  }

  set tag_centre  [expr {([[[dict get $macros tag_w0] getBBox] xMin] + [[[dict get $macros tag_w1] getBBox] xMax]) / 2}]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
  if {abs($tag_centre - $core_centre) > $micron} {
    fail macros "tag pair centred at [um $tag_centre] um, core centre [um $core_centre] um"
  }
  puts "Macros: row from [um $row_south] to [um [$core yMax]] um, tag pair centred at [um $tag_centre] um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides {
  west  {layers {M4 M6} patterns {line_in_* md_rsp_* md_req_*}}
  east  {layers {M4 M6} patterns {line_out_* poison_* commit_*}}
  north {layers {M5 M7} patterns {inv_* reg_* test_mode scan_* tck tms tdi tdo trst_n clk rst_n}}
}
set counts {west 0 east 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {candidate rule} $sides {
    foreach pattern [dict get $rule patterns] {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    fail pins "$name belongs to no interface edge"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail pins "$name has no pin"
    continue
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] eq "NONE"} {
      fail pins "$name is not placed"
      continue
    }
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [dict get $sides $side layers]} {
        fail pins "$name is on $layer, the $side edge uses [dict get $sides $side layers]"
      }
      set edge ""
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {$edge ne $side} {
        fail pins "$name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, its interface is $side"
      }
      if {$side in {west east} && [dict size $macros] == 10 && [$box yMax] > $row_south} {
        fail pins "$name is beside the macro row"
      }
    }
  }
  dict incr counts $side
}
puts "Pins: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[dict get $settings $key] ni $allowed} {
    fail layers "$key is [dict get $settings $key], signals stay on M1 to M7"
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the plan routes up to M7"
}
foreach layer [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]] {
  if {$layer ni $allowed} {
    fail layers "pin layer $layer in the flow settings"
  }
}
set top [$block getMaxRoutingLayer]
if {$top > 0 && [[$tech findRoutingLayer $top] getName] ni $allowed} {
  fail layers "the database routes signals up to [[$tech findRoutingLayer $top] getName]"
}

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {!$logic_cells} {
  fail vt "no standard cells found"
} else {
  set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
  puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_cells $logic_cells $slvt_share]
  if {$slvt_share > 35.0} {
    fail vt [format "SLVT share %.1f%% of cells, at most 35%%" $slvt_share]
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 20} {
  fail supply "[expr {$open - 20}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "check_power_grid on $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: every floorplan target met"

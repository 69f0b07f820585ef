# ============================================================================
# cts_post.tcl : SRAM clocks, port budgets and timing repair
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Leaf nets of the tree below a clock net, through tree buffers only. A clock
# gate starts another clock, so its output is never followed.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each SRAM gets a buffer of its own, fed from the net that feeds the nearest
# leaf buffer, so that it sits at the registers' depth of the tree. A leaf
# net of its own would carry a long wire, since no register lies over the
# macro row.
set db         [ord::get_db]
set clock_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set sram_index 0
foreach item $::sram_clock_pins {
  lassign $item name root_name
  set inst  [$block findInst $name]
  set pin   [$inst findITerm clk]
  set root  [$block findNet $root_name]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best ""
  foreach leaf [clock_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $driver]
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No register tree below $root_name for $name."
  }
  set leaf_buffer [[lindex $best 1] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  # The buffer goes into the channel that the clock pin faces.
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMax] + $micron}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $micron - [$clock_cell getWidth]}]
  }
  set buffer [odb::dbInst_create $block $clock_cell sram_clkbuf_$sram_index]
  set net    [odb::dbNet_create $block sram_clk_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s from %s through sram_clkbuf_%d" $name [$feed getName] $sram_index]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Spread leaf nets
# ----------------------------------------------------------------------------

# The registers behind one clock gate of a fetch table or queue entry lie
# wherever their fields are read, and the tree builder gives such a gate a
# few leaf nets up to 155 um across. In run flow-5b those nets gave 251
# register clock pins over 60 ps of slew at TT (409 ps worst). Each leaf net
# whose registers spread wider than leaf_span is cut in the widest gap
# along its longer side until each group fits, and every group gets a
# buffer of its own at its centre. So does a compact group far from the
# net's driver.
set leaf_span 24.0

proc sink_groups {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index  [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set cut    1
  set widest 0.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut    $i
    }
  }
  return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                 [sink_groups [lrange $sorted $cut end] $span]]
}

set split_nets    0
set split_buffers 0
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [sink_groups $sinks $leaf_span]
  if {[llength $groups] < 2} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set reach [expr {abs($x / $count - $driver_x / $micron) + abs($y / $count - $driver_y / $micron)}]
    if {$reach <= $leaf_span / 2} {
      continue
    }
  }
  incr split_nets
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set count  [llength $group]
    set buffer [odb::dbInst_create $block $clock_cell leafbuf_$split_buffers]
    set leaf   [odb::dbNet_create $block leafclk_$split_buffers]
    $leaf setSigType [$net getSigType]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {round($x / $count * $micron)}] [expr {round($y / $count * $micron)}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
}
puts "Leaf nets split: $split_nets, with $split_buffers buffers"

# ----------------------------------------------------------------------------
# Long tree nets
# ----------------------------------------------------------------------------

# A tree buffer that feeds several buffers across a wide box carries a long,
# loaded wire that the placement estimate reads at about half its routed
# delay. In run rel-1 the forward path's west gate fed 16 leaf buffers over
# 119 x 36 um from one buffer, and the routed clock reached the west port
# registers 165 ps after the mean, where the tree had them within 35 ps.
# Such a net's buffer loads are grouped as the leaf nets are, and each group
# of two or more gets a buffer of its own at its centre.
set branch_span 60.0
set branch_nets    0
set branch_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  set xs [list [expr {double($driver_x) / $micron}]]
  set ys [list [expr {double($driver_y) / $micron}]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    lappend xs [expr {double($x) / $micron}]
    lappend ys [expr {double($y) / $micron}]
  }
  if {[llength $sinks] < 3} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $branch_span} {
    continue
  }
  set groups [sink_groups $sinks [expr {$branch_span / 2}]]
  if {[llength $groups] < 2} {
    continue
  }
  incr branch_nets
  foreach group $groups {
    if {[llength $group] < 2} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set count  [llength $group]
    set buffer [odb::dbInst_create $block $clock_cell branchbuf_$branch_buffers]
    set branch [odb::dbNet_create $block branchclk_$branch_buffers]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {round($x / $count * $micron)}] [expr {round($y / $count * $micron)}]
    $buffer setPlacementStatus PLACED
    incr branch_buffers
  }
}
puts "Long tree nets split: $branch_nets, with $branch_buffers buffers"

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Arrivals on the built tree
# ----------------------------------------------------------------------------

# The placement constraints stay loaded until the tuning below is done. The
# port budgets take their reference pin from the arrivals when the
# constraints are read again, and that must see the final tree.
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc corner_by_mean {means pick} {
  set sorted [lsort -real -stride 2 -index 1 $means]
  return [lindex $sorted [expr {$pick eq "slow" ? "end-1" : 0}]]
}

# Buffer chain from net to sinks
proc clock_chain {net sinks count x y} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  for {set i 0} {$i < $count} {incr i} {
    set index  [incr ::clock_tune_buffers]
    set buffer [odb::dbInst_create $block $master clktune_$index]
    set out    [odb::dbNet_create $block clktune_net_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc clock_pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set ::clock_tune_buffers 0

# ----------------------------------------------------------------------------
# Fetch table compare flops
# ----------------------------------------------------------------------------

# A slot's value entries sit behind the slot's clock gate and were clocked
# 109 ps before its compare flop in the hold check at FF (run flow-6d). Hold
# repair put delay cells into the compare logic until setup from the walk
# stopped it at -30.5 ps (RSZ-0064). The compare flop loads in the cycles
# where the entries hold, so it cannot take their gated clock, and moving
# it earlier costs setup on the walk paths. The entries' branch is delayed
# at the gate output instead, until the earliest entry lies within
# compare_skew of the compare flop at the fast corner. The compare logic
# (85 ps at FF) covers the rest. The entries are not moved further, since
# each ps costs hold at their inputs from the response registers.
set compare_skew 20e-12
set stage_fast   11e-12

# Slots
array set compare_flops {}
array set value_gates   {}
array set value_entries {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_fetch\.compare_ok\[(\d+)\]} $name -> slot]} {
    set compare_flops($slot) [$inst getName]
  } elseif {[regexp {^u_fetch\.g_value\[(\d+)\]\.u_cg_value\.u_icg$} $name -> slot]} {
    set value_gates($slot) $inst
  } elseif {[regexp {^u_fetch\.g_value\[(\d+)\]\.value_q} $name -> slot]} {
    lappend value_entries($slot) [$inst getName]
  }
}
if {![array size compare_flops] || [array size compare_flops] != [array size value_gates]
    || [array size compare_flops] != [array size value_entries]} {
  utl::error FLW 932 "Fetch slots: [array size compare_flops] compare flops, [array size value_gates] value gates, [array size value_entries] value groups."
}

# Entry delay
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [register_arrivals] arrivals means
  set fast    [corner_by_mean $means fast]
  set delayed 0
  set worst   -1.0
  foreach slot [lsort -integer [array names compare_flops]] {
    set first 1.0
    foreach entry $value_entries($slot) {
      set first [expr {min($first, [dict get $arrivals $entry $fast])}]
    }
    set skew  [expr {[dict get $arrivals $compare_flops($slot) $fast] - $first}]
    set worst [expr {max($worst, $skew)}]
    if {$skew <= $compare_skew + $stage_fast / 2} {
      continue
    }
    set gate  $value_gates($slot)
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set count [expr {max(1, round(($skew - $compare_skew) / $stage_fast))}]
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    clock_chain $gated $sinks $count $x $y
    incr delayed $count
  }
  puts [format "Fetch compare, pass %d: worst skew %.1f ps at %s, %d buffers added" \
          $pass [expr {$worst * 1e12}] $fast $delayed]
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set ports_reached [port_registers]

# Port registers must lie within 62.5 ps of the mean arrival at every
# corner. Those outside port_band at the slow corner are moved, in groups
# by clock net. This follows the fetch table's entries, which move the mean.
set port_band  35e-12
set stage_slow 16e-12

# The clock gate that a clock net lies behind, through tree buffers, if any
proc clock_gate_above {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Distance in microns from a point (database units) to the nearest pin of a
# net, which is about the wire that a new load on the net adds
proc pin_distance {net point} {
  lassign $point px py
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($micron)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [expr {$best eq "" ? 1e9 : $best}]
}
set hoist_reach $leaf_span

set hoisted {}
set too_far 0
set removed 0
set gates_hoisted 0
set delay_removed 0
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [register_arrivals] arrivals means
  set slow [corner_by_mean $means slow]
  set mean [dict get $means $slow]
  set early {}
  set late  {}
  set port_nets {}
  set low   0.0
  set high  0.0
  dict for {name corners} $arrivals {
    if {![dict exists $ports_reached [string map {\\ {}} $name]]} {
      continue
    }
    set offset [expr {[dict get $corners $slow] - $mean}]
    set low    [expr {min($low, $offset)}]
    set high   [expr {max($high, $offset)}]
    set iterm  [[$block findInst $name] findITerm CLK]
    dict lappend port_nets [[$iterm getNet] getName] $offset
    if {$offset < -$port_band} {
      dict lappend early [[$iterm getNet] getName] [list $iterm $offset]
    } elseif {$offset > $port_band} {
      dict lappend late [[$iterm getNet] getName] [list $iterm $offset]
    }
  }
  puts [format "Port registers, pass %d: %+.1f to %+.1f ps at %s, %d early nets, %d late nets" \
          $pass [expr {$low * 1e12}] [expr {$high * 1e12}] $slow [dict size $early] [dict size $late]]

  # Early groups
  set moves [dict size $early]
  dict for {net_name items} $early {
    set sinks  [lmap item $items {lindex $item 0}]
    set offset [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    set count  [expr {max(1, round(-$offset / $stage_slow))}]
    clock_chain [$block findNet $net_name] $sinks $count {*}[clock_pin_centre $sinks]
  }

  # The tree builder balances a clock gate against the ungated registers with
  # delay buffers ahead of its clock pin, without the gated branch's own
  # depth, so every register behind such a gate can come out late. In run
  # rel-3 five of them stood ahead of the response stage's line gate, whose
  # port registers were 86 ps late at SS. A gate whose port registers are all
  # late takes its clock from ahead of the nearest delay buffer, one buffer a
  # pass, and its registers' groups wait for the next pass.
  set gate_offsets {}
  dict for {net_name offsets} $port_nets {
    set gate [clock_gate_above [$block findNet $net_name]]
    if {$gate ne ""} {
      dict lappend gate_offsets [$gate getName] {*}$offsets
    }
  }
  set gated_late {}
  dict for {gate_name offsets} $gate_offsets {
    if {[tcl::mathfunc::min {*}$offsets] <= $port_band} {
      continue
    }
    set gate     [$block findInst $gate_name]
    set clock_in [$gate findITerm CLK]
    set driver   [net_driver [$clock_in getNet]]
    if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set delay [$driver getInst]
    set delay_net [[$delay findITerm Y] getNet]
    $clock_in disconnect
    $clock_in connect [[$delay findITerm A] getNet]
    dict set gated_late $gate_name 1
    incr gates_hoisted
    incr moves

    set loads 0
    foreach iterm [$delay_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      incr delay_removed
    }
  }

  # A late group is fed from the net above its driver's input, so that one
  # new buffer takes the place of two. That net must be driven by a buffer,
  # because a clock gate's output is too weak for another load and wire
  # (each load added there made the whole gated branch later). A group is
  # moved once only. The feed must also have a pin within hoist_reach of the
  # group: in run rel-3 a group of the forward path's west tag registers was
  # fed from a branch buffer 138 um away, a wire that placement parasitics
  # read as in band and the global route as 239 ps of delay. The net just
  # above the driver is taken when the one above that is too far, and the
  # group stays where it is when both are.
  dict for {net_name items} $late {
    if {[dict exists $hoisted $net_name]} {
      continue
    }
    set net    [$block findNet $net_name]
    set gate   [clock_gate_above $net]
    if {$gate ne "" && [dict exists $gated_late [$gate getName]]} {
      continue
    }
    set sinks  [lmap item $items {lindex $item 0}]
    set driver [[net_driver $net] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 933 "Late port registers on $net_name have no buffer to skip."
      dict set hoisted $net_name 1
      continue
    }
    set centre [clock_pin_centre $sinks]
    set feed  [[$driver findITerm A] getNet]
    set upper [net_driver $feed]
    if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
      set above [[[$upper getInst] findITerm A] getNet]
      set top   [net_driver $above]
      if {$top ne "" && [string match BUF* [[[$top getInst] getMaster] getName]]
          && [pin_distance $above $centre] <= $hoist_reach} {
        set feed $above
      }
    }
    if {[pin_distance $feed $centre] > $hoist_reach} {
      incr too_far
      dict set hoisted $net_name 1
      continue
    }
    set moved [clock_chain $feed $sinks 1 {*}$centre]
    dict set hoisted [$moved getName] 1
    incr moves

    # Empty split leaf buffer
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if {!$moves} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock tuning buffers: $::clock_tune_buffers added, $removed leaf buffers removed"
puts "Clock gates fed ahead of a delay buffer: $gates_hoisted, $delay_removed delay buffers removed"
puts "Late groups left in place, no feed within $hoist_reach um: $too_far"

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(IVE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register arrivals
# ----------------------------------------------------------------------------

report_clock_arrivals "after the tree, placement parasitics" $ports_reached
report_clock_skew -setup

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

puts "Timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end

repair_timing_helper -setup

# The platform bars every xp67 cell, the HB delay cells too. Hold repair may
# use them, since one delay cell replaces a string of buffers at the macros'
# inputs, where hold buffers crowd the channels. Setup repair must not, since
# a delay cell then drives a long wire (run eco-5b).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "Timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

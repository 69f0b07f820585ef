# ============================================================================
# eco.tcl : clock, slew, setup and hold repair on the routed block
# ============================================================================
#
# On the routed database of the base variant, the clock nets whose sinks see
# too slow an edge are split, the port registers of the core clock are
# brought toward its mean arrival, then slew, capacitance,
# setup and hold are repaired at both corners, and new and resized cells are
# legalized with every other cell held. eco_route.tcl routes the result.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_nets.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set spef       $source_dir/6_final.spef

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The wires of changed nets are estimated with the layer RC fitted to a
# routed block of this design.
source [file join [file dirname [info script]] layer_rc.tcl]
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed block. Estimates mixed with them stop
# the first edit (EST-0104).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc eco_timing {title} {
  puts "ECO timing $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts [format "ECO: %d slew and %d capacitance violations" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

eco_timing "before the ECO"

remove_fillers

# Cells and signal nets as routed, so that eco_route.tcl takes the wires
# off only what the ECO changed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_inst_record $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {[eco_signal_net $net]} {
    dict set before_nets [$net getName] [eco_net_pins $net]
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Clock arrivals of reg_clk and tck
# ----------------------------------------------------------------------------

# An earlier form of the ECO delayed the reg_clk and tck trees to the core
# clock's mean arrival, for hold in shift mode between the three clocks (run
# flow-5b). On run rel-2's routed block before the ECO, sign-off's slack
# check (run rel2-base) found no hold miss in shift mode, at any corner, on
# a path that starts at the register port's or the TAP's registers (u_regs,
# u_tap and their reset synchronizers), a lockup latch or their ports: the
# crossings into core D pins have no hold check in shift mode, and the
# chain hops between the clocks pass lockup latches. With no sign-off
# figure behind it, the step is gone; a hold miss between the clocks is
# repaired as any other.

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Sign-off limits the edge at register clock pins. A tree net whose register
# sinks see a slower edge at SS is split in two by position, each half behind
# a buffer of its own at its centre. (An earlier form also split tree buffer
# inputs over twice that limit, for hold at FF; no sign-off figure stood
# behind it, and on run rel-2 it split 11 nets, so it is gone.)
set clock_cell BUFx12f_ASAP7_75t_L
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55.0}]
set slow_nets {}
foreach {pins limit} [list [all_registers -clock_pins] $clock_slew_limit] {
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set net [get_nets -of_objects $pin]
      dict set slow_nets [get_full_name $net] $net
    }
  }
}
set split 0
dict for {name net} $slow_nets {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend sinks [list $x $y $pin]
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap s $sinks {lindex $s 0}]
  set ys [lmap s $sinks {lindex $s 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach s $group {
      lassign $s x y pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set n [llength $group]
    insert_buffer -buffer_cell $clock_cell -load_pins $pins \
      -location [list [expr {$sx / $n / $micron}] [expr {$sy / $n / $micron}]] \
      -buffer_name eco_clock_split_$split -net_name eco_clock_split_net_$split
    incr split
  }
}
puts "ECO: [dict size $slow_nets] clock nets over $clock_slew_limit ps at SS at register clock pins, $split buffers"

# ----------------------------------------------------------------------------
# Port registers of clk
# ----------------------------------------------------------------------------

# Sign-off's clocks check holds every register on a port path of the core
# clock within 5% of the period (62.5 ps) of the clock's mean arrival, at
# every corner. Its register set is the one of flow/eco_check.tcl: the ends
# of timed checks from the inputs that are not clocks, and the starts of the
# fan-in of the outputs that are not clocks; each arrival and each mean come
# from sign-off's SDC helper. On run rel-2's routed block before the ECO,
# u_vq.g_fields[0].mac_q[24] (the last register of scan chain 11) and
# u_vq.g_fields[3].mac_q[8] stood 123.4 and 117.3 ps after the mean at SS,
# four buffers deep behind their fields' write gates, and seven more within
# 2 ps of the limit. Each port register further than the limit less
# ECO_PORT_SKEW_MARGIN (15 ps unless set) from the mean at a corner is
# moved: a late one to the net of a buffer up to four levels earlier in its
# own tree that a buffer drives (never a clock gate's own output, whose
# small driver would slow the whole gated branch, and never ahead of the
# gate, so its gating stays) or to a nearby leaf net below the same gate
# (below), an early one behind a buffer of its own at its clock pin; of the choices, the one with
# the smallest deviation over the corners is kept, the register's present
# net included.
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
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Arrival (ps) of the core clock at a register clock pin, at each corner.
proc eco_clk_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] {
    if {$clock eq "clk"} {
      dict for {corner time} $corners {
        dict set found $corner [expr {$time * 1e12}]
      }
    }
  }
  return $found
}

proc eco_clk_deviation {pin means} {
  set worst 0.0
  dict for {corner arrival} [eco_clk_arrival $pin] {
    set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
  }
  return $worst
}

# A buffer of the tree whose net lost its last load to a move drives a net
# of one pin, which the global router leaves without guides; the detailed
# router then stops on its output (DRT-0222, at leafbuf_807 and leafbuf_494
# after u_rsp.err_stray_response and u_vq.g_fields[10].mac_q[45] and [51]
# moved off their leaf nets in rel-2's ECO at 9140b59). Such a buffer and
# its net are taken out, and so on up the tree while a net is left without
# loads. Returns the names of the buffers taken out.
proc eco_drop_idle_buffers {net} {
  set dropped {}
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    lappend dropped [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
  return $dropped
}

set skew_limit  [expr {max(0.05 * [get_property [get_clocks clk] period], 30.0)}]
set skew_margin [expr {[info exists ::env(ECO_PORT_SKEW_MARGIN)] ? $::env(ECO_PORT_SKEW_MARGIN) : 15.0}]
set skew_target [expr {$skew_limit - $skew_margin}]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set sums {}
dict for {pin corners} $latencies {
  dict for {corner time} $corners {
    dict lappend sums $corner $time
  }
}
set means {}
dict for {corner times} $sums {
  dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}
set movers {}
dict for {pin corners} $latencies {
  if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
    continue
  }
  dict for {corner time} $corners {
    set deviation [expr {$time * 1e12 - [dict get $means $corner]}]
    if {abs($deviation) > $skew_target} {
      dict set movers [get_full_name $pin] [list $pin $deviation]
    }
  }
}
puts [format "ECO: clk mean arrival %s; %d port registers beyond %.1f ps of it" \
        [join [lmap {c t} $means {format "%.1f ps at %s" $t $c}] ", "] [dict size $movers] $skew_target]

# The clock gate above a clock net, through tree buffers; "" for none.
proc eco_gate_above {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A late register may also take a nearby leaf net of its own gate's tree.
# The tree builder can cluster a register with others far away: in run
# rel-3, u_fwd.west_tag[0] sat on a leaf net driven 130 um west of it,
# while the leaf net of the other nine west tag registers lay within 25 um.
# That wire detoured round the congested corner of the key-fuse keep-out
# and made the register 245.7 ps late at SS on the global route, and no
# buffer ahead of it in its own tree lies near it. Leaf nets are clock nets
# driven by a tree buffer with a register sink; those with a register sink
# within ECO_PORT_NEAR (20 um unless set) of the register and the same
# clock gate above are tried, nearest first, at most ECO_PORT_NEAR_TRIES
# (4 unless set) of them.
set port_near       [expr {[info exists ::env(ECO_PORT_NEAR)] ? $::env(ECO_PORT_NEAR) : 20.0}]
set port_near_tries [expr {[info exists ::env(ECO_PORT_NEAR_TRIES)] ? $::env(ECO_PORT_NEAR_TRIES) : 4}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    } elseif {[regexp {^(SDF|DFF)} [[[$candidate getInst] getMaster] getName]]} {
      lassign [$candidate getAvgXY] found x y
      lappend sinks [list $x $y]
    }
  }
  if {$driver ne "" && [llength $sinks]
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaf_nets [list $net $sinks]
  }
}

proc eco_near_leaf_nets {iterm home leaf_nets reach tries micron} {
  lassign [$iterm getAvgXY] found px py
  set gate [eco_gate_above $home]
  set near {}
  foreach entry $leaf_nets {
    lassign $entry net sinks
    if {$net eq $home} {
      continue
    }
    set best ""
    foreach sink $sinks {
      lassign $sink x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($micron)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best <= $reach} {
      lappend near [list $net $best]
    }
  }
  set found {}
  foreach entry [lsort -real -index 1 $near] {
    if {[llength $found] >= $tries} {
      break
    }
    set net [lindex $entry 0]
    if {[eco_gate_above $net] eq $gate} {
      lappend found $net
    }
  }
  return $found
}

set early_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_buffers 0
dict for {name entry} $movers {
  lassign $entry pin deviation
  set iterm [sta::sta_to_db_pin $pin]
  set home  [$iterm getNet]
  set best_dev [eco_clk_deviation $pin $means]
  set start_dev $best_dev
  set choice "kept"
  if {$deviation > 0} {
    # Nets of the buffers ahead in its tree, nearest first.
    set net $home
    set best_net $home
    for {set level 0} {$level < 4} {incr level} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set upper ""
      foreach candidate [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[$candidate isOutputSignal]} {
          set upper $candidate
        }
      }
      if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      $iterm disconnect
      $iterm connect $net
      set dev [eco_clk_deviation $pin $means]
      if {$dev < $best_dev} {
        set best_dev $dev
        set best_net $net
      }
    }
    foreach net [eco_near_leaf_nets $iterm $home $leaf_nets $port_near $port_near_tries $micron] {
      $iterm disconnect
      $iterm connect $net
      set dev [eco_clk_deviation $pin $means]
      if {$dev < $best_dev} {
        set best_dev $dev
        set best_net $net
      }
    }
    $iterm disconnect
    $iterm connect $best_net
    if {$best_net ne $home} {
      set choice "moved to [$best_net getName]"
      set dropped [eco_drop_idle_buffers $home]
      if {$dropped ne ""} {
        append choice ", its buffer [join $dropped {, }] left without loads taken out"
      }
    }
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer_name eco_port_clock_$port_buffers
    insert_buffer -buffer_cell [lindex $early_cells 0] -load_pins [list $pin] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
      -buffer_name $buffer_name -net_name eco_port_clock_net_$port_buffers
    # insert_buffer may number the name that it is given.
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    set buffer_name [$inst getName]
    set best_cell ""
    foreach cell $early_cells {
      replace_cell $buffer_name $cell
      set dev [eco_clk_deviation $pin $means]
      if {$dev < $best_dev} {
        set best_dev $dev
        set best_cell $cell
      }
    }
    if {$best_cell eq ""} {
      # No buffer helps: the pin goes back to its net, and the buffer goes.
      set buffer_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $home
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffer_net
    } else {
      replace_cell $buffer_name $best_cell
      set choice "behind $buffer_name ($best_cell)"
      incr port_buffers
    }
  }
  puts [format "ECO: port register %s %+.1f ps: %s, %.1f to %.1f ps" $name $deviation $choice $start_dev $best_dev]
}

# ----------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# ----------------------------------------------------------------------------

repair_design -verbose

set setup_args [list -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose]
if {[info exists ::env(TNS_END_PERCENT)]} {
  lappend setup_args -repair_tns $::env(TNS_END_PERCENT)
}
repair_timing {*}$setup_args

# Hold repair may use the HB delay cells, as it does after the tree, and
# only hold repair: with the cells allowed from the start, the slew and
# setup repair of run eco-5b took HB1xp67 for 214 wire buffers, 23 load
# buffers and 6 split buffers, one of which drove 90 fF with a 1.5 ns edge
# on the worst setup path after routing (-759.5 ps at SS, trial 11).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Hold repair leaves endpoints that it cannot mend (RSZ-0064), mostly where
# the driver also feeds a critical path. Each gets a delay cell of its own at
# the pin, one a round, where its setup slack can pay for it.
set delay_cell HB1xp67_ASAP7_75t_L
set mended 0
set skipped {}
for {set round 0} {$round < 8} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }

  # Path ends are freed by the next timing update, so slack at the pins is
  # read only once the list is taken.
  set pins {}
  foreach end $ends {
    lassign $end pin slack
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      continue
    }
    set need [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup ne "INF" && $setup < $need + 20.0} {
      dict set skipped $name 1
      continue
    }
    lappend pins $pin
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
puts "ECO: [dict size $skipped] hold endpoints left for want of setup slack"
puts "ECO: $mended hold delay cells at endpoint pins"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move, and the signal cells within 1 um of the
# key-fuse keep-out's three open sides, the margin in which the floorplan
# cuts the rows (flow/floorplan.tcl, whose edge gap this repeats). A block
# built with that floorplan has no cell there. On run rel-2's routed block,
# built before it, the rows reached the keep-out's edges, and every
# violation left by five attempts of the ECO's route lay at the keep-out's
# north-west corner, where three gated-clock buffers stood 0.14 to 0.18 um
# from its edges. During legalization the margin is held by placement
# blockages, which are then removed: the taps and endcaps that the rows
# put in it stay, since they have no signal pin, and the placement check
# refuses a blockage over them.
#
# Of the cells already in the margin, only those that the ECO made or
# resized move out; the others keep their place and their wires. Moving
# every signal cell out (174 on rel-2's routed block, at a6044ba) changed
# their nets, among them long nets and gated clock nets that pass the
# keep-out, which the route stage had routed clean; the ECO's global route
# then took some of them through the keep-out, and its attempt 1 left 17
# violations at the north-west corner, against 9 in the ECO of 6edaff5,
# which moved no cell out.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {![$blockage isSoft] && [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $rect} {
        lappend keepout $rect
      }
    }
  }
}
if {[llength $keepout] != 1} {
  utl::error FLW 994 "Found [llength $keepout] key-fuse keep-outs (a hard placement blockage with an M1 obstruction of the same box), not one."
}
lassign [lindex $keepout 0] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set edge_gap [expr {round(1.0 * $micron)}]
set margin_boxes [list \
    [list [expr {$keepout_x0 - $edge_gap}] $keepout_y0 $keepout_x0 [expr {$keepout_y1 + $edge_gap}]] \
    [list $keepout_x1 $keepout_y0 [expr {$keepout_x1 + $edge_gap}] [expr {$keepout_y1 + $edge_gap}]] \
    [list $keepout_x0 $keepout_y1 $keepout_x1 [expr {$keepout_y1 + $edge_gap}]]]

proc eco_in_margin {inst boxes} {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc eco_signal_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set locked {}
set margin_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set kept [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
  if {!$kept && [eco_signal_cell $inst] && [eco_in_margin $inst $margin_boxes]} {
    lappend margin_cells $inst
  } elseif {$kept} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set margin_blockages [lmap box $margin_boxes {odb::dbBlockage_create $block {*}$box}]
detailed_placement
foreach blockage $margin_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set left [llength [lmap inst $margin_cells {expr {[eco_in_margin $inst $margin_boxes] ? $inst : [continue]}}]]
puts "ECO: [llength $margin_cells] new or resized signal cells in the keep-out's 1 um margin before legalization, $left after"
if {$left} {
  utl::error FLW 995 "$left signal cells left in the keep-out's margin after legalization."
}
if {[catch {check_placement -verbose} message]} {
  puts "ECO: check_placement: $message"
}

eco_timing "after repair, before routing"

# The router runs in a session of its own (eco_route.tcl), without the
# timing data. Both together passed 48 GB in the router's first pass.
set file [open $::env(RESULTS_DIR)/6_eco_before.tsv w]
dict for {name record} $before {
  puts $file [join [list $name {*}$record] \t]
}
close $file
set file [open $::env(RESULTS_DIR)/6_eco_before_nets.tsv w]
dict for {name pins} $before_nets {
  puts $file [join [list $name {*}$pins] \t]
}
close $file
orfs_write_db  $::env(RESULTS_DIR)/6_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ============================================================================
# scan_stitch.tcl : scan chains stitched in placement order
# ============================================================================

# ORFS sources hooks inside a procedure, so the script keeps its state in a
# namespace of its own.
namespace eval scan_stitch {

  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set micron [$block getDbUnitsPerMicron]

  set chain_count 16
  # Megatile edge of the spanning-tree walk, in um (four subcells of 3 um)
  set tile        6.0
  # Cost in um of a step between flops on different clock branches. A branch
  # behind a clock gate is clocked later than its neighbours, so each step
  # onto it is a hold path that needs a delay buffer.
  set branch_step 6.0

  # --------------------------------------------------------------------------
  # Netlist helpers
  # --------------------------------------------------------------------------

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  # Port that clocks a pin's net, through buffers, inverters and clock gates.
  # Any other cell in the path leaves the clock unknown. Only the TAP's update
  # flops, which stay off the chains, take tck through an inverter.
  proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]}]
  }

  proc register_clock {inst} {
    foreach pin {CLK clk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [clock_root [$iterm getNet]]
      }
    }
    return ""
  }

  # Clocks of the registers within a few gates before a pin
  proc source_clocks {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list [register_clock $inst]]
    }
    if {$depth == 0} {
      return {}
    }
    set clocks {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend clocks {*}[source_clocks $input [expr {$depth - 1}]]
      }
    }
    return [lsort -unique $clocks]
  }

  proc distance {a b} {
    variable px
    variable py
    return [expr {abs($px($a) - $px($b)) + abs($py($a) - $py($b))}]
  }

  # --------------------------------------------------------------------------
  # Scan flops and their clocks
  # --------------------------------------------------------------------------

  set scan_en_port [$block findBTerm scan_en]
  if {$scan_en_port eq "NULL"} {
    utl::error FLW 920 "The design has no scan_en port."
  }

  # Flops are ordered where legalization will put them. A trial detailed
  # placement is run and undone, so that global placement's result goes on
  # unchanged. A flop that global placement left over a macro can land on
  # either side of it, and guessing the side gave hops of twice the length.
  set saved {}
  foreach inst [$block getInsts] {
    lappend saved [list $inst {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set legal_x([$inst getName]) [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}]
      set legal_y([$inst getName]) [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]
    }
  }
  foreach item $saved {
    lassign $item inst x y orient status
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name  [$inst getName]
    set clock [register_clock $inst]
    if {$clock eq ""} {
      utl::error FLW 921 "No clock port found for $name."
    }
    set px($name) $legal_x($name)
    set py($name) $legal_y($name)
    set domain($name) $clock
    set branch($name) [[[$inst findITerm CLK] getNet] getName]
    lappend flops $name
  }
  if {[llength $flops] < $chain_count} {
    utl::error FLW 922 "Only [llength $flops] scan flops for $chain_count chains."
  }

  # A flop fed from another clock domain within three gates is a synchronizer
  # first stage, or close to one, and never ends a chain.
  set first_stage {}
  foreach name $flops {
    set inst [$block findInst $name]
    foreach clock [source_clocks [$inst findITerm D] 3] {
      if {$clock ne $domain($name)} {
        dict set first_stage $name $clock
      }
    }
  }

  set domains {}
  foreach name $flops {
    dict lappend domains $domain($name) $name
  }

  # --------------------------------------------------------------------------
  # Spanning-tree walk
  # --------------------------------------------------------------------------

  # Each occupied megatile is split into four subcells, and the walk circles a
  # spanning tree of the megatiles (spanning-tree coverage), so that each step
  # goes to a neighbouring subcell.
  proc tree_walk {names start_x start_y} {
    variable px
    variable py
    variable branch
    variable branch_step
    variable tile
    set half [expr {$tile / 2.0}]
    array set subcell {}
    set mega {}
    foreach name $names {
      set i [expr {int(floor($px($name) / $half))}]
      set j [expr {int(floor($py($name) / $half))}]
      lappend subcell($i,$j) $name
      dict set mega [expr {$i >> 1}],[expr {$j >> 1}] 1
    }

    set steps {{1 0} {0 1} {-1 0} {0 -1}}
    set cycles {}
    set seen {}
    foreach root [lsort -dictionary [dict keys $mega]] {
      if {[dict exists $seen $root]} {
        continue
      }
      dict set seen $root 1
      set queue   [list $root]
      set members [list $root]
      set edges   {}
      for {set k 0} {$k < [llength $queue]} {incr k} {
        lassign [split [lindex $queue $k] ,] i j
        foreach step $steps {
          lassign $step di dj
          set next [expr {$i + $di}],[expr {$j + $dj}]
          if {[dict exists $mega $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
            lappend members $next
            lappend edges [list $i $j [expr {$i + $di}] [expr {$j + $dj}]]
          }
        }
      }

      # Ring of four subcells in each megatile, opened along each tree edge
      array unset link
      foreach key $members {
        lassign [split $key ,] i j
        set sw [expr {2 * $i}],[expr {2 * $j}]
        set se [expr {2 * $i + 1}],[expr {2 * $j}]
        set ne [expr {2 * $i + 1}],[expr {2 * $j + 1}]
        set nw [expr {2 * $i}],[expr {2 * $j + 1}]
        set link($sw) [list $se $nw]
        set link($se) [list $sw $ne]
        set link($ne) [list $se $nw]
        set link($nw) [list $ne $sw]
      }
      foreach edge $edges {
        lassign $edge i0 j0 i1 j1
        if {$j0 == $j1} {
          set il [expr {min($i0, $i1)}]
          set a0 [expr {2 * $il + 1}],[expr {2 * $j0}]
          set a1 [expr {2 * $il + 1}],[expr {2 * $j0 + 1}]
          set b0 [expr {2 * $il + 2}],[expr {2 * $j0}]
          set b1 [expr {2 * $il + 2}],[expr {2 * $j0 + 1}]
        } else {
          set jl [expr {min($j0, $j1)}]
          set a0 [expr {2 * $i0}],[expr {2 * $jl + 1}]
          set a1 [expr {2 * $i0 + 1}],[expr {2 * $jl + 1}]
          set b0 [expr {2 * $i0}],[expr {2 * $jl + 2}]
          set b1 [expr {2 * $i0 + 1}],[expr {2 * $jl + 2}]
        }
        foreach {from to} [list $a0 $a1 $a1 $a0 $b0 $b1 $b1 $b0] {
          set link($from) [lsearch -all -inline -not -exact $link($from) $to]
        }
        lappend link($a0) $b0
        lappend link($b0) $a0
        lappend link($a1) $b1
        lappend link($b1) $a1
      }

      lassign [split [lindex $members 0] ,] i j
      set first [expr {2 * $i}],[expr {2 * $j}]
      set previous ""
      set current $first
      set cycle {}
      while 1 {
        if {[info exists subcell($current)]} {
          lappend cycle $current
        }
        set next [lindex $link($current) 0]
        if {$next eq $previous || [llength $link($current)] == 1} {
          set next [lindex $link($current) end]
        }
        set previous $current
        set current  $next
        if {$current eq $first} {
          break
        }
      }
      lappend cycles $cycle
    }

    # Smaller groups are spliced into the largest cycle where they come
    # closest to it, so that the gap is crossed there and back once.
    set cycles [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $cycles]
    set main [lindex $cycles 0]
    foreach cycle [lrange $cycles 1 end] {
      set best ""
      set p 0
      foreach key $main {
        lassign [split $key ,] i j
        set q 0
        foreach other $cycle {
          lassign [split $other ,] u v
          set d [expr {abs($i - $u) + abs($j - $v)}]
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $p $q]
          }
          incr q
        }
        incr p
      }
      lassign $best d p q
      set main [concat [lrange $main 0 $p] [lrange $cycle $q end] \
                  [lrange $cycle 0 [expr {$q - 1}]] [lrange $main [expr {$p + 1}] end]]
    }

    # Cut at the subcell nearest the start, then nearest flop first inside
    # each subcell
    set best ""
    set p 0
    foreach key $main {
      foreach name $subcell($key) {
        set d [expr {abs($px($name) - $start_x) + abs($py($name) - $start_y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $p]
        }
      }
      incr p
    }
    set p [lindex $best 1]
    set order {}
    set last_x $start_x
    set last_y $start_y
    set last_branch ""
    foreach key [concat [lrange $main $p end] [lrange $main 0 [expr {$p - 1}]]] {
      set left $subcell($key)
      while {[llength $left]} {
        set pick 0
        set nearest ""
        set k 0
        foreach name $left {
          set d [expr {abs($px($name) - $last_x) + abs($py($name) - $last_y)}]
          if {$last_branch ne "" && $branch($name) ne $last_branch} {
            set d [expr {$d + $branch_step}]
          }
          if {$nearest eq "" || $d < $nearest} {
            set nearest $d
            set pick $k
          }
          incr k
        }
        set name [lindex $left $pick]
        set left [lreplace $left $pick $pick]
        lappend order $name
        set last_x $px($name)
        set last_y $py($name)
        set last_branch $branch($name)
      }
    }
    return $order
  }

  # --------------------------------------------------------------------------
  # Global order
  # --------------------------------------------------------------------------

  # The largest domain is walked as a whole. Flops of the other domains are
  # grouped into clusters whose members lie within 20 um of each other, and
  # each cluster is walked one domain after the other, so that it changes
  # clock once per domain. The cluster nearest the scan_in pins opens the
  # first chain; every other one is spliced into the walk where it adds the
  # least length. A cluster that is cut off by macros thus costs two more
  # lockup latches rather than a hop across them.
  set link 20.0
  set scan_in_pin [[$block findBTerm {scan_in[0]}] getBBox]
  set pin_x [expr {double([$scan_in_pin xMin]) / $micron}]
  set pin_y [expr {double([$scan_in_pin yMin]) / $micron}]

  set main_domain ""
  dict for {clock members} $domains {
    if {$main_domain eq "" || [llength $members] > [llength [dict get $domains $main_domain]]} {
      set main_domain $clock
    }
  }
  set others {}
  dict for {clock members} $domains {
    if {$clock ne $main_domain} {
      lappend others {*}$members
    }
  }

  set clusters {}
  set left $others
  while {[llength $left]} {
    set cluster [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set k 0} {$k < [llength $cluster]} {incr k} {
      set near {}
      set far {}
      foreach name $left {
        if {[distance [lindex $cluster $k] $name] <= $link} {
          lappend near $name
        } else {
          lappend far $name
        }
      }
      lappend cluster {*}$near
      set left $far
    }
    lappend clusters $cluster
  }

  proc cluster_walk {cluster start_x start_y} {
    variable px
    variable py
    variable domain
    set parts {}
    foreach name [lsort $cluster] {
      dict lappend parts $domain($name) $name
    }
    set walk {}
    foreach clock [lsort [dict keys $parts]] {
      set part [tree_walk [dict get $parts $clock] $start_x $start_y]
      lappend walk {*}$part
      set start_x $px([lindex $part end])
      set start_y $py([lindex $part end])
    }
    return $walk
  }

  proc nearest_to {names x y} {
    variable px
    variable py
    set best ""
    foreach name $names {
      set d [expr {abs($px($name) - $x) + abs($py($name) - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $name]
      }
    }
    return $best
  }

  set sequence {}
  set last_x $pin_x
  set last_y $pin_y
  if {[llength $clusters]} {
    set clusters [lsort -real -index 0 [lmap cluster $clusters {
      list [lindex [nearest_to $cluster $pin_x $pin_y] 0] $cluster
    }]]
    set sequence [cluster_walk [lindex $clusters 0 1] $pin_x $pin_y]
    set last_x $px([lindex $sequence end])
    set last_y $py([lindex $sequence end])
  }
  set opening [llength $sequence]
  lappend sequence {*}[tree_walk [dict get $domains $main_domain] $last_x $last_y]

  foreach item [lrange $clusters 1 end] {
    set cluster [lindex $item 1]
    lassign [nearest_to [dict get $domains $main_domain] $px([lindex $cluster 0]) $py([lindex $cluster 0])] d anchor
    set walk [cluster_walk $cluster $px($anchor) $py($anchor)]
    set best ""
    for {set k [expr {max($opening, 1)}]} {$k < [llength $sequence]} {incr k} {
      set before [lindex $sequence [expr {$k - 1}]]
      set after  [lindex $sequence $k]
      foreach order [list $walk [lreverse $walk]] {
        set added [expr {[distance $before [lindex $order 0]] + [distance [lindex $order end] $after] \
                         - [distance $before $after]}]
        if {$best eq "" || $added < [lindex $best 0]} {
          set best [list $added $k $order]
        }
      }
    }
    lassign $best added k order
    set sequence [concat [lrange $sequence 0 [expr {$k - 1}]] $order [lrange $sequence $k end]]
  }
  set block_domains [concat [lsort [lsearch -all -inline -not -exact [dict keys $domains] $main_domain]] $main_domain]

  # 2-opt on the long hops. A move reverses a run that begins and ends in one
  # domain, which keeps the number of clock changes. Candidates come from a 4 um grid, from
  # 16 um around a hop or 40 um around one longer than 16 um.
  set count [llength $sequence]
  for {set k 0} {$k < $count} {incr k} {
    set at($k) [lindex $sequence $k]
    set where($at($k)) $k
  }
  set grid_pitch 4.0
  array unset grid
  foreach name $sequence {
    lappend grid([expr {int($px($name) / $grid_pitch)}],[expr {int($py($name) / $grid_pitch)}]) $name
  }
  # Hops beyond 10 um cost six times their excess, so that a gap in the flops
  # is walked round rather than jumped.
  proc cost {a b} {
    variable branch
    variable branch_step
    set hop [distance $a $b]
    set step [expr {$branch($a) eq $branch($b) ? 0.0 : $branch_step}]
    return [expr {$hop + 5.0 * max(0.0, $hop - 10.0) + $step}]
  }

  # Gain of reversing the run from low + 1 to high, if it stays in one block
  proc move_gain {low high} {
    variable at
    variable count
    variable domain
    if {$low < 0 || $high <= $low + 1 || $domain($at([expr {$low + 1}])) ne $domain($at($high))} {
      return 0
    }
    set gain [expr {[cost $at($low) $at([expr {$low + 1}])] - [cost $at($low) $at($high)]}]
    if {$high + 1 < $count} {
      set gain [expr {$gain + [cost $at($high) $at([expr {$high + 1}])] \
                            - [cost $at([expr {$low + 1}]) $at([expr {$high + 1}])]}]
    }
    return $gain
  }

  set moves 0
  for {set round 0} {$round < 20} {incr round} {
    set long {}
    for {set k 0} {$k < $count - 1} {incr k} {
      set hop [distance $at($k) $at([expr {$k + 1}])]
      if {$hop > 6.0 || $branch($at($k)) ne $branch($at([expr {$k + 1}]))} {
        lappend long [list $hop $at($k)]
      }
    }
    set improved 0
    foreach item [lsort -real -decreasing -index 0 $long] {
      lassign $item hop name
      set k $where($name)
      set reach [expr {$hop > 16.0 ? 10 : ($hop > 6.0 ? 4 : 1)}]
      if {$k == $count - 1} {
        continue
      }
      set best ""
      foreach end {0 1} {
        set anchor $at([expr {$k + $end}])
        set gx [expr {int($px($anchor) / $grid_pitch)}]
        set gy [expr {int($py($anchor) / $grid_pitch)}]
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
          for {set dy -$reach} {$dy <= $reach} {incr dy} {
            if {![info exists grid([expr {$gx + $dx}],[expr {$gy + $dy}])]} {
              continue
            }
            foreach other $grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
              set m $where($other)
              if {$m >= $k - 1 && $m <= $k + 2} {
                continue
              }
              if {$m > $k} {
                set run [list $k [expr {$m - $end}]]
              } else {
                set run [list [expr {$m - 1 + $end}] $k]
              }
              set gain [move_gain {*}$run]
              if {$gain > 1e-6 && ($best eq "" || $gain > [lindex $best 0])} {
                set best [list $gain {*}$run]
              }
            }
          }
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best gain low high
      for {set a [expr {$low + 1}]; set b $high} {$a < $b} {incr a; incr b -1} {
        set swap $at($a)
        set at($a) $at($b)
        set at($b) $swap
        set where($at($a)) $a
        set where($at($b)) $b
      }
      incr moves
      set improved 1
    }
    if {!$improved} {
      break
    }
  }

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------

  # Consecutive runs of the order, lengths within one flop of each other
  set base  [expr {$count / $chain_count}]
  set extra [expr {$count % $chain_count}]
  set chains {}
  set k 0
  for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {$base + ($c < $extra ? 1 : 0)}]
    set chain {}
    for {set end [expr {$k + $length}]} {$k < $end} {incr k} {
      lappend chain $at($k)
    }
    lappend chains $chain
  }

  # A chain that would end on a first stage ends on the nearest earlier flop
  # that is none instead, which moves up by one place. That flop may be of
  # another domain, and a lockup latch then follows at the change of clock.
  set fixed {}
  set ends_moved 0
  foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set tail [lindex $chain $last]
    if {[dict exists $first_stage $tail]} {
      set moved 0
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        set name [lindex $chain $k]
        if {![dict exists $first_stage $name]} {
          set chain [concat [lrange $chain 0 [expr {$k - 1}]] [lrange $chain [expr {$k + 1}] end] [list $name]]
          set moved 1
          incr ends_moved
          break
        }
      }
      if {!$moved} {
        utl::error FLW 923 "Chain ending on $tail cannot avoid a first stage."
      }
    }
    lappend fixed $chain
  }
  set chains $fixed

  # --------------------------------------------------------------------------
  # Scan enable
  # --------------------------------------------------------------------------

  # Nets reached from the scan_en port through buffers
  set enable_nets [dict create [[$scan_en_port getNet] getName] 1]
  set pending [list [$scan_en_port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $enable_nets [$out getName]]} {
          dict set enable_nets [$out getName] 1
          lappend pending $out
        }
      }
    }
  }
  set enable_fixed 0
  foreach name $flops {
    set se  [[$block findInst $name] findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      if {$net ne "NULL"} {
        $se disconnect
      }
      $se connect [$scan_en_port getNet]
      incr enable_fixed
    }
  }

  # --------------------------------------------------------------------------
  # Stitching
  # --------------------------------------------------------------------------

  proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [$inst getBlock] [$inst getName]_$pin]
      $iterm connect $net
    }
    return $net
  }

  proc connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }

  set rows {}
  set lockups 0
  set longest 0.0
  for {set c 0} {$c < $chain_count} {incr c} {
    set chain [lindex $chains $c]
    set scan_in  [$block findBTerm "scan_in\[$c\]"]
    set scan_out [$block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 924 "No scan_in\[$c\] or scan_out\[$c\] port."
    }

    set net [$scan_in getNet]
    set previous ""
    set position 0
    set parity 0
    lappend rows [list $c $position in [$scan_in getName] - $parity]
    foreach name $chain {
      set inst [$block findInst $name]
      if {$previous ne "" && $domain($previous) ne $domain($name)} {
        # Low-transparent latch on the launching clock holds the bit through
        # the high phase, so the next domain's skew cannot take it early.
        set source [$block findInst $previous]
        set vt [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[$source getMaster] getName]] 0]
        set latch_master [$db findMaster DLLx1$vt]
        if {$latch_master eq "NULL"} {
          utl::error FLW 925 "No lockup latch DLLx1$vt."
        }
        set latch_name scan_lockup_${c}_$lockups
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        connect_input $latch CLK [[$source findITerm CLK] getNet]
        connect_input $latch D $net
        set net [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $net
        lassign [$source getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
        lappend rows [list $c [incr position] lockup $latch_name $domain($previous) $parity]
      }
      if {$previous ne ""} {
        set longest [expr {max($longest, [distance $previous $name])}]
      }
      connect_input $inst SI $net
      set net [output_net $inst QN]
      set parity [expr {1 - $parity}]
      lappend rows [list $c [incr position] flop $name $domain($name) $parity]
      set previous $name
    }

    # The tie cell that held the output low goes with its net.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        } else {
          utl::error FLW 926 "[$scan_out getName] drives [$inst getName], not a tie cell."
        }
      }
      $scan_out disconnect
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $net
    lappend rows [list $c [incr position] out [$scan_out getName] - $parity]
  }

  global_connect

  # --------------------------------------------------------------------------
  # Chain description
  # --------------------------------------------------------------------------

  set path [file join $::env(RESULTS_DIR) scan_chains.tsv]
  set out [open $path w]
  puts $out "# scan_chains.tsv : generated by flow/scan_stitch.tcl"
  puts $out "# parity: inversions from scan_in to the element's output, modulo 2"
  puts $out [join {chain position kind name clock parity} "\t"]
  foreach row $rows {
    puts $out [join $row "\t"]
  }
  close $out

  set lengths {}
  foreach chain $chains {
    lappend lengths [llength $chain]
  }
  puts "Scan chains: $chain_count, lengths [lsort -integer -unique $lengths], $count flops"
  puts "Scan domains: [join [lmap clock $block_domains {format "%s %d" $clock [llength [dict get $domains $clock]]}] {, }], [llength $clusters] clusters outside $main_domain"
  puts "Scan lockup latches: $lockups"
  puts "Scan first stages kept from chain ends: [dict size $first_stage], chain ends moved $ends_moved"
  puts "Scan enable pins reconnected: $enable_fixed"
  puts [format "Scan hops: 2-opt moves %d, longest %.2f um" $moves $longest]
  set changes 0
  foreach chain $chains {
    for {set k 1} {$k < [llength $chain]} {incr k} {
      if {$branch([lindex $chain $k]) ne $branch([lindex $chain [expr {$k - 1}]])} {
        incr changes
      }
    }
  }
  puts "Scan clock branch changes within chains: $changes"
  puts "Scan description: $path"
}

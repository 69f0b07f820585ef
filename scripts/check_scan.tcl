# ============================================================================
# check_scan.tcl : stitched scan chains against their description
# ============================================================================

set chain_count 16
# Registers that stay out of the chains: reset synchronizers, asynchronously
# reset flops and the TAP's falling-edge tdo flop
set exception_names   {u_rst_sync_* u_tap.tdo*}
set exception_masters {DFFASRHQN*}

set failures 0
proc fail {section message} {
  global failures
  puts "FAIL $section: $message"
  incr failures
}

foreach name {SCAN_ODB SCAN_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name is not set or missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

set described {}
set file [open $::env(SCAN_CHAINS)]
set number 0
set header 0
foreach line [split [read $file] "\n"] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {!$header} {
    if {$fields ne {chain position kind name clock parity}} {
      puts "FAIL description: line $number is not the column header"
      exit 1
    }
    set header 1
    continue
  }
  lassign $fields chain position kind name clock parity
  if {[llength $fields] != 6 || ![string is digit -strict $chain] ||
      ![string is digit -strict $position] || $kind ni {in flop lockup out} ||
      $parity ni {0 1} || $name eq ""} {
    puts "FAIL description: line $number unparsed: $line"
    exit 1
  }
  dict lappend described $chain [list $position $kind $name $clock $parity]
}
close $file
if {!$header} {
  puts "FAIL description: no column header"
  exit 1
}

read_db $::env(SCAN_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]}]
}

# Clock port of a clock pin and the inverters on the way, through buffers,
# inverters and clock gates only. The TAP's update flops take tck through an
# inverter.
proc clock_trace {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL"} {
    return [list "" 0]
  }
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" 0]
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source] || [is_inverter $source]} {
      incr inversions [is_inverter $source]
      set net [[$source findITerm A] getNet]
    } else {
      return [list "" 0]
    }
  }
  return [list "" 0]
}

proc clock_of {inst} {
  return [lindex [clock_trace $inst] 0]
}

# Scan inputs a net reaches through buffers and inverters, each as
# {kind name inversions}: kind is flop (SI pin), lockup (latch D pin) or
# port (scan_out)
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $cell]} {
        lappend loads [list flop [$inst getName] $inversions]
      } elseif {$pin eq "D" && [string match DLL* $cell]} {
        lappend loads [list lockup [$inst getName] $inversions]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  set micron [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $micron}] \
               [expr {0.5 * ([$box yMin] + [$box yMax]) / $micron}]]
}

# ----------------------------------------------------------------------------
# Hop limit from the floorplan
# ----------------------------------------------------------------------------

# The macros block M1 to M4. A hop may pass over one macro, but no hop may
# be longer than the narrowest row of two or more abutting macros, or the
# narrowest hard blockage, since a chain ordered by placement never needs to
# cross either.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set limit ""
set limit_reason ""
foreach first $macros {
  set box [$first getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set members [list [$first getName]]
  set grown 1
  while {$grown} {
    set grown 0
    foreach other $macros {
      set obox [$other getBBox]
      if {[$other getName] in $members || [$obox yMin] >= $y1 || [$obox yMax] <= $y0} {
        continue
      }
      if {[$obox xMin] == $x1 || [$obox xMax] == $x0} {
        set x0 [expr {min($x0, [$obox xMin])}]
        set x1 [expr {max($x1, [$obox xMax])}]
        set y0 [expr {max($y0, [$obox yMin])}]
        set y1 [expr {min($y1, [$obox yMax])}]
        lappend members [$other getName]
        set grown 1
      }
    }
  }
  set width [expr {double($x1 - $x0) / $micron}]
  if {[llength $members] > 1 && ($limit eq "" || $width < $limit)} {
    set limit $width
    set limit_reason "abutting macros [join [lsort $members] { + }]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [expr {double(min([$box getDX], [$box getDY])) / $micron}]
  # Partial blockages only thin out the cells and force no hop.
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && ($limit eq "" || $width < $limit)} {
    set limit $width
    set limit_reason "blockage at ([expr {double([$box xMin]) / $micron}], [expr {double([$box yMin]) / $micron}])"
  }
}
if {$limit eq ""} {
  fail floorplan "no macro row or blockage to take the hop limit from"
  set limit 0.0
}
puts [format "Hop limit: %.2f um, %s" $limit $limit_reason]

# ----------------------------------------------------------------------------
# Registers, domains and first stages
# ----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DLL|DHL)} $cell]} {
    continue
  }
  set name [$inst getName]
  lassign [clock_trace $inst] clock inversions
  if {$clock eq ""} {
    fail clocks "$name ($cell) has no clock port through buffers, inverters and clock gates"
  }
  # The chains and their lockup latches assume rising-edge scan flops
  if {[string match SDF* $cell] && $inversions % 2} {
    fail clocks "$name ($cell) is a scan flop clocked through an inverter"
  }
  set domain($name) $clock
  dict set registers $name $cell
}

# A synchronizer first stage is found two ways: by the synchronizer's own
# register name, and by a register of another domain within three cells
# ahead of its D pin.
set first_stages {}
dict for {name cell} $registers {
  if {![string match SDF* $cell]} {
    continue
  }
  if {[string match *_sync.meta* $name]} {
    dict set first_stages $name "synchronizer register"
  }
  set pending [list [list [[$block findInst $name] findITerm D] 3]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] iterm depth
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      set clock [clock_of $source]
      if {$clock ne $domain($name)} {
        dict set first_stages $name "fed from [$source getName] ($clock)"
      }
    } elseif {$depth > 0} {
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [list $input [expr {$depth - 1}]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan enable fan-out
# ----------------------------------------------------------------------------

set scan_en [$block findBTerm scan_en]
set enable_nets {}
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  fail enable "no scan_en port"
} else {
  set pending [list [$scan_en getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $enable_nets [$out getName]]} {
          lappend pending $out
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chains as built
# ----------------------------------------------------------------------------

set on_chain {}
set lengths {}
set lockups 0
set longest 0.0
set longest_port 0.0
if {[dict size $described] != $chain_count} {
  fail chains "description holds [dict size $described] chains, not $chain_count"
}
for {set c 0} {$c < $chain_count} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail chains "chain $c: no scan_in\[$c\] port"
    continue
  }

  # Walk from the input port to an output port
  set traced [list [list in [$scan_in getName] - 0]]
  set net [$scan_in getNet]
  set parity 0
  set ended 0
  while {!$ended} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail chains "chain $c: net [$net getName] after [lindex $traced end 1] reaches [llength $loads] scan inputs ([join [lmap load $loads {lindex $load 1}] {, }])"
      break
    }
    lassign [lindex $loads 0] kind name inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$kind eq "port"} {
      lappend traced [list out $name - $parity]
      set ended 1
      continue
    }
    if {[dict exists $on_chain $name]} {
      fail chains "chain $c: $name is reached a second time (on chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $c
    set inst [$block findInst $name]
    if {$kind eq "flop"} {
      set net [[$inst findITerm QN] getNet]
      set parity [expr {1 - $parity}]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    lappend traced [list $kind $name $domain($name) $parity]
    if {$net eq "NULL"} {
      fail chains "chain $c: $name drives nothing"
      break
    }
  }
  if {!$ended} {
    continue
  }
  set out_name [lindex $traced end 1]
  if {$out_name ne "scan_out\[$c\]"} {
    fail chains "chain $c: ends on $out_name, not scan_out\[$c\]"
  }

  # Against the description
  set rows [lsort -integer -index 0 [expr {[dict exists $described $c] ? [dict get $described $c] : {}}]]
  if {[llength $rows] != [llength $traced]} {
    fail description "chain $c: [llength $rows] rows described, [llength $traced] elements traced"
  }
  set position 0
  foreach row $rows element $traced {
    lassign $row row_position row_kind row_name row_clock row_parity
    lassign $element kind name clock parity
    if {$row_position != $position || $row_kind ne $kind || $row_name ne $name ||
        $row_clock ne $clock || $row_parity != $parity} {
      fail description "chain $c position $position: described {$row_kind $row_name $row_clock $row_parity}, traced {$kind $name $clock $parity}"
      break
    }
    incr position
  }

  # Length, clock changes, scan enable and hops
  set flops [lmap element $traced {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
  lappend lengths [llength $flops]
  set previous ""
  set last_flop ""
  set latch ""
  foreach element [lrange $traced 1 end-1] {
    lassign $element kind name clock
    set inst [$block findInst $name]
    if {$previous ne ""} {
      lassign [centre [$block findInst $previous]] x0 y0
      lassign [centre $inst] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set longest [expr {max($longest, $hop)}]
      if {$hop > $limit} {
        fail hops [format "chain %d: %s to %s is %.2f um" $c $previous $name $hop]
      }
    }
    set previous $name
    if {$kind eq "lockup"} {
      incr lockups
      if {$latch ne "" || $last_flop eq ""} {
        fail lockups "chain $c: $name does not follow a flop"
      } elseif {$clock ne $domain($last_flop)} {
        fail lockups "chain $c: $name is clocked by $clock, not by $domain($last_flop) of $last_flop"
      }
      set latch $name
      continue
    }
    if {$last_flop ne ""} {
      if {$domain($last_flop) ne $clock && $latch eq ""} {
        fail lockups "chain $c: $last_flop ($domain($last_flop)) to $name ($clock) without a lockup latch"
      } elseif {$domain($last_flop) eq $clock && $latch ne ""} {
        fail lockups "chain $c: $latch between two $clock flops"
      }
    }
    set se [[$inst findITerm SE] getNet]
    if {$se eq "NULL" || ![dict exists $enable_nets [$se getName]]} {
      fail enable "$name: SE is not driven from scan_en"
    }
    set latch ""
    set last_flop $name
  }
  if {$latch ne ""} {
    fail lockups "chain $c ends on lockup latch $latch"
  }

  set last [lindex $flops end]
  if {[dict exists $first_stages $last]} {
    fail ends "chain $c ends on synchronizer first stage $last ([dict get $first_stages $last])"
  }
  foreach element [list [lindex $traced 1] [lindex $traced end-1]] port {in out} {
    lassign [centre [$block findInst [lindex $element 1]]] x y
    set bterm [$block findBTerm [expr {$port eq "in" ? "scan_in\[$c\]" : "scan_out\[$c\]"}]]
    set box [$bterm getBBox]
    set hop [expr {abs($x - double([$box xMin]) / $micron) + abs($y - double([$box yMin]) / $micron)}]
    set longest_port [expr {max($longest_port, $hop)}]
  }
}

# ----------------------------------------------------------------------------
# Every register accounted for
# ----------------------------------------------------------------------------

set exceptions 0
dict for {name cell} $registers {
  set excepted 0
  foreach pattern $exception_names {
    if {[string match $pattern $name]} {
      set excepted 1
    }
  }
  foreach pattern $exception_masters {
    if {[string match $pattern $cell]} {
      set excepted 1
    }
  }
  if {[dict exists $on_chain $name]} {
    if {$excepted} {
      fail coverage "$name is an exception but lies on chain [dict get $on_chain $name]"
    }
  } elseif {$excepted} {
    incr exceptions
  } elseif {[string match SDF* $cell]} {
    fail coverage "scan flop $name is on no chain"
  } else {
    fail coverage "$name ($cell) is neither on a chain nor an exception"
  }
}

if {[llength $lengths] != $chain_count} {
  fail chains "[llength $lengths] of $chain_count chains traced"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail chains "lengths differ by more than one flop: [lsort -integer -unique $lengths]"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts [format "%-28s %s" "Chains traced" [llength $lengths]]
puts [format "%-28s %s" "Chain lengths" [lsort -integer -unique $lengths]]
puts [format "%-28s %s" "Flops on chains" [tcl::mathop::+ 0 {*}$lengths]]
puts [format "%-28s %s" "Lockup latches" $lockups]
puts [format "%-28s %s" "Exceptions off the chains" $exceptions]
puts [format "%-28s %s" "First stages found" [dict size $first_stages]]
puts [format "%-28s %.2f um (limit %.2f um)" "Longest hop" $longest $limit]
puts [format "%-28s %.2f um" "Longest port connection" $longest_port]
if {$failures} {
  puts "check_scan: $failures failures"
  exit 1
}
puts "check_scan: passed"

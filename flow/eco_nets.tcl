# ============================================================================
# eco_nets.tcl : signal nets and their pins for the ECO
# ============================================================================

proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Sorted cell pins and ports of a net. Two databases agree on a net where
# these agree.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cell record: master, origin and orientation.
proc eco_inst_record {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Violations of a detailed router's report and their signal nets. Each
# violation is three lines: its type, its sources and its box. A violation
# between a net and a supply or an obstruction names the one signal net; one
# that names none takes the signal nets of the cells within 1 um of its box.
# A line of another form, or a net that the block does not hold, stops the
# reading, since a violation that is not read would not be rerouted.
proc eco_drc_nets {block report} {
  if {![file exists $report]} {
    utl::error FLW 969 "No router report $report."
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set count 0
  set nets {}
  set boxes {}
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq ""} {
      continue
    }
    set srcs [lindex $lines [expr {$i + 1}]]
    set box  [lindex $lines [expr {$i + 2}]]
    if {![regexp {^violation type: \S} $line]
        || ![regexp {^\s*srcs:(.*)$} $srcs -> sources]
        || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+$} $box -> x0 y0 x1 y1]} {
      utl::error FLW 970 "Violation not understood in $report at line [expr {$i + 1}]: $line"
    }
    incr i 2
    incr count
    set named 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          utl::error FLW 971 "No net $name, named in $report."
        }
        if {[eco_signal_net $net]} {
          dict set nets [$net getName] $net
          set named 1
        }
      } elseif {![string match obstruction:* $source] && ![string match inst:* $source]} {
        utl::error FLW 972 "Source $source not understood in $report."
      }
    }
    if {!$named} {
      set margin $dbu
      lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                          [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
  }
  if {[llength $boxes]} {
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMax] >= $x0 && [$bbox xMin] <= $x1 && [$bbox yMax] >= $y0 && [$bbox yMin] <= $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [eco_signal_net $net]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [list $count $nets [llength $boxes]]
}

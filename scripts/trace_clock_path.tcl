# ============================================================================
# trace_clock_path.tcl : clock path to named registers, one parasitic view
# ============================================================================

# Run through the flow's run target, for example
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=build/flow \
#     FLOW_VARIANT=trace RUN_SCRIPT=$PWD/scripts/trace_clock_path.tcl run
# with TRACE_ODB, TRACE_VIEW (placement, grt or routed), TRACE_SPEF for a
# routed block, TRACE_REGS (register names without the cell suffix) and
# TRACE_OUT set. The placement view estimates clock wires as the tree hook
# does (flow/cts_pre.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set project [file dirname [file dirname [file normalize [info script]]]]
set view    $::env(TRACE_VIEW)

read_db $::env(TRACE_ODB)
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc

# Parasitics
if {$view eq "routed"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TRACE_SPEF)
  }
} elseif {$view eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$view eq "grt"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {![grt::have_routes]} {
    utl::error FLW 960 "$::env(TRACE_ODB) holds no global route."
  }
  estimate_parasitics -global_routing
} else {
  utl::error FLW 961 "TRACE_VIEW is $view, not placement, grt or routed."
}

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# With TRACE_REPORT set to 1, the clock report of the tree and global route
# stages (flow/clock_report.tcl) is printed first, on the same parasitics.
if {[info exists ::env(TRACE_REPORT)] && $::env(TRACE_REPORT)} {
  source /opt/signoff/sdc.tcl
  source $project/flow/clock_report.tcl
  report_clock_arrivals "on $view parasitics of $::env(TRACE_ODB)" [port_registers]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Routed length by layer, from the wire's path points
proc routed_layers {wire micron} {
  set layers  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last  {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        dict incr layers $layer [expr {abs([lindex $point 0] - [lindex $last 0]) \
                                       + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  set text "routed"
  dict for {name length} $layers {
    append text [format " %s %.1f" $name [expr {$length / $micron}]]
  }
  return $text
}

# Driver, sink box, routed layers and guides of one net
proc net_line {net micron} {
  set xs {}
  set ys {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      incr sinks
    }
  }
  set driver [net_driver $net]
  set source "port"
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set inst   [$driver getInst]
    set source [format "%s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
                  [expr {$x / $micron}] [expr {$y / $micron}]]
  }
  set box [format "%d sinks, box %.1f x %.1f um" $sinks \
             [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $micron}] \
             [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]]
  set routed "not routed"
  if {[$net getWire] ne "NULL"} {
    set routed [routed_layers [$net getWire] $micron]
  }
  set guides 0
  set guide_length 0
  foreach guide [$net getGuides] {
    set bounds [$guide getBox]
    incr guides
    incr guide_length [expr {max([$bounds dx], [$bounds dy])}]
  }
  return [format "%s: %s; %s; %s; %d guides, %.1f um" [$net getName] $source $box $routed \
            $guides [expr {$guide_length / $micron}]]
}

# Registers by name, with and without the cell suffix
array set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set registers($name) $inst
  set cut [string first {$} $name]
  if {$cut > 0} {
    set registers([string range $name 0 [expr {$cut - 1}]]) $inst
  }
}

# Tree nets from the clock port to each register
set out [open $::env(TRACE_OUT) w]
foreach register $::env(TRACE_REGS) {
  if {![info exists registers($register)]} {
    utl::error FLW 962 "No register $register."
  }
  set inst $registers($register)
  puts $out "Register $register ([[$inst getMaster] getName]), $view parasitics"
  set net   [[$inst findITerm CLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    lappend chain $net
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach net [lreverse $chain] {
    puts $out "  [net_line $net $micron]"
  }
}
close $out

# Hold paths into each register, with the capture clock path expanded
foreach register $::env(TRACE_REGS) {
  set pin [get_pins "[$registers($register) getName]/D"]
  foreach corner {slow fast} {
    report_checks -to $pin -path_delay min -corner $corner -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $::env(TRACE_OUT)
  }
}

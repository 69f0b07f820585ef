# ============================================================================
# eco_route.tcl : routing of the nets that the ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_nets.tcl

# An attempt starts from the repaired block, or, after an attempt that
# ended at the pass limit with violations left, from that attempt's routed
# block (6_eco_route_resume.odb), where it reroutes only the nets of those
# violations and of later stops.
set stops_file $::env(RESULTS_DIR)/6_eco_route_stops.txt
set resume_db  $::env(RESULTS_DIR)/6_eco_route_resume.odb
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
if {$attempt == 1} {
  file delete $stops_file $resume_db {*}[glob -nocomplain $::env(REPORTS_DIR)/6_eco_drc_*.rpt]
}
set resume [expr {$attempt > 1 && [file exists $resume_db]}]
if {$resume} {
  puts "ECO: attempt $attempt resumes from the routed block of an earlier attempt"
  read_db $resume_db
} else {
  read_db $::env(RESULTS_DIR)/6_eco_repaired.odb
}
set block [ord::get_db_block]

proc eco_read_table {path} {
  set table {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  if {![dict size $table]} {
    utl::error FLW 942 "No rows in $path."
  }
  return $table
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net changed where one of its cells is new, resized, moved or turned, or
# where its pins differ from those of the routed block (a net made or merged
# by the repair).
set before      [eco_read_table $::env(RESULTS_DIR)/6_eco_before.tsv]
set before_nets [eco_read_table $::env(RESULTS_DIR)/6_eco_before_nets.tsv]

set changed {}
set changed_cells 0
foreach inst [expr {$resume ? {} : [$block getInsts]}] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_inst_record $inst]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [eco_signal_net $net]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [expr {$resume ? {} : [$block getNets]}] {
  set name [$net getName]
  if {[eco_signal_net $net] && ![dict exists $changed $name]
      && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net])} {
    dict set changed $name $net
  }
}
if {!$resume} {
  puts "ECO: $changed_cells cells new, resized or moved, [dict size $changed] nets changed"
}

# A changed net of one pin gets no guide from the global router, and the
# detailed router stops on it after the whole global route (DRT-0222, 441 s
# into rel-2's ECO route at 9140b59, at two tree buffers whose only loads
# the port register step had moved). Such a net stops the stage here.
set lone {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend lone $name
  }
}
if {[llength $lone]} {
  utl::error FLW 996 "ECO: [llength $lone] changed signal nets with fewer than two pins: [join [lrange $lone 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Nets of earlier stops
# ----------------------------------------------------------------------------

# The router can stop on nets that the ECO did not touch: on a pin without
# an access point (DRT-1231), as at 70% of pass 2 in run eco-5b, or on wires
# that no longer reach a pin (DRT-0206). A session does not free the
# router's memory after such a stop (37 GB held in run eco-5b), so each
# attempt is a session of its own (make eco-route). An attempt appends its
# stop to 6_eco_route_stops.txt, and each later one also takes the wires off
# the nets listed there and routes with another ordering seed, since with
# the same input and seed the router takes the same path to the same stop.
#
# An attempt that ends at the pass limit (ECO_ROUTE_END_ITERATION) with
# violations left writes its routed block to 6_eco_route_resume.odb and the
# nets of the violations, as stops of kind DRC, in place of the earlier
# stops, whose nets that block holds routed. In rel-1's ECO the router
# reached 26 violations by pass 27 and none fewer by pass 45, while its
# passes grew from 2 to 28 minutes; a fresh session that reroutes those nets
# alone, with another seed, bounds that time.
set stopped {}
if {$attempt > 1} {
  if {![file exists $stops_file]} {
    utl::error FLW 943 "Attempt $attempt of the ECO router without $stops_file."
  }
  set file [open $stops_file]
  while {[gets $file line] >= 0} {
    lassign [split $line \t] code kind name
    if {$kind eq "cell"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 944 "No cell $name, listed in $stops_file."
      }
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    } elseif {$kind in {net DRC}} {
      set nets [list [$block findNet $name]]
    } else {
      utl::error FLW 946 "Line not understood in $stops_file: $line"
    }
    foreach net $nets {
      if {$net eq "NULL"} {
        utl::error FLW 947 "No net of $name, listed in $stops_file."
      }
      if {[eco_signal_net $net]} {
        dict set stopped [$net getName] $net
      }
    }
  }
  close $file
  puts "ECO: [dict size $stopped] nets of earlier stops"
}

# ----------------------------------------------------------------------------
# Nets around the violations of the attempt before
# ----------------------------------------------------------------------------

# Rerouting only the nets of the violations that an attempt left did not
# clear them in rel-2's ECO: attempts 2, 3 and 5 rerouted 11, 3 and 4 such
# nets and each ended at the pass limit with 2 or 3 violations at the same
# corner of the key-fuse keep-out, where the wires of nets that the ECO had
# not touched left the rerouted ones no legal path. The route stage, which
# routes every net together, left no violation there. An attempt that
# resumes from an earlier one's routed block therefore also takes off the
# wires of every signal net with a wire or via within ECO_ROUTE_WINDOW um
# (2 unless set) of a violation of that attempt's report
# (6_eco_drc_<attempt>.rpt), so that the router solves that place anew.
set window_nets {}
if {$resume} {
  set window [expr {[info exists ::env(ECO_ROUTE_WINDOW)] ? $::env(ECO_ROUTE_WINDOW) : 2.0}]
  set previous $::env(REPORTS_DIR)/6_eco_drc_[expr {$attempt - 1}].rpt
  if {![file exists $previous]} {
    utl::error FLW 997 "Attempt $attempt resumes without the report of attempt [expr {$attempt - 1}], $previous."
  }
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($window * $dbu)}]
  set boxes {}
  set file [open $previous]
  foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+$} [read $file]] {
    lappend boxes [list [expr {round($x0 * $dbu) - $halo}] [expr {round($y0 * $dbu) - $halo}] \
                        [expr {round($x1 * $dbu) + $halo}] [expr {round($y1 * $dbu) + $halo}]]
  }
  close $file
  if {![llength $boxes]} {
    utl::error FLW 998 "No violation read from $previous."
  }
  set path_itr [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set shape    [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {![eco_signal_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    $path_itr begin [$net getWire]
    set near 0
    while {!$near && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $shape]} {
        set rect [odb::dbWirePathShape_shape_get $shape]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$rect xMax] >= $x0 && [$rect xMin] <= $x1 && [$rect yMax] >= $y0 && [$rect yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      dict set window_nets [$net getName] $net
    }
  }
  puts "ECO: [dict size $window_nets] nets with wires within $window um of the [llength $boxes] violations of attempt [expr {$attempt - 1}]"
}

# ----------------------------------------------------------------------------
# Wires taken off and global route
# ----------------------------------------------------------------------------

# With ECO_ROUTE_SCOPE "changed" (the default) only the changed nets and
# those of earlier stops lose their wires. The global router takes a net
# that still has wires as routed and leaves its guides as they are, so it
# routes only the nets taken off, and every other net keeps its wires and
# the route stage's guides for the detailed router. The global router counts
# no usage for the nets that it leaves (5.4% in run eco-5b against 44.7% in
# the route stage of flow-5b), so the new guides are those of an empty block
# and the detailed router resolves the crowding. The incremental global
# route (-start_incremental) routed no net in a session that did not edit
# them, with or without the stored guides read back (grt::read_guides).
#
# With "all" every signal net loses its wires and is routed globally and in
# detail from nothing, as in the route stage (3 hours 21 minutes at 45.2 GB
# in run eco-5b). An attempt that resumes from an earlier one's routed block
# takes off only the wires of the nets of its stops, whatever the scope.
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] ? $::env(ECO_ROUTE_SCOPE) : "changed"}]
if {$scope ni {all changed}} {
  utl::error FLW 945 "ECO_ROUTE_SCOPE is $scope, not all or changed."
}

set rerouted 0
set signal_nets 0
set taken [dict merge $changed $stopped $window_nets]
set file [open $::env(RESULTS_DIR)/6_eco_route_nets.txt w]
foreach net [$block getNets] {
  if {![eco_signal_net $net]} {
    continue
  }
  incr signal_nets
  if {(($scope eq "all" && !$resume) || [dict exists $taken [$net getName]]) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts $file [$net getName]
    incr rerouted
  }
}
close $file
puts "ECO: wires of $rerouted of $signal_nets signal nets taken off (scope $scope), listed in 6_eco_route_nets.txt"

set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20
pin_access

# The route stage's global route stops after 15 overflow passes and leaves
# what overflow is left to the detailed router. Here that overflow lay
# inside the key-fuse keep-out, whose capacity is 0, on nets with pins on
# both sides of it below its north side: on the 318 nets that attempt 3 of
# rel-2's ECO at 01f8933 would reroute, 433 overflows, 71 gcells of them
# inside the keep-out, and the detailed router then left its violations at
# the keep-out's edges. With 100 passes the same nets routed with no
# overflow (7 min 21 s on two threads, against 31 s). The ECO's global
# route therefore takes ECO_GRT_ITERATIONS passes (100 unless set).
set grt_args $::env(GLOBAL_ROUTE_ARGS)
set at [lsearch -exact $grt_args -congestion_iterations]
if {$at < 0} {
  utl::error FLW 999 "GLOBAL_ROUTE_ARGS has no -congestion_iterations: $grt_args"
}
lset grt_args [expr {$at + 1}] [expr {[info exists ::env(ECO_GRT_ITERATIONS)] ? $::env(ECO_GRT_ITERATIONS) : 100}]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router stops at the flow's own pass limit, since it also reworks what
# the routed block left open.
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $drc_report
set end_iteration $::env(ECO_ROUTE_END_ITERATION)
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $end_iteration -drc_report_iter_step 5]

if {$attempt > 1} {
  lappend route_args -or_seed [expr {$attempt * 17}]
}

# A stop is written as its code, "cell" or "net" and a name, one a line,
# tab-separated, since cell and net names hold backslashes. A stop whose
# names cannot be read from the log is recorded as "unread", which ends the
# attempts (make eco-route).
if {[catch {detailed_route {*}$route_args} message]} {
  set code [lindex [regexp -inline {DRT-\d+} $message] 0]
  if {$code in {DRT-1231 DRT-0206}} {
    # The log may not yet hold the lines when the error returns.
    after 5000
    set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco_route"}]
    set file [open $::env(LOG_DIR)/$stem.log]
    set log [read $file]
    close $file
    set stops {}
    if {$code eq "DRT-1231"} {
      foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
        set stops [list [list cell [file dirname $pin]]]
      }
    } else {
      foreach {line net} [regexp -all -inline {checkConnectivity break, net (\S+)} $log] {
        lappend stops [list net $net]
      }
      foreach {line net} [regexp -all -inline -line {^Error: (\S+) \d+ pins? not visited} $log] {
        lappend stops [list net $net]
      }
    }
    set file [open $stops_file a]
    if {![llength $stops]} {
      puts $file [join [list $code unread -] \t]
    }
    foreach stop [lsort -unique $stops] {
      puts $file [join [list $code {*}$stop] \t]
    }
    close $file
    puts "ECO: router stopped on $code, [llength [lsort -unique $stops]] names written to $stops_file"
  }
  error $message
}

# Violations left at the pass limit: the routed block is kept for the next
# attempt, and the nets of the violations become its stops.
set count [llength [regexp -all -inline -line {^violation type: } [read [set file [open $drc_report]]]]]
close $file
if {$count} {
  # Each attempt's report is kept, since the next attempt writes its own,
  # so that where the violations lay can be read (scripts/drc_where.tcl).
  file copy -force $drc_report $::env(REPORTS_DIR)/6_eco_drc_$attempt.rpt
  write_db $resume_db
  lassign [eco_drc_nets $block $drc_report] count nets unnamed
  set file [open $stops_file w]
  foreach name [lsort [dict keys $nets]] {
    puts $file [join [list DRC net $name] \t]
  }
  close $file
  utl::error FLW 948 "ECO: $count violations left after pass limit $end_iteration, $unnamed naming no signal net; [dict size $nets] nets written to $stops_file, routed block to $resume_db"
}
puts "ECO: no violation left in $drc_report"
file delete $resume_db

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ============================================================================
# eco_drc_nets.tcl : the reading of a router report by eco_drc_nets
# ============================================================================

# Run on a routed database (DRC_ODB) with openroad. Writes router reports of
# known content next to REPORT_STEM and prints one PASS or FAIL line a case;
# exits 1 when any case fails.

source [file dirname [info script]]/../flow/eco_nets.tcl
read_db $::env(DRC_ODB)
set block [ord::get_db_block]
set stem $::env(REPORT_STEM)
set failed 0

proc verdict {ok text} {
  puts [expr {$ok ? "PASS" : "FAIL"}]\ $text
  if {!$ok} {
    set ::failed 1
  }
}

proc write_report {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Two signal nets with a driver, and one cell away from both.
set signals {}
foreach net [$block getNets] {
  if {[eco_signal_net $net] && [llength [$net getITerms]] >= 2} {
    lappend signals $net
  }
  if {[llength $signals] == 2} {
    break
  }
}
lassign $signals net_a net_b
set name_a [$net_a getName]
set name_b [$net_b getName]
set cell {}
foreach inst [$block getInsts] {
  set signal {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [eco_signal_net $net]} {
      lappend signal [$net getName]
    }
  }
  if {[llength $signal] && $name_a ni $signal && $name_b ni $signal} {
    set cell $inst
    break
  }
}
set dbu [$block getDbUnitsPerMicron]
set box [$cell getBBox]
set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

# A short between the two nets, a spacing violation between net b and the
# supply, and one between obstructions over the cell.
set good [format {violation type: Short
	srcs: net:%s net:%s
	bbox = (1.0000, 2.0000) - (1.1000, 2.0180) on Layer M2
violation type: Metal Spacing
	srcs: net:VSS net:%s
	bbox = (3.0000, 4.0000) - (3.0150, 4.0010) on Layer M3
violation type: Metal Spacing
	srcs: obstruction:  obstruction:
	bbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M5
} $name_a $name_b $name_b $cx $cy [expr {$cx + 0.01}] [expr {$cy + 0.01}]]
write_report $stem.good.rpt $good
lassign [eco_drc_nets $block $stem.good.rpt] count nets unnamed
set cell_nets 0
foreach iterm [$cell getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [eco_signal_net $net] && [dict exists $nets [$net getName]]} {
    incr cell_nets
  }
}
verdict [expr {$count == 3 && $unnamed == 1 && [dict exists $nets $name_a] && [dict exists $nets $name_b]
               && ![dict exists $nets VSS] && $cell_nets > 0}] \
  "report of 3 violations: $count read, $unnamed naming no signal net, [dict size $nets] nets, $cell_nets of the cell [$cell getName] under the unnamed one"

write_report $stem.empty.rpt ""
lassign [eco_drc_nets $block $stem.empty.rpt] count nets unnamed
verdict [expr {$count == 0 && [dict size $nets] == 0}] "empty report: $count violations, [dict size $nets] nets"

# Reports that must not be read as fewer violations.
set bad [dict create \
  missing_net  [string map [list $name_a no_such_net_in_block] $good] \
  short_record [string range $good 0 [string first "\tbbox" $good]-1] \
  bad_box      [string map {"bbox = (1.0000, 2.0000)" "bbox = (1.0000 2.0000)"} $good] \
  bad_source   [string map {"srcs: net:VSS" "srcs: pin:VSS"} $good] \
  stray_line   "router summary: 3 violations\n$good"]
dict for {case text} $bad {
  write_report $stem.$case.rpt $text
  set ok [catch {eco_drc_nets $block $stem.$case.rpt} message]
  verdict $ok "report with $case refused: [lindex [split $message \n] 0]"
}
set ok [catch {eco_drc_nets $block $stem.absent.rpt} message]
verdict $ok "absent report refused: $message"

exit $failed

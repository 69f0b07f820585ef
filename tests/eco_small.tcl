# ============================================================================
# eco_small.tcl : a small ECO of known size for scripts/eco_selftest
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/../flow/eco_nets.tcl

set source_dir $::env(ECO_SOURCE_DIR)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
remove_fillers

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

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Inverters are resized one drive up, and one net gets a buffer. The nets
# that these touch are the ones the router must take up.
set resize [expr {[info exists ::env(ECO_TEST_CELLS)] ? $::env(ECO_TEST_CELLS) : 4}]
set stronger [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set touched {}
set resized 0
foreach inst [$block getInsts] {
  if {$resized == $resize} {
    break
  }
  if {[[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R"} {
    continue
  }
  $inst swapMaster $stronger
  incr resized
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [eco_signal_net [$iterm getNet]]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

set target [lindex [lsort [dict keys $touched]] 0]
set driver [lindex [[$block findNet $target] getITerms] 0]
lassign [[$driver getInst] getLocation] x y
set micron [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [sta::find_net $target] \
  -location [list [expr {double($x) / $micron + 1.0}] [expr {double($y) / $micron}]] \
  -buffer_name eco_test_buffer -net_name eco_test_net
# insert_buffer appends a number to the names that it is given.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [eco_signal_net [$iterm getNet]]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalization can move a resized cell, whose nets are counted already.
puts "ECO test: $resized cells resized, 1 buffer, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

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

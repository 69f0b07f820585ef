# ============================================================================
# views.tcl : timing view of one corner and the abstract
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 940 "Views are written one corner a session (CORNERS = $view_corner)."
}

# write_timing_model counts the driving cell of the clock port into every
# arc, so the view is written from the constraints without it.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc    $::env(OBJECTS_DIR)/views_$view_corner.sdc
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db  $::env(RESULTS_DIR)/6_final.odb
read_sdc $sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

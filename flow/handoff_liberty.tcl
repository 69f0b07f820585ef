# ============================================================================
# handoff_liberty.tcl : late and early timing models at one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set tag    [string toupper $corner]

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach view [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${tag}_nldm_*.lib*] \
    $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x34.lib] {
  read_liberty $view
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from the func constraints without it. Port
# delays, loads and derates stay out too. write_timing_model sets them aside
# while it characterises, and the early arcs below must see the same design.
set dropped {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
set source  [open $::env(HANDOFF_SDC)]
set sdc     $::env(HANDOFF_MODEL_SDC)
set target  [open $sdc w]
set command ""
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[lindex [split [string trim $command]] 0] ni $dropped} {
    puts -nonewline $target $command
  }
  set command ""
}
close $source
close $target
read_sdc $sdc

# ----------------------------------------------------------------------------
# Late model
# ----------------------------------------------------------------------------

set late $::env(HANDOFF_LIBERTY)
write_timing_model -library_name ive_$corner -cell_name ive $late

# ----------------------------------------------------------------------------
# Output arcs of the late model
# ----------------------------------------------------------------------------

# Each arc is {pin related_pin timing_type}. Only arcs that end at an output
# carry cell_rise and cell_fall tables.
set file  [open $late]
set lines [split [read $file] \n]
close $file
set arcs {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && $type ni {min_clock_tree_path max_clock_tree_path}} {
    if {$type ni {rising_edge falling_edge combinational} || $related eq ""} {
      utl::error FLW 960 "Delay table of pin $pin in an arc of type '$type' from '$related'."
    }
    if {[list $pin $related $type] ni $arcs} {
      lappend arcs [list $pin $related $type]
    }
  }
}
if {![llength $arcs]} {
  utl::error FLW 961 "The late model has no output arcs."
}

# ----------------------------------------------------------------------------
# Spread of arrivals at the outputs
# ----------------------------------------------------------------------------

# The late model keeps the latest arrival of each arc. The earliest comes from
# the same search, and the early arc is the late one less the spread between
# them, so that both follow the output load alike.
sta::find_timing_cmd 1
set clock_port {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] == 1} {
    dict set clock_port [get_name $clock] [get_full_name [lindex $sources 0]]
  }
}

# Clocked arcs, from the path tags at each output
set arrivals {}
foreach port [all_outputs] {
  set name   [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] ||
            ![dict exists $clock_port $clock]} {
          continue
        }
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set key  [list $name [dict get $clock_port $clock] $type $rf $side]
        set time [expr {[$path arrival] * 1e12}]
        if {[dict exists $arrivals $key]} {
          set time [tcl::mathfunc::$side $time [dict get $arrivals $key]]
        }
        dict set arrivals $key $time
      }
      $paths finish
    }
  }
}

# Combinational arcs, from the unconstrained paths of each input
set inputs {}
foreach arc $arcs {
  if {[lindex $arc 2] eq "combinational"} {
    lappend inputs [lindex $arc 1]
  }
}
foreach input [lsort -unique $inputs] {
  foreach rf {rise fall} {
    foreach side {min max} {
      foreach end [find_timing_paths -from [get_ports $input] -${rf}_to [all_outputs] \
                     -path_delay $side -unconstrained -endpoint_path_count 1 \
                     -group_path_count [llength [all_outputs]]] {
        set name [get_full_name [get_property $end endpoint]]
        set time [get_property [lindex [get_property $end points] end] arrival]
        dict set arrivals [list $name $input combinational $rf $side] $time
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Early model
# ----------------------------------------------------------------------------

# The early view is the late file with the output tables shifted. Pins, arcs
# and checks stay as they are, because a library read with -min must match
# the one read with -max arc for arc.
set early   {}
set shifted 0
set widest  {0 ""}
set pin     ""
set table   ""
foreach line $lines {
  if {[regsub {^library \((\S+)\)} $line {library (\1_early)} line]} {
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    if {$type ni {rising_edge falling_edge combinational}} {
      set table ""
    }
  } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]+)("\);)\s*$} $line -> head values tail]} {
    set latest   [list $pin $related $type $table max]
    set earliest [list $pin $related $type $table min]
    if {![dict exists $arrivals $latest]} {
      utl::error FLW 962 "No latest arrival at $pin for its $type arc from $related."
    }
    if {![dict exists $arrivals $earliest]} {
      utl::error FLW 963 "No earliest arrival at $pin for its $type arc from $related."
    }
    set spread [expr {[dict get $arrivals $latest] - [dict get $arrivals $earliest]}]
    set values [join [lmap value [split $values ,] {format %.5f [expr {$value - $spread}]}] ,]
    set line   "$head$values$tail"
    incr shifted
    if {$spread > [lindex $widest 0]} {
      set widest [list $spread "$pin $table from $related"]
    }
    set table ""
  } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
    utl::error FLW 964 "Unparsed delay table at $pin: $line"
  }
  lappend early $line
}
set target [open $::env(HANDOFF_LIBERTY_EARLY) w]
puts -nonewline $target [join $early \n]
close $target

puts [format "Early model: %d of %d tables shifted, widest spread %.2f ps at %s" \
        $shifted [expr {2 * [llength $arcs]}] {*}$widest]
if {$shifted != 2 * [llength $arcs]} {
  utl::error FLW 965 "Shifted $shifted tables for [llength $arcs] output arcs."
}

# ============================================================================
# name_clash.tcl : a net named as an instance, made or counted
# ============================================================================
#
# With IN_ODB and OUT_ODB, renames one signal net of IN_ODB to the name of
# the instance that drives it, as the tree hook of ce8912c named its tuning
# buffers' nets, and writes OUT_ODB. With CHECK_ODB, counts the nets whose
# name is also an instance's and fails when there is any.

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(IN_ODB)
}
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}

if {[info exists ::env(CHECK_ODB)]} {
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  puts "name_clash: [llength $clashes] nets share an instance's name [lrange $clashes 0 4]"
  exit [expr {[llength $clashes] ? 1 : 0}]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      puts "name_clash: net [$net getName] renamed $driver"
      $net rename $driver
      write_db $::env(OUT_ODB)
      exit 0
    }
  }
}
puts "name_clash: no driven signal net"
exit 1

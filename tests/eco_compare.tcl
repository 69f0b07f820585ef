# ============================================================================
# eco_compare.tcl : nets whose wires differ between two routed databases
# ============================================================================

proc block_of {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc wire_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set codes {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

set routed [block_of $::env(ROUTED_ODB)]
set eco    [block_of $::env(ECO_ODB)]

set same 0
set rewired {}
foreach net [$eco getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set old [$routed findNet [$net getName]]
  if {$old ne "NULL" && [wire_of $old] eq [wire_of $net]} {
    incr same
  } else {
    lappend rewired [$net getName]
  }
}
puts "ECO wires: [llength $rewired] nets rewired, $same as routed"
foreach name $rewired {
  puts "ECO rewired: $name"
}

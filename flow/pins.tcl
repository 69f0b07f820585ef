# ============================================================================
# pins.tcl : pin edges by interface
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Macro row extent
# ----------------------------------------------------------------------------

set row_y   [$die yMax]
set tag_x0  [$die xMax]
set tag_x1  [$die xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_y [expr {min($row_y, [$box yMin])}]
  if {[regexp {u_tag_w[01]\M} [$inst getName]]} {
    set tag_x0 [expr {min($tag_x0, [$box xMin])}]
    set tag_x1 [expr {max($tag_x1, [$box xMax])}]
  }
}
set side_top    [format %.3f [expr {double($row_y - $micron) / $micron}]]

# North side of the key-fuse keep-out
set keepout_y 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set keepout_y [expr {max($keepout_y, [[$blockage getBBox] yMax])}]
  }
}
set band_bottom [format %.3f [expr {double($keepout_y + $micron) / $micron}]]
# The north span lies over the tag pair, whose area north of the tags holds
# cells, so that north pins reach the logic on M5 and M7 without crossing a
# data macro. With the span over the neighbouring data macros as well (runs
# flow-6d and flow-7f), the pin placer put 99 of the 162 pins over
# u_data_w1_1, and their wires ran along the row on M6, the only horizontal
# layer there.
set north_left  [format %.3f [expr {double($tag_x0) / $micron + 1.0}]]
set north_right [format %.3f [expr {double($tag_x1) / $micron - 1.0}]]

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

# West and east pins stay below the macro row, which blocks M1 to M4. The
# wide buses enter and leave in the band between the keep-out and the row,
# so that their wires need not cross the keep-out, which holds no wires on
# M1 to M7, and the narrow interfaces take the edges beside the keep-out. On
# the west edge the response bus enters next to the row, where the response
# stage feeds the fill bus and the lookup, and the forward bus below it, on
# the keep-out's north side, each with a share of the band by its pin count.
# With the response bus beside the keep-out (run flow-6d), its wires crossed
# the forward bus and crowded the keep-out's north-west corner.
set line_in_count [llength [port_names {line_in_*}]]
set md_rsp_count  [llength [port_names {md_rsp_*}]]
set split [format %.3f [expr {$band_bottom + ($side_top - $band_bottom) * \
                              double($line_in_count) / ($line_in_count + $md_rsp_count)}]]
set_io_pin_constraint -region left:$band_bottom-$split -pin_names [port_names {line_in_*}]
set_io_pin_constraint -region left:$split-$side_top -pin_names [port_names {md_rsp_*}]
set_io_pin_constraint -region left:0-$band_bottom -pin_names [port_names {md_req_*}]
set_io_pin_constraint -region right:$band_bottom-$side_top \
  -pin_names [port_names {line_out_*}]
set_io_pin_constraint -region right:0-$band_bottom \
  -pin_names [port_names {poison_* commit_*}]

# North pins sit over the tag pair.
set_io_pin_constraint -region top:$north_left-$north_right \
  -pin_names [port_names {inv_* reg_* test_mode scan_* tck tms tdi tdo trst_n clk rst_n}]

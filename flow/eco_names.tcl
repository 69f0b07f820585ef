# ============================================================================
# eco_names.tcl : one name for each net and instance of the routed block
# ============================================================================
#
# The tree hook of ce8912c (cts_post.tcl) gave each clock tuning buffer and
# its output net the same name (clktune_N). A Verilog netlist can't declare a
# wire and a cell of one name, so the final netlist of run rel-1 did not read
# into Yosys, and the SPEF written from that block names pins that its reader
# can't find (STA-1652). This step renames every net whose name is also an
# instance's, extracts the parasitics of the renamed block again, and writes
# the block the ECO starts from to ECO_NAMES_DIR, as 6_final.odb, .spef, .sdc
# and .gds. Only names change: no cell, wire or via is touched.

source $::env(SCRIPTS_DIR)/load.tcl

set source_dir $::env(ECO_SOURCE_DIR)
set out_dir    $::env(ECO_NAMES_DIR)
file mkdir $out_dir

read_db $source_dir/6_final.odb
set block [ord::get_db_block]

set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} {
    continue
  }
  set new ${name}_net
  set suffix 0
  while {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} {
    incr suffix
    set new ${name}_net$suffix
  }
  $net rename $new
  incr renamed
}

# Read back: no net may keep an instance's name.
set left 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 951 "$left nets still share a name with an instance."
}
puts "eco_names: renamed $renamed nets that shared a name with an instance"

write_db $out_dir/6_final.odb

# Parasitics of the renamed block, as the final report extracts them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef
file delete -force $::env(DESIGN_NAME).totCap

file copy -force $source_dir/6_final.sdc $out_dir/6_final.sdc
file copy -force $source_dir/6_final.gds $out_dir/6_final.gds
puts "eco_names: wrote $out_dir"

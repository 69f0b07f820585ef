# ============================================================================
# shift.sdc : scan shift from the tester
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock ports from one source, so every path
# between them is timed.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 10000 [get_ports tck]
set clocks_timed_together 1

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set reset_bypass 1
# Scan flops take their chain input, and scan_en holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Crossings into the core clock
# ----------------------------------------------------------------------------

# The register port and the TAP hand data to core flops through their D pins,
# which scan_en keeps from loading while the chains shift. Those crossings
# keep their setup bound, and their hold check goes, since the core tree
# arrives about 350 ps after the reg_clk and tck trees. Chain hops between
# the clocks end at SI pins and keep theirs.
set core_data_pins {}
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_data_pins $pin
  }
}
set_false_path -hold -from [get_clocks {reg_clk tck}] -to $core_data_pins

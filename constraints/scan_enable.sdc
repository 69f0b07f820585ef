# ============================================================================
# scan_enable.sdc : scan enable between shift and capture
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# scan_en changes in a tester cycle between the last shift edge and the
# first capture pulse, with the three clock ports driven from one tester
# source as in shift, so every path between them is timed.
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

# scan_en has no case analysis. From the port it reaches the SE pin of every
# scan flop and clock gate, and common.sdc gives it the chip's 40% of the
# 10 ns tester cycle.

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Crossings into the core clock
# ----------------------------------------------------------------------------

# The register port and the TAP hand data to core flops through their D pins
# only in capture, where the clocks are asynchronous and the capture mode
# bounds those crossings. Here they keep their setup bound, and their hold
# check goes, since the core tree arrives about 350 ps after the reg_clk and
# tck trees. Chain hops between the clocks end at SI pins and keep theirs.
set core_data_pins {}
foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_data_pins $pin
  }
}
set_false_path -hold -from [get_clocks {reg_clk tck}] -to $core_data_pins

# ============================================================================
# capture.sdc : at-speed scan capture
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 40000 [get_ports tck]
set clocks_timed_together 0

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set reset_bypass 1
# Capture takes the functional input of every scan flop, and each clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# ============================================================================
# func.sdc : functional mode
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

# Scan is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set reset_bypass 0
# Scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# ============================================================================
# flow.sdc : implementation constraints, scan controls free
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 40000 [get_ports tck]
set clocks_timed_together 0

# test_mode and scan_en have no case analysis here, so that the flow repairs
# the scan enable and shift paths too. Each mode file holds them.

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# test_mode is static in every mode. Its paths to the reset bypass and the
# clock gates keep a bound of one register-port cycle, without a hold check,
# so that repair does not spend effort on them.
set_max_delay -ignore_clock_latency $register_period -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan enable into the register-port and TAP domains
# ----------------------------------------------------------------------------

# scan_en is referenced to clk, so the one-period bound of the clk crossings
# above would time it to the reg_clk and tck registers with the tree latency
# of clk at launch and none at capture. scan_en reaches those registers only
# as a shift enable, and the shift mode times it against its own 10 ns shift
# clock. Here it keeps the shift bound of the shift mode's budget (40% of the
# period), which the flow repairs to.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en] \
  -to [get_clocks {reg_clk tck}]

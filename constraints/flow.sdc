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
# Scan enable
# ----------------------------------------------------------------------------

# scan_en changes only while the chains shift. The capture, function and
# MBIST modes hold it at 0 by case analysis, and the shift mode times it
# against its own 10 ns shift clock with the shift budget of 40% of that
# period at the port. No mode times it against the 1,250 ps period of clk.
# Here it keeps that shift bound to the registers and clock gates of every
# clock, which the flow repairs to. With the clk period as its bound (run
# g6d2), the global route's repair ended at a clock gate's SE pin, -130.0 ps,
# a path that no mode times. Hold stays checked.
set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en] \
  -to [get_clocks {clk reg_clk tck}]

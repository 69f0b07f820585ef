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
set reset_bypass 1

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# test_mode is static in every mode. Its paths to the reset bypass keep a
# bound of one register-port cycle, without a hold check, so that repair
# does not spend effort on them.
set_max_delay -ignore_clock_latency $register_period -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en changes only between the shift and the capture of a pattern, on
# the tester's 10 ns cycle, and the scan_enable mode times it so. Here the
# chip's 40% of that cycle at the port and the cycle itself bound it to the
# registers and clock gates of every clock, which the flow repairs to. With
# the clk period as its bound (run g6d2), the global route's repair ended at
# a clock gate's SE pin at -130.0 ps.
set tester_period 10000
set_input_delay {*}$core -max [expr {0.4 * $tester_period}] [get_ports scan_en]
set_max_delay -ignore_clock_latency $tester_period -from [get_ports scan_en] \
  -to [get_clocks {clk reg_clk tck}]

# The hold cuts between the clocks above would leave the SE pins of reg_clk
# and tck untimed for hold from scan_en, whose delay counts from clk. The
# tester drives it and every clock from one source, so it also takes a zero
# minimum delay from reg_clk and tck.
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$tap      -min 0 -add_delay [get_ports scan_en]

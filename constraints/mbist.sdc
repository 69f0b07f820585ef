# ============================================================================
# mbist.sdc : memory BIST at speed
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

# Scan is off while MBIST runs.
set_case_analysis 0 [get_ports test_mode]
set reset_bypass 0
# Scan flops take their functional input.
set_case_analysis 0 [get_ports scan_en]

set mbist_select [get_cells *u_mbist*mbist_sel*]
if {[llength $mbist_select] != 1} {
  error "mbist.sdc: [llength $mbist_select] cells match the MBIST select register, expected one"
}
set mbist_select_pin [get_pins -of_objects $mbist_select -filter "direction == output"]
# MBIST owns the macros, so its select register is held at 1. An ASAP7 flop
# has only the inverted output QN, which then holds 0.
set_case_analysis [expr {[get_property $mbist_select_pin lib_pin_name] eq "QN" ? 0 : 1}] $mbist_select_pin

source constraints/common.sdc

# ============================================================================
# common.sdc : margins, derates and port budgets of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc set_port_budget {reference budget patterns} {
  set inputs  {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay  {*}$reference -max $budget $inputs
    set_input_delay  {*}$reference -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0       $outputs
  }
}

set core_period     [get_property [get_clocks clk] period]
set register_period [get_property [get_clocks reg_clk] period]
set test_period     [get_property [get_clocks tck] period]

# Core clock
set core [at_mean_arrival clk]
set_port_budget $core 450 {line_in_* md_rsp_* md_req_*}
set_port_budget $core 650 {line_out_* poison_* commit_*}
set_port_budget $core 550 {inv_*}
set_port_budget $core [expr {0.4 * $core_period}] {test_mode scan_en scan_in scan_out}

# Register port clock
set register [at_mean_arrival reg_clk]
set_port_budget $register [expr {0.4 * $register_period}] {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}

# Test clock
set tap [at_mean_arrival tck]
set_port_budget $tap 2500 {tms tdi tdo}

# Resets have a zero input delay, so that check_setup finds every input
# constrained. Their setup is bounded below. In the test modes the zero
# minimum delay is also the hold reference, as for every other input.
set_input_delay {*}$core     0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_input_delay {*}$tap      0 [get_ports trst_n]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously. Its paths, which include the forcing of
# ready and acknowledge outputs, keep a bound of one cycle of its domain.
set_max_delay -ignore_clock_latency $core_period     -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $test_period     -from [get_ports trst_n]

# In the test modes (reset_bypass) the tester drives each reset like any
# other input of a pattern, and its hold stays checked.
if {!$reset_bypass} {
  # Outside test mode each reset is released through a synchronizer in its
  # own domain, which owns the hold.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]
}

if {!$clocks_timed_together} {
  # The register handshake and MBIST control cross through synchronizers, with
  # qualified data held stable meanwhile. Each crossing is bounded to one core
  # cycle so that no bit arrives a cycle later than its qualifier.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]

  # Hold across asynchronous clocks has no meaning. The synchronizers own it.
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# ============================================================================
# global_route_post.tcl : keep-out gates and clock arrivals
# ============================================================================

source [file dirname [info script]]/keepout_gates.tcl
estimate_parasitics -global_routing

# The tree is tuned on placement parasitics, which read long clock nets at
# about half the delay of the route. Arrivals on these parasitics follow the
# detailed route to a few ps (run rel-1), so a tree fault shows here, before
# the detailed route is spent on it.
source /opt/signoff/sdc.tcl
source [file dirname [info script]]/clock_report.tcl
report_clock_arrivals "at global route, global route parasitics" [port_registers]

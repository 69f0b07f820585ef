.. ===========================================================================
.. eco-5b.rst : ECO on the routed block of flow-5b
.. ===========================================================================

==============================
Run eco-5b: ECO on flow-5b
==============================

1. Cause
========

Sign-off run ive-5b judged the routed block of flow-5b (frozen RTL,
commit eb614e6), on which nothing repairs timing after global route. It
failed on the following, each of which the ECO stage takes on.

=====================  =====================================================================
Trial  Result
=====  =====================================================================
1      stopped at the first clock buffer (EST-0104): parasitics estimated
       from placement and read from SPEF were mixed. Only the SPEF is read
       now.
2      stopped at the first delay cell at a hold endpoint (STA-0116):
       insert_buffer takes one library cell, and a name pattern matched the
       cell at both corners
3      stopped (segmentation fault) reading slack at endpoint pins while the
       list of path ends from find_timing_paths was in use, since the next
       timing update frees it. The pins are now taken first.
4      stopped by hand after one minute, to split clock nets at slow tree
       buffer inputs too (the fetch table's compare flops sit behind a leaf
       buffer with 141 ps of delay at FF, fed by a long wire)
5      stopped by hand 22 minutes into the incremental global route, which
       ran without the route stage's capacities and would end on the
       block's overflow (GRT-0116) without -allow_congestion
6      repair as below, incremental global route of 3,132 nets (overflow
       7,324, allowed); the kernel stopped the router at 70% of its first
       pass at 48.9 GB, on 12 threads with both corners' timing data still
       loaded
7      eco_route.tcl alone on trial 6's repaired database, 8 threads, with
       an incremental global route: a fresh session holds no route, so
       none of the changed nets was marked (GRT-0009: rerouting 0 nets).
       Stopped before the router.
8      eco_route.tcl with a full global route of every net (overflow 3,514,
       allowed), then the router, which stopped in pass 2 on a pin without
       an access point (DRT-1231): see section 5
=====  =====================================================================

A copy of the script without the repair steps ran beside trial 5 to try
the later steps (delay cells at hold endpoints, legalization, wires of
changed nets). It took hold from -91.2 to -9.6 ps with 1,429 delay cells
alone.

4. Repair
=========

Trial 6 ran flow/eco.tcl of commit 0f3fd69, whose repair steps are those
of 537bee3, where the script ends before routing. The following lines come
from its log (slack in ps, TNS in ps, with
the routed block's parasitics and none yet on the changed nets, so the
figures after repair are estimates).

.. code-block:: text

   ECO timing before the ECO
   worst slack max -296.3
   worst slack min -91.2
   ECO: 1852 slew and 11 capacitance violations
   ECO: reg_clk 24 delay buffers, mean arrival 484.3 ps against clk 484.2 ps
   ECO: tck 24 delay buffers, mean arrival 480.3 ps against clk 484.2 ps
   ECO: 104 clock nets over 55.0 ps at SS (110.0 ps at tree buffers), 204 buffers
   [INFO RSZ-0038] Inserted 327 buffers in 419 nets.
   final |  0 | 1753 | 6 | 86 | 198 | +0.1% | -134.639 | -631.6 | -235.7 | 6 | line_in_ready
   [INFO RSZ-0032] Inserted 886 hold buffers.
   ECO: 0 hold delay cells at endpoint pins
   ECO timing after repair, before routing
   worst slack max -134.6
   worst slack min 5.0
   ECO: 494 slew and 10 capacitance violations

Setup repair resized 1,753 cells (1,148 of them to a faster Vt), cloned 86
and moved 198 pin pairs, and took TNS from -217.9 ns to -0.24 ns. What is
left is the reset arc from u_rst_sync_core.stable through the test-mode
multiplexer and the reset tree to line_in_ready and inv_ready, the clock
gates' enables of the response stage and the queue, and the fetch table's
compare flops. Hold repair met every endpoint with 886 cells.

5. Router
=========

Trial 8 routed every net globally with the route stage's settings
(overflow 3,514, allowed), took the wires off the 5,324 changed nets and
started the router on 8 threads. The following table gives its passes.

======  ==========  ===========  =========
Pass    Violations  Time (min)   Peak (GB)
======  ==========  ===========  =========
0       67,968      23.6         42.7
1       13,758      about 20     about 42
2       stopped at 70% (12,231)
======  ==========  ===========  =========

Pass 1 left fewer than half the violations of the route stage's pass 1 in
flow-5b (30,027). At 70% of pass 2 the router stopped on a pin without an
access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fwd.line_out_data\[365\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 76 DRT-1231

The register is not one that the ECO changed. eco_route.tcl now catches
the stop, reads the pin from its log, takes the wires off every net of that
cell and starts the router again, up to three times. This has not run yet.
With about 2 hours 20 minutes for the router's eight passes, a new route
session on the repaired database (6_eco_repaired.odb, kept in build/) is
the next step, then the final report, GDS and a whole sign-off run on the
ECO variant.

6. Not run
==========

No final report, GDS or sign-off run exists for the ECO variant, so its
setup, hold, slew and clock slew after routing are not known. The figures
in section 4 are the repair session's own, with no parasitics on the
changed nets.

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
       allowed), then the router: see section 5
=====  =====================================================================

A copy of the script without the repair steps ran beside trial 5 to try
the later steps (delay cells at hold endpoints, legalization, wires of
changed nets). It took hold from -91.2 to -9.6 ps with 1,429 delay cells
alone.

4. Repair
=========

The following lines come from trial 6's log (slack in ps, TNS in ps, with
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

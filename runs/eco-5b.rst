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

* slack: func setup -296 ps at SS (2,732 endpoints), hold -91 ps at FF
  (the fetch table's compare flops), shift hold -273 ps at SS (665
  endpoints, 559 of them from reg_clk and tck to clk, whose trees arrive
  about 340 ps apart);
* clocks: clock slew over 60 ps at 251 register pins at TT;
* electrical: slew over the limit at 1,815 pins at SS.

2. Stage
========

flow/eco.tcl works on the routed block: it delays reg_clk and tck to the
core clock's mean arrival, splits clock nets with slow edges, runs
repair_design, setup and hold repair, puts delay cells at the hold
endpoints left over, and legalizes with the existing cells locked. It
writes 6_eco_repaired.odb and the list of cells before the ECO.
flow/eco_route.tcl then routes the repaired block in a session of its own.

3. Trials
=========

=====  =====================================================================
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
9      eco_route.tcl of e1c9ffd and 2166362: the router stopped at the same pin at the
       same point (same input, same seed). The restart in the same session
       took the wires off the cell's nets and changed the seed, but the
       session still held 37 GB from the stopped router, so it was stopped
       by hand before its first pass. Attempts 2 and 3 (commit 2166362)
       ran in sessions of their own and stopped on DRT-1231 in pass 2 and
       on DRT-0206 after pass 3: see section 5
10     eco_route.tcl with every signal net routed again from its guides
       (ECO_ROUTE_SCOPE=all): see section 6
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

======  =======================  ===========  =========
Pass    Violations               Time (min)   Peak (GB)
======  =======================  ===========  =========
0       67,968                   23.6         42.7
1       13,758                   about 20     about 42
2       stopped at 70% (12,231)
======  =======================  ===========  =========

Pass 1 left fewer than half the violations of the route stage's pass 1 in
flow-5b (30,027). At 70% of pass 2 the router stopped on a pin without an
access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fwd.line_out_data\[365\]$_DFF_P_/D does not have access point
   Error: eco_route.tcl, 76 DRT-1231

The register is not one that the ECO changed.

Trial 9 ran the router again, first on eco_route.tcl of e1c9ffd, then, one
session per attempt, of 2166362 (make eco-route). Each attempt routes every
net globally again, takes the wires off the changed nets and, after a stop,
off every net of each stopped cell, and changes the router's ordering seed.

=======  ======  ======================================  ===================
Attempt  Seed    Stop                                    Passes done
=======  ======  ======================================  ===================
1        flow's  DRT-1231 at u_fwd.line_out_data\[365\]  0 (67,968), 1
                 $_DFF_P_/D, 70% of pass 2, as in         (13,758)
                 trial 8
(1b)     34      stopped by hand: the same session held   none
                 37 GB from the stopped router
2        34      DRT-1231 at u_fetch.g_value\[6\]         0 (68,045), 1
                 .value_q\[36\]$_DFF_P_/SI, pass 2         (13,763)
3        51      DRT-0206 (connectivity) at the end of    0 (68,066), 1
                 pass 3: six nets with wires that no      (13,908), 2
                 longer reach a pin                       (10,697), 3 (7,214)
=======  ======  ======================================  ===================

Attempt 3's log names the nets that the connectivity check found broken,
among them _088460_ (driven by _162577_, OA211x2) and _093266_ (driven by
_167867_, AO21x1), each with pieces of wire that its pins no longer reach.

Each attempt took about 65 minutes to pass 2 on 8 threads, at 40 to
42 GB. The router's worker drops a pin with this error when the net's wires in
its route box touch the pin but none of the pin's access points lies
inside the box. Both stopped pins are on registers beside the ECO's cells,
in pass 2, whose boxes are offset from those of passes 0 and 1. The
route stage of flow-5b routed every net from nothing and never stopped
this way; here the unchanged nets keep the route stage's wires.

Three attempts with kept wires stopped on the router's own checks, each at
a different place, so eco_route.tcl (commit f9217f5) now takes the
wires off every signal net by default (ECO_ROUTE_SCOPE=all) and routes the
repaired block from its guides, as the route stage does; the scope
"changed" stays for a smaller ECO. Trial 10 started that route on 8
threads; the work landed before it ended (section 6).

6. Trial 10
===========

Trial 10 ran `make eco-route` with eco_route.tcl of f9217f5 on 8 threads:
a full global route, the wires taken off all 110,374 signal nets, then the
router.

.. code-block:: text

   ECO: 5324 nets changed; wires of 110374 nets taken off (scope all)
   [INFO DRT-0199]   Number of violations = 92031.
   [INFO DRT-0267] cpu time = 05:13:00, elapsed time = 00:41:05, memory = 39043.84 (MB), peak = 40334.35 (MB)

Pass 0 left 92,031 violations (the route stage of flow-5b: 79,973 in 20.7
minutes on 12 threads). The run was stopped in pass 1 when the work landed.

7. Trial 11
===========

Trial 11 ran `make eco-route` with eco_route.tcl of faf1d25 on 12 threads,
alone on the machine, on the repaired database of section 4, then the
flow's final report and GDS (`do-6_report do-gds`, variant eco). The
router ended after pass 7 without a stop, in 3 hours 21 minutes, at a
peak of 45.2 GB.

.. code-block:: text

   [INFO GRT-0014] Routed nets: 1557
   Total          2912767        157219            5.40%            13 /  9 / 3514
   ECO: 5324 nets changed; wires of 110374 nets taken off (scope all)
   [INFO DRT-0199]   Number of violations = 92031.
   [INFO DRT-0199]   Number of violations = 35254.
   [INFO DRT-0199]   Number of violations = 32998.
   [INFO DRT-0199]   Number of violations = 10753.
   [INFO DRT-0199]   Number of violations = 8652.
   [INFO DRT-0199]   Number of violations = 8095.
   [INFO DRT-0199]   Number of violations = 7749.
   [INFO DRT-0199]   Number of violations = 7568.
   [INFO DRT-0267] cpu time = 25:25:06, elapsed time = 03:21:09, memory = 36697.03 (MB), peak = 45213.84 (MB)

=========================  ==============  ==============
Figure                     route of        trial 11
                           flow-5b
=========================  ==============  ==============
violations after pass 7    3,020           7,568
shorts among them          1,180           3,206
wire length                1,483,659 um    1,527,740 um
vias                       1,728,056       1,781,731
setup WNS, SS (clk)        -296.3 ps       -759.5 ps
setup TNS                  -217,896.5 ps   -544,387.8 ps
hold WNS, SS (clk)         -65.2 ps        -303.2 ps
hold WNS, FF (clk)         -91.2 ps        -331.2 ps
=========================  ==============  ==============

The figures are the router logs and the final reports (6_report, both
corners, from the extracted parasitics) of flow-5b and of trial 11. The ECO's repair session had
estimated -134.6 ps of setup and +5.0 ps of hold before this route.

8. Causes found in trial 11
===========================

The layout of trial 11 is worse than the routed block that it repairs, on
routing and on timing. Three causes were read from its logs and database.

* Guides. The global route ran while the nets still had their wires, and
  the global router takes a net with wires as routed: it routed 1,557 of
  110,374 nets (those the repair made new), against a usage of 5.4% where
  the route stage of flow-5b counted 44.7%, so it placed them as on an
  empty block. Every other net kept the route stage's guides, which do not
  reach the cells that the repair added or moved, and the router then
  wired those nets outside their guides. eco_route.tcl now takes the wires
  off before the global route. Its first part, up to and including the
  global route, was run once on the same repaired database (a copy of the
  script cut before the detailed route, not kept): it routed 111,931 nets
  at a usage of 45.4% with an overflow of 1,381, in 9 minutes (route stage
  of flow-5b: 110,374 nets, 44.7%, 1,215).
* Delay cells as buffers. eco.tcl allowed the HB delay cells for the whole
  repair, not only for hold. In the final database, slew and setup repair
  have put HB1xp67 in 214 wire buffers, 23 load buffers and 6 split
  buffers. The worst setup path at SS (u_mdc.walk_level[1] to
  u_fetch.g_value[7].value_q[52], -759.5 ps) goes through one of them,
  wire44278, which drives 90.1 fF with a 1,508.6 ps edge and adds 997 ps
  with the gate behind it. eco.tcl now allows the HB cells only for the
  hold repair.
* Clock wires. The worst hold path at SS (u_vq.g_fields[17].mac_q[43]
  to u_vq.g_fields[16].addr_q[2], -303.2 ps) has its capture clock at
  894.3 ps against a launch at 439.7 ps. The capture branch ends at one of
  the ECO's clock split buffers, eco_clock_split_9244165, whose net of
  three sinks carries 108.9 fF and reaches the register with a 957.4 ps
  edge, 320 ps after the buffer. It is a new net of the repair, so its
  guide was one of the 1,557 made as on an empty block, which points to
  the first cause; the net's wires were not traced.

The next ECO run takes both script changes. It has not run in full: with the
router's 3 hours 21 minutes and the final report, it could not end
beside a whole sign-off run within one run window of the machine. Sign-off
run ive-5c therefore judged the routed block of flow-5b again, which is
the better layout.

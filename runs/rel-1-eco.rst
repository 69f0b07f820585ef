.. ===========================================================================
.. rel-1-eco.rst : run rel-1, part 2, the ECO and the late west clock
.. ===========================================================================

=====================================================
Run rel-1, part 2: the ECO and the late west clock
=====================================================

1. What ran
===========

`make signoff` went on in the build folder of run rel-1 from a fresh clone
of 2b3aabf, at 03:16 on 2026-12-28. The stamps of synthesis to the final
report held, since the commits after 87dd044 left their inputs unchanged,
so the build went on from stage eco-repair. The stage table gives:

==========  ===================  ========  =======  =========  =============
Stage       Started              Seconds   Threads  Peak (GB)  Outcome
==========  ===================  ========  =======  =========  =============
eco-repair  2026-12-28 03:16:56  1,315     8        4.16       done
eco-route   2026-12-28 03:38:52  10,630    12       44.1       stopped
==========  ===================  ========  =======  =========  =============

The ECO route was stopped by hand at 06:36, in its pass 45 (section 3), so
the repaired block was not routed, and no final report, timing view or
sign-off run of it exists. The stages after eco-route did not run.

2. Check and repair
===================

The renaming step renamed the 307 tuning nets that shared a name with their
buffer (part 1, section 5) and extracted the parasitics again in 2 minutes.
The check of each mode at both corners (flow/eco_check.tcl) found:

=======  ===========  ==========  ==================  =====================
Mode     Setup (ps)   Hold (ps)   Slew violations     Port skew of clk (ps)
=======  ===========  ==========  ==================  =====================
func     -94.7        -114.1      1,210               184.7
shift    +2,308.5     -28.8       1,210               98.1 (limit 500)
capture  -94.7        -114.1      1,210               184.7
mbist    -121.9       -110.0      1,210               184.8
=======  ===========  ==========  ==================  =====================

The repair (flow/eco.tcl) works in one session with both corners and the
flow's constraints. Its steps did this on the block:

=========================  ====================================================
Step                       Result
=========================  ====================================================
reg_clk and tck arrivals   18 and 20 delay buffers, mean arrivals 425.0 and
                           428.2 ps against 435.0 ps of clk
clock slew                 17 clock nets over 55 ps at register pins or
                           110 ps at tree buffer inputs at SS, split with 34
                           buffers
slew and capacitance       326 slew and 3 capacitance violations found, 194
                           buffers in 328 nets, 4 cells resized
setup                      529 cells resized (219 up, 310 to another Vt),
                           74 pin swaps, 32 clones
hold                       1,415 endpoints, 127 hold buffers (delay cells
                           allowed), none left for want of setup slack
legalization               new and resized cells only, all others locked
=========================  ====================================================

Before the repair the session read setup -88.9 ps, hold -131.8 ps and TNS
-5,311.8 ps. After it, before routing, it read setup +14.4 ps, hold +5.0 ps
(the margin), TNS 0 and 329 slew violations, with the new nets on estimates.
The hold repair took 127 buffers for 1,415 endpoints, against the 697 delay
cells at the forward path's west inputs that the routed misses had let
expect, because the clock splits above sped up the west branch first.

3. Route of the changed nets
============================

flow/eco_route.tcl found 1,510 cells new, resized or moved and 3,144 nets
changed, took the wires off 1,980 of 108,953 signal nets and routed those
globally (124,671 um) and then in detail on twelve threads, alone on the
machine. The router's counts after each pass:

=====  ==========  =====  ==========  =====  ==========
Pass   Violations  Pass   Violations  Pass   Violations
=====  ==========  =====  ==========  =====  ==========
0      31,281      9      154         35     26
1      1,914       14     40          41     79
2      1,056       19     30          43     33
3      230         25     30          44     33
4      164         30     26
=====  ==========  =====  ==========  =====  ==========

Passes 0 to 42 took 2 h 16 min. Pass 43 took 28 min and pass 44 22 min,
each with one thread busy for most of it, and the count went from 26 up to
79 and back to 33. With the end of the session in view and about twenty
passes left to the router's limit, the route was stopped in pass 45. The
memory peaked at 44.1 GB. The route stage of part 1 had reached no
violation after pass 27 from 75,695, so the ECO's changes in the crowded
west strip, not the size of the change, are the likely cause. That is not
traced.

Beside the router, the tree trial of section 5 was killed by the kernel
when memory ran out (its cells were marked to go first), and the router
went on.

4. The late clock at the forward path's west registers
=======================================================

The clock path to ``u_fwd.west_data[75]`` was read on three views of the
same layout by scripts/trace_clock_path.tcl: the tree stage's database with
the placement parasitics that the tree hook estimates from, the global route
stage's database with its parasitics, and the renamed routed block with its
SPEF. The arrival at SS at each stage of the gated branch:

=============================================  =========  =========  ======
Output                                         Placement  Global     Routed
                                                          route
=============================================  =========  =========  ======
``u_fwd.u_cg_west.u_icg/GCLK``                 216.9      202.0      204.7
``clkbuf_0_u_fwd.u_cg_west.gated_clk``         246.7      231.4      235.0
``clkbuf_1_0_0_u_fwd.u_cg_west.gated_clk``     280.8      286.1      294.7
``clkbuf_leaf_11_u_fwd.u_cg_west.gated_clk``   423.0      563.3      565.6
``leafbuf_579``, at the register's clock pin   458.3      612.0      619.6
=============================================  =========  =========  ======

The gate sits at (122.9, 57.1) um, at the east end of the registers it
clocks (x = 3 to 123 um). One buffer below it drives 16 leaf buffers over a
box of 119 x 36 um (69.3 fF on placement parasitics, 89.7 fF on the global
route's, 91.2 fF routed; 287 um routed, on M4 and M5), and the leaf buffer
at x = 11.5 um drives three split leaf buffers over 61 um (100 um routed).
The stage across those two nets takes 142.2 ps on placement parasitics and
277.2 and 270.9 ps on the global route's and the routed block's. The route
stays on M4 and M5, whose resistance is that of the tree's M5 estimate, so
the error is in the placement estimate of long, loaded clock nets, not in
the layers. The global route's parasitics give the routed arrival within
8 ps, so the fault would have shown at global route (design review L-2).

Of the candidates, row F-7 of the design review does not apply (the branch
lies far below the macro row), no tuning buffer of the tree hook lies on the
path, and the route is on M4 and M5. Row F-6 was not settled: the 16-way
net's box reaches 3 um into the keep-out's height, and whether its wires
enter the keep-out was not read. The gate's place is part of the cause, since it puts the
root of a 120 um branch at one end.

The fix (cfd6540) splits each tree net whose buffer loads spread over more
than 60 um into groups of at most 30 um, each group of two or more behind a
buffer of its own, before the tree hook tunes the port registers. Run rel-2
shows it on the global route's parasitics (IVE implementation runs, rel-2).

5. Slew after the route
=======================

Of the 1,201 pins over 320 ps at SS on the routed block, 22 are on clock
nets and 1,179 on signal nets, in 324 nets whose box is 97 um across at
the median. On the global route's parasitics the same pins read a quarter
less (median ratio 1.24): 256 of the nets had 250 to 320 ps there, 39 were
over already and 29 under 250 ps. The stage's slew repair had fixed to the
limit with no margin, and its setup repair then took out 16 buffers. The
stage now repairs slew with a margin of 25% and keeps every buffer in its
setup repair (cfd6540).

6. Hand-off views and netlist tests on the routed block
=======================================================

Before the ECO, `make handoff` and `make netlist-tests` were run on the
renamed copy of the routed block (runs rel1-handoff at c75f3e2 and
rel1-ntest at 2b3aabf), to find faults before a release run meets them.

* The abstract stopped on FLW-0951, since the floorplan puts three soft
  blockages round the keep-out. The script now takes the one hard blockage
  (3e9a995).
* The late Liberty model alone gave hold at every one of the 764 outputs
  too optimistically, by up to 30.7 ps at SS (``scan_out[10]``) and 19.7 ps
  at FF (``reg_ack``). Each corner now has an early model beside the late
  one, read with ``read_liberty -min``. With both, the read-back check finds
  every input setup and hold and every output setup and hold within 0.01 ps
  of the flat netlist at SS and FF, and it caught the early view missing,
  the late model given as the early one and an early view without output
  arcs, as well as the eight damaged views it caught before.
* Every netlist test passed: TAP and MBIST (25 of 25 checks), MBIST with a
  stuck bit in a data and in a tag macro, scan capture (13,526 bits), scan
  shift through the 16 chains, the tests' self-check, and the TAP reset
  from all-zeros and all-ones power-up, so the row for the power-up reset
  was taken out of signoff/pending. The first try at two jobs lost its
  Verilator builds to the kernel beside the ECO route; one job passed in
  1,134 s.

7. What is open
===============

* The ECO of rel-1 is not routed. Its check and repair are done, and the
  stamps hold them; a new attempt at its route needs the machine alone for
  over three hours, with no known end.
* Run rel-2 builds the tree fix from a clean checkout; its route, ECO and
  sign-off come next.
* The cause of the ECO router's late passes is not traced.

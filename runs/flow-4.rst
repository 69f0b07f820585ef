.. ===========================================================================
.. flow-4.rst : placement to routing on the RTL of commit e8ded76
.. ===========================================================================

=====================================
Run flow-4: placement to routing
=====================================

1. Run
======

The run started from the floorplan of flow-3, whose RTL, synthesis and grid
it shares, and tried the fixes that flow-3 called for in four variants of
the placement and clock tree stages (build/flow-4a to flow-4d). Every variant
ran on 7 threads.

=========  ===============================================  =================================
Variant    Change against flow-3                             Result
=========  ===============================================  =================================
4a         north pins over three macros, scan_en bound,      placer stopped with a floating-
           tree balancing, placer congestion from the        point exception (signal 8) after
           global router (-routability_use_grt)              12 minutes
4b         as 4a, with RUDY and density addon 0.1            placed and clock tree built
4c         as 4b, chains ordered by clock branch             placed, clock tree, global route
4d         as 4c, hold margin 5 ps in place of 15 ps         clock tree, global route
=========  ===============================================  =================================

2. Placement
============

Variants 4b and 4c share the global placement, at a target density of 0.56:

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.2117
   Took 537 seconds: global_placement -density 0.56 ... -routability_driven -timing_driven
   Scan chains: 16, lengths 838 839, 13421 flops
   Scan lockup latches: 7

The chains of 4b changed clock branch (a clock gate's output or the free
tree) 5,055 times between neighbours. In 4c each such step costs 6 um more
in the ordering, which cut the changes to 851:

.. code-block:: text

   Scan hops: 2-opt moves 4143, longest 65.66 um
   Scan clock branch changes within chains: 851

The longest hop of 4c crosses the keep-out at y = 11 um, from
u_vq.g_fields[19].mac_q[24] at x = 82 um to u_ptrack.row[287] at x = 148 um
(4b: 19.06 um). Trial global routes of the 4b placement before the tree
overflowed by 5,178 after five passes and 2,252 after thirty, most of it over
the macros west of the tag pair, where M6 is the only horizontal layer.

3. Clock tree
=============

The following table gives the clock tree stage of each variant, setup at SS
and hold at FF with the flow's constraints.

=====================  ==========  ==========  ==========
Figure                 4b          4c          4d
=====================  ==========  ==========  ==========
Hold endpoints found   7,789       5,064       2,244
Hold buffers           17,955      12,515      7,903
Setup WNS after        -56.5 ps    -49.2 ps    -49.2 ps
Setup TNS after        -0.08 ns    -0.61 ns    -0.27 ns
Hold WNS after         -82.6 ps    +14.3 ps    +2.0 ps
Stage time             42 min      18 min      12 min
=====================  ==========  ==========  ==========

The worst setup paths of 4c and 4d are the asynchronous reset arc from
rst_n to inv_ready (-49.2 ps against the 550 ps output budget) and the
address pins of the data macros (-43.1 ps on u_data_w0_0 addr_in[5]).

4. Global route
===============

The first global route of 4c overflowed by 91,250 after five passes, 78,691
of it inside the keep-out. The nets there were 43 clock nets of the queue
entries' gated trees and about 250 signal nets. The tree builder had given
231 upper clock nets a rule of double spacing, and the router, short of room
in the band north of the keep-out, overflowed where it had no capacity at
all. A trial route of the same database with the rules taken off overflowed
by 7,769 after five passes, so global_route_pre.tcl now takes them off.

With the rules off, the M6 reserve at 0.10 in place of 0.20 and the hold
buffers of variant 4d, global route overflowed as the following table gives,
summed by region (K marks the keep-out's width, x from 84 to 147 um).

==========  ======  ===========  ==========  ===========  ========
Passes      Total   Over row K   Band K      Keep-out     Others
==========  ======  ===========  ==========  ===========  ========
5 (4c)      9,110   4,066        1,536       2,013        1,495
5 (4d)      3,979   1,252        817         1,289        621
10 (4d)     2,856   1,238        455         844          319
15 (4d)     2,751   1,258        415         697          381
==========  ======  ===========  ==========  ===========  ========

Passes took two minutes each by the tenth, and the overflow had nearly
stopped falling, so 4d was stopped at its eighteenth pass and variant 4e
took the 4d database through ten passes, without the repair that the stock
global route stage runs after routing (timing repair moves to the ECO).

5. Detailed route
=================

Variant 4e's global route stage ended at 2,693 overflow after ten passes:

.. code-block:: text

   M4              918659        525110           57.16%             6 /  0 / 840
   M6              976812        458113           46.90%             5 /  0 / 917
   Total          5742873       2641308           45.99%            20 / 17 / 2693

The stock stage stopped twice on the way, first on an incremental route
closed without -allow_congestion (GRT-0116), then on a parasitics estimate
after antenna repair had found no diode (EST-0005). The hook now closes the
incremental routes with the option, and antenna repair is skipped, since the
kit has no antenna rules.

The detailed router's first pass took 42 minutes on 7 threads with a peak of
40.8 GB, and ended as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 92503.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1236      0    754      0    268      0     93      0
   EOL                  0   4959      0   1877      0   1020      0    149      0     65      0     14
   Metal Spacing      601   2318      0   4668      0   1590      0    205      0    201      0     31
   Short                0   9388   1301   5386    219   2847     92    583     51    934     35     50
   eolKeepOut           0  23931      0   6129      0   6208      0    822      0    298      0     63
   Total wire length = 1549806 um.
   Total number of vias = 1793914.

A first run of the router with eight passes was stopped at 30% of its first
pass, since eight passes at that pace would not have ended within the
session. The rerun, set to stop after its second pass, was stopped at 30% of
that pass (77,501 violations counted so far, 42.6 GB), since it would not
have reached GDS within the session either. flow-4e therefore has no routed
database.

6. Diagnosis and next run
=========================

The router settings are no longer what limits the block. After the changes
above, what overflows is demand that the floorplan cannot carry:

* The eight data macros' read buses (1,024 bits) and write buses meet the
  lookup's field and way multiplexers, which the placer puts in the slice-1
  channel and north of the tag pair. Over the macros only M6 runs
  horizontally, so these buses cross the data macro west of the tags on one
  layer. The multiplexers need to sit in each slice's channel, so that one
  64-bit field and one 128-bit slice of the way leave each channel, which is
  an RTL change to the field selection of the lookup.
* The queue entries straddle the keep-out, so their gated clock trees and
  fields cross it or crowd the band north of it. Fences for the planned
  regions need the units' cells to keep their module names (hierarchical
  synthesis), with the queue and tracker east of the keep-out.
* The block has about twice the planned instances, and each removed register
  of the cache lookup, fetch table and tracker takes wires off the same band.

A trial synthesis of the same RTL that keeps the hierarchy
(SYNTH_HIERARCHICAL = 1, SYNTH_MINIMUM_KEEP_SIZE = 0) gave 105,958 cells,
split by unit as the following table gives.

==========================  ========  ============
Unit                        Cells     Area (um2)
==========================  ========  ============
u_mdc (cache lookup)        26,085    2,947.6
u_fetch (fetch table)       21,243    2,537.0
u_vq (verification queue)   20,090    2,639.9
u_ptrack (poison tracker)   10,996    1,270.4
u_regs (register port)      7,054     897.9
u_fwd (forward path)        6,317     970.1
u_rsp (response stage)      5,974     774.7
u_mbist                     1,463     164.8
u_tap                       597       82.0
SRAM wrappers (10)          2,660     MBIST muxes
==========================  ========  ============

The fill path (bench test fill_burst) needs an RTL change too, so the next
pass starts from synthesis on new RTL.

7. Not checked
==============

The detailed router was stopped in its second pass, so there is no routed
database. Fill, the final report, GDS, the ECO stage (flow/eco.tcl), the
timing views (flow/views.tcl) and a whole sign-off run have not run.

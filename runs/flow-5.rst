.. ===========================================================================
.. flow-5.rst : synthesis to GDS on the frozen RTL
.. ===========================================================================

=====================================
Run flow-5: synthesis to GDS
=====================================

1. Runs
=======

Run flow-4 showed that the data macros' read buses, which met the lookup's
field and way multiplexers over the macro row, overflowed the only
horizontal layer there. The lookup now selects its fields in each slice
(ive_mdc_slice, one instance beside each pair of data macros), which also
holds that slice's quarter of the group line. Two runs started from
synthesis, both on 8 threads up to global route and 12 in the detailed
router.

=======  =======  ===============================  ==============================
Run      Commit   RTL                              Result
=======  =======  ===============================  ==============================
5a       33fdf26  per-slice field select           global route; the router's
                                                   second pass was stopped by the
                                                   kernel (out of memory)
5b       eb614e6  as 5a, with the fill-path fix    see sections 5 and 6
                  (the frozen RTL)
=======  =======  ===============================  ==============================

Hold repair after the tree may now use the HB delay cells, which the
platform's list of barred cells (every xp67 cell) had kept out.

2. Synthesis and placement
==========================

The following table compares the two runs with flow-4 (RTL of e8ded76).

=============================  ==========  ==========  ==========
Figure                         flow-4      5a          5b
=============================  ==========  ==========  ==========
Cells after synthesis          105,237     101,025     102,168
Die (um)                       251.59 x    249.43 x    249.91 x
                               193.59      191.97      192.24
Utilization at floorplan       53.99%      53.96%      54.00%
Longest chain hop (um)         65.66       34.24       23.65
Lockup latches                 7           8           11
=============================  ==========  ==========  ==========

check_placed passes every target on the 5b placement, with 8.8% SLVT
cells, and check_scan passes with a longest hop of 23.65 um against the
25.65 um limit (16 chains of 838 and 839 flops).

The slices' first multiplexer level sits in their channels: every sink of
each data macro's read pins lies within its channel (5a placement). The group line flops did not follow. Their medians lie in the
tag channel (x = 118 to 130 um) for three of the four slices, pulled there
by the group field multiplexer that feeds the lookup, so 128 wires a slice
still cross the macro row there.

3. Clock tree
=============

The following table gives the clock tree stage, setup at SS and hold at FF
with the flow's constraints.

=====================  ==========  ==========  ==========
Figure                 flow-4d     5a          5b
=====================  ==========  ==========  ==========
Setup WNS before       n/a         -167.2 ps   -170.6 ps
Hold WNS before        n/a         -105.0 ps   -103.2 ps
Hold cells             7,903       2,649       3,285
Setup WNS after        -49.2 ps    -22.0 ps    -8.7 ps
Setup TNS after        -0.27 ns    -0.05 ns    -0.01 ns
Hold WNS after         +2.0 ps     +4.1 ps     -28.1 ps
=====================  ==========  ==========  ==========

With the HB delay cells freed, hold repair placed 2,649 cells in 5a and
3,285 in 5b, nearly all of them HB delay cells, where flow-4d needed 7,903
buffers. Most of them sit at the data macros' write data pins. The worst setup
path of 5a is the reset arc from rst_n to inv_ready. In 5b setup repair met
every path (+0.2 ps), and hold repair then stopped with RSZ-0064 on the
fetch table's compare flops, where setup and hold conflict:

.. code-block:: text

   final |  2 |  15 |  0 | +1.2% | -28.090 | -196.102 | u_fetch.compare_ok[13]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Those endpoints are left to the ECO stage on the routed block.

4. Global route
===============

The following table gives the overflow by region (K marks the keep-out's
width, the band lies between the keep-out and the macro row).

==========  ======  ===========  ==========  ===========  ========
Run         Total   Over row K   Band K      Keep-out     Others
==========  ======  ===========  ==========  ===========  ========
4e (10)     2,693   1,238        455         844          156
5a (final)  1,476   71           186         681          538
5b (final)  1,214   55           173         608          378
==========  ======  ===========  ==========  ===========  ========

Over the macro row beside the tags the overflow fell from 1,238 to 55. Most
of what is left lies at the keep-out's west edge (x = 83 to 90 um, below
38.4 um), where the gcells inside the blockage have no capacity and the
router spills from the crowded south-west corner, which holds the fetch
table and the response stage.

5. Detailed route
=================

In 5a the router's first pass took 23 minutes on 12 threads and ended with
77,513 violations, against 92,503 in flow-4e:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 77513.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   7549    432   3281    131   2318     65    473     29    535     20     33
   eolKeepOut           0  22011      0   5048      0   5016      0    675      0    178      0     28

The router reached 42.4 GB when the placement of 5b and a testbench build
ran beside it, and the kernel stopped it at the start of its second pass.
Since then the router runs alone, and it stops after pass 7
(DETAILED_ROUTE_END_ITERATION), so that the first full pass takes what it
reaches to GDS.

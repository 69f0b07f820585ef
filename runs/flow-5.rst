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

In 5b the router ran alone on 12 threads for 2 hours 6 minutes, with a peak
of 44.1 GB. The following table gives its passes.

======  ==========  ===========
Pass    Violations  Time (min)
======  ==========  ===========
0       79,973      20.7
1       30,027      23.3
2       28,519      19.6
3       7,296       15.5
4       4,787       10.5
5       3,791       9.6
6       3,208       11.0
7       3,020       11.8
======  ==========  ===========

The last pass still took 188 violations off, so further passes would have
gone on converging. What is left after pass 7:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     69      0     88      0     20      0     14      0
   Short                0    429     44    339      4    212     10    102      4     80      1     18
   eolKeepOut           0    330      0    223      0    360      0    123      0     60      0      3

Among the shorts are 29 nets that pass through the keep-out's obstructions,
which check_placed lists on the final database (184 segments).

6. Final database
=================

Fill, the final report and the GDS merge took 12 minutes. The final report
(6_report, parasitics from the flow's extraction) gives setup at SS far
worse than after the clock tree:

.. code-block:: text

   u_vq.mac_ok[21]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1614.93 1911.24 -296.31 (VIOLATED)
   u_fetch.compare_ok[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1600.45 1883.47 -283.02 (VIOLATED)
   u_data_w1_3.u_ram/wd_in[6] (fakeram_256x128) 1594.20 1850.60 -256.40 (VIOLATED)
   tns max -217896.5

Hold at FF is -91.2 ps on the fetch table's compare flops
(u_fetch.compare_ok[0] and its neighbours), the endpoints that hold repair
left after the tree with a setup and hold conflict.

The worst setup paths start at the response stage's slot ID (fresh_id), which
fans out to every queue entry's slot match and to the fill data select. On
the routed block its buffers drive long wires (169 ps in one BUFx5 stage,
232 ps in the BUFx2 that drives a data macro's write pin across the row).
Nothing repaired timing after global route (SKIP_INCREMENTAL_REPAIR, since
the stock repair there cleared the routes in flow-4), so the detours and
the extracted wires came on top of the tree stage's -8.7 ps. That repair
belongs to the ECO stage (flow/eco.tcl), which has not run: its router
would rework the whole routed block at the same 44 GB.

The project's own checks on the final database and its netlist gave the
following results.

=========================  ================================================
Check                      Result
=========================  ================================================
check_placed               fails: 29 nets routed through the keep-out;
                           outline, pins, macros and SLVT share (8.9%) met
check_scan                 passes, longest hop 23.65 um
scan_shift_sim             16 chains shift, 939 cycles, longest 839 flops
reset_x_sim                11 control outputs known for 400 cycles
=========================  ================================================

7. Sign-off run ive-5b
======================

`signoff run signoff/ive.toml -D variant=base -j 14 --record` judged the
routed layout of 5b from branch flow-5b-signoff (commit 9e0fdc6, the frozen
RTL with the clock-domain crossings listed). A first run from the main line
was stopped after its crossings check, since the main line's RTL already
held the change made after the freeze, against which the layout's netlist
could not match. The following table gives the checks that had ended when
the work landed.

==============  ========  ==================================================
Check           Result    Figure or first failure
==============  ========  ==================================================
lock, design    pass
bench           pass      17 items; 51.2 GB/s forwarded
coverage        pass      100% lines, 99.56% branches
mutants         pass
gatesim         pass      24 items, synthesized and final netlists
size            pass      102,168 cells after synthesis
equiv, rtl      pass      final netlist against synthesis and RTL
structure       pass
crossings       fail      12 of 13: trst_n resets the TAP registers with no
                          release synchronizer
placement       pass
macros, grid    pass
parasitics      pass
corners         pass
power, ir       pass      drop 1.21% on VDD and 1.48% on VSS (limit 2.4%)
sdc             pass
constrained     pass
exceptions      pass
clocks          fail      clock slew over 60 ps at 251 register pins at TT
                          (worst 409 ps); port register skew 83.7 ps
                          against 62.5 ps at 41 of 3,271 port registers
electrical      fail      slew over at 1,815 pins at SS, worst 1.295 ns at a
                          queue write clock gate's enable (limit 0.32 ns)
slack           fail      func setup -296 ps at SS (2,732 endpoints); hold
                          -91 ps at FF; shift hold -273 ps at SS
drc             fail      12 markers of 5 rules in 100 of 500 windows
lvs             fail      104 shorts
==============  ========  ==================================================

The checks routing, goals, levels, faults and record had not
ended when the work landed. The routing check was still going through its
report tiles after 50 minutes, so the run has no verdict line, and
runs/signoff.csv was not written. The failed checks now stand in
signoff/pending with the figures above.

8. Not run
==========

flow/views.tcl ran once, for the fast corner of the routed block, to try
it, and wrote ive_fast.lib. The slow view, the abstract and `make signoff`
as one command from a clean checkout have not run on this block. The stages ran one at a time with the same
settings (synthesis to global route by make grt on 8 threads, the router
and the rest by the flow's own targets on 12). The ECO on this block has
a record of its own, eco-5b.rst.

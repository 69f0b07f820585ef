.. ===========================================================================
.. rel-2.rst : run rel-2, make signoff from a clean checkout of cfd6540
.. ===========================================================================

==============================================================
Run rel-2: the build with the tree fix, to the ECO's route
==============================================================

1. What ran
===========

Run rel-2 is a fresh clone of cfd6540 with build/ linked to an empty folder,
built stage by stage with the stamped targets (`make stage-place`, `make
stage-cts`, `make stage-grt`), so that `make signoff` in the same folder
goes on from the detailed route. Commit cfd6540 adds to the flow of rel-1
the split of long tree nets and the tuning nets' names in the tree hook,
the clock report of the global route stage, and its slew repair with a
margin of 25% and without buffer removal (IVE implementation runs, rel-1,
part 2, sections 4 and 5). The stages ran on eight threads, beside the ECO
route of rel-1 until 06:36 and beside a CI rehearsal from 06:37.

`make signoff` then went on in the same folder, still at cfd6540, from
09:33: the route alone on the machine, the final report, and the ECO's
check and repair. The ECO's route was running when this record was
written (section 6). The table is from build/flow/stage_times.tsv.

==========  ===================  ========  =======  =========
Stage       Started              Seconds   Threads  Peak (GB)
==========  ===================  ========  =======  =========
synth       2026-12-28 05:49:48  346       8        0.70
floorplan   2026-12-28 05:55:35  62        8        1.05
place       2026-12-28 05:56:38  914       8        2.18
cts         2026-12-28 06:13:20  1,578     8        3.15
grt         2026-12-28 06:39:50  5,389     8        4.86
route       2026-12-28 09:33:19  10,752    12       42.53
finish      2026-12-28 12:32:33  869       12       5.77
eco-repair  2026-12-28 12:47:03  1,636     8        4.27
eco-route   2026-12-28 13:14:20  running   12
==========  ===================  ========  =======  =========

2. Tree
=======

The hook split 407 leaf nets with 815 buffers, as in rel-1, and 63 long
tree nets with 76 buffers, then added 328 tuning buffers. The stage's own
report, on placement parasitics:

==========================  ====================  ====================
Figure                      rel-1                 rel-2
==========================  ====================  ====================
clk port registers, SS      -34.9 to +27.2 ps     -34.9 to +28.7 ps
clk port registers, FF      -21.2 to +45.6 ps     -20.6 to +23.1 ps
setup after repair          +30.0 ps              +30.3 ps
hold after repair           -18.6 ps (RSZ-0064)   +4.85 ps
hold buffers                36                    1,215
==========================  ====================  ====================

3. Global route
===============

The route ends at 76 overflows after fifteen passes (rel-1: 69). The slew
repair with its margin found 776 violations and inserted 1,422 buffers in
755 nets in 3,015 s (rel-1: 282 nets in 769 s), and the setup repair fixed
all 231 endpoints, ending at +0.4 ps (rel-1: -35.0 ps with 19 endpoints
under zero). The new report of the stage, on its own parasitics after the
repair, gives:

==========================  ====================  ====================
Figure                      SS                    FF
==========================  ====================  ====================
clk mean arrival            410.8 ps              245.6 ps
clk port registers          -39.0 to +52.3 ps     -30.0 to +43.7 ps
fetch compare skew          +35.8 ps              +24.0 ps
==========================  ====================  ====================

No port register lies beyond 62.5 ps of the mean, where rel-1's routed
block had the forward path's west registers about 165 ps late, and on
rel-1 the global route's parasitics gave the routed arrival there within
8 ps. The slowest register clock edge is 36.2 ps against 60 ps. The slew
repair's margin cost 37 minutes of the stage.

4. Route and final report
=========================

The detailed route took 2 h 53 min of its 2 h 59 min stage and peaked at
43.6 GB. Its violations by pass: 76,755 after the first, 3,359 after the
fourth, 47 after the thirteenth, 1 from the twentieth to the twenty-eighth,
and none after pass 29 (rel-1: none after pass 27). The final report of
the routed block reads setup -156.9 ps at SS (total -5,858.6 ps).

The clock report of the tree and global route stages, printed on the
routed block's parasitics by scripts/trace_clock_path.tcl with
TRACE_REPORT=1 (the renamed copy that the ECO starts from, its SPEF at both
corners):

==========================  ====================  ====================
Figure                      SS                    FF
==========================  ====================  ====================
clk mean arrival            416.6 ps              249.1 ps
clk port registers          -34.1 to +57.0 ps     -27.0 to +46.1 ps
fetch compare skew          +29.4 ps              +18.1 ps
==========================  ====================  ====================

None of the 3,306 port registers that the report counts lies beyond
62.5 ps of the mean, and the forward path's west registers, 165 ps late in
rel-1, are no longer the latest (``u_rsp.err_stray_response`` is, at
+57.0 ps). The slowest register clock edge is 34.0 ps against 60 ps. The
global route's figures (section 3) held within 5 ps.

.. figure:: rel-2_routed.png

   The routed block of rel-2 before its ECO (base/6_final.odb), drawn by
   scripts/layout_image.tcl and reduced to 800 pixels wide with
   ImageMagick (`convert -resize 800x -colors 128`).

5. ECO check and repair
=======================

The ECO's check (flow/eco_check.tcl, one session a mode, both corners) of
the routed block:

=======  ==========  ==========  ======  =========================
Mode     Setup SS    Hold        Slew    Port register skew of clk
=======  ==========  ==========  ======  =========================
func     -156.9 ps   -115.4 ps   196     130.9 ps (limit 62.5 ps)
shift    +2,304.5    -36.0 ps    196     103.7 ps (limit 500 ps)
capture  -156.9 ps   -115.4 ps   196     130.9 ps
mbist    -156.9 ps   -115.4 ps   196     131.0 ps
=======  ==========  ==========  ======  =========================

The check's port register skew differs from the clock report of section 4
(57.0 ps): it takes the registers at the ends of timed paths from every
input, test and reset ports included, and the starts of up to 50 paths to
each output, with the late arrival over both corners, where the report
takes the registers reached from the data ports through logic only. The
check, run again on func with the register named in its record (commit
after fd09e81, the same routed block, four threads beside the ECO's
route), gives ``u_vq.g_fields[0].mac_q[24]`` at 579.0 ps against a mean
of 448.1 ps, the late arrival with both corners loaded. Why the clock
report, whose arrivals lie midway between early and late, does not show
that register late was not read in this run. Slew fell from 1,201
pins in rel-1 to 196 at SS, with the repair's margin of section 3.

The repair (1,636 s): 19 delay buffers on reg_clk and 21 on tck toward the
mean arrival of clk (448.1 ps), 22 buffers splitting 11 slow clock nets,
21 slew buffers in 36 nets, 959 resized cells (281 up, 678 in threshold
voltage), 23 cloned gates and 78 pin swaps for setup, and 99 hold buffers.
No net needed renaming (eco_names: 0 nets, with the tuning nets named
apart since cfd6540). Before routing it read setup +22.7 ps, hold +5.0 ps,
and 59 slew violations on the placement estimate.

6. ECO route
============

The ECO's route ran at cfd6540, whose router had no pass limit of its
own (the flow's 64). It took the wires off 2,798 of 109,438 signal nets
(1,842 cells new, resized or moved; 3,948 nets changed). Violations by
pass: 34,533, 2,314, 1,279, 207, 133, then 93 by pass 12, 28 by pass 13,
15 by pass 21, 10 by pass 26 and 8 by pass 32 to 34, with passes of 2 to
3 minutes and a peak of 45.2 GB, then 7 from pass 39 to pass 43. It was
still running in pass 44 at 15:14, two hours in, when the session's stop
ended it. As in rel-1, the router held a handful of violations for passes
on end; with the pass limit of c89a736 it would have stopped at pass 30
(9 violations) and rerouted those nets' wires alone.

A session's stop ends the route if it has not finished. The stage then
starts again under `make signoff`; from a later checkout its inputs differ
(the pass limit and resumed attempts of flow/eco_route.tcl), so it is run
again from the repaired block in any case.

7. What is open
===============

* The ECO's route, its final report, the timing views and the sign-off
  run, from `make signoff` in this build folder.
* Why ``u_vq.g_fields[0].mac_q[24]`` is clocked 130.9 ps after the mean
  in the ECO check and not in the clock report, and whether sign-off's
  clocks check reads it; the ECO's clock steps do not act on it.
* Setup at SS after the ECO's route: the repair reached +22.7 ps on the
  placement estimate; rel-1's figure after its ECO was never routed.

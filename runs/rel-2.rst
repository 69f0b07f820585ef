.. ===========================================================================
.. rel-2.rst : run rel-2, make signoff from a clean checkout of cfd6540
.. ===========================================================================

=======================================================
Run rel-2: the build with the tree fix, to global route
=======================================================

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

=========  ===================  ========  =======  =========
Stage      Started              Seconds   Threads  Peak (GB)
=========  ===================  ========  =======  =========
synth      2026-12-28 05:49:48  346       8        0.70
floorplan  2026-12-28 05:55:35  62        8        1.05
place      2026-12-28 05:56:38  914       8        2.18
cts        2026-12-28 06:13:20  1,578     8        3.15
grt        2026-12-28 06:39:50  5,389     8        4.86
=========  ===================  ========  =======  =========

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

4. What is open
===============

* The detailed route, final report, ECO, timing views and sign-off run,
  from `make signoff` in this build folder. They were not started, since
  the route needs the machine alone for about 2.5 hours and would not have
  ended within the session.
* Whether the routed arrivals and slew follow these figures.

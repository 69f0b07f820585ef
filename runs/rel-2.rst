.. ===========================================================================
.. rel-2.rst : run rel-2, make signoff from a clean checkout of cfd6540
.. ===========================================================================

=======================================================================
Run rel-2: the build with the tree fix, its ECO's route, and findings
=======================================================================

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
check and repair. The ECO's route was ended by a session's stop in its
pass 44 (section 6).

In the next session the same folder went on at later commits, each a
clean checkout in a new clone linked to the same build folder, and the
stamps showed every stage up to the final report up to date (the same
hashes as at cfd6540), since no commit had changed their inputs:

* at 6edaff5, `make signoff`: the ECO's check and repair again (their
  inputs had changed: the check names its register, the route's pass
  limit), 1,623 s, with the same figures as before, then the ECO's route,
  attempts 1 to 3, each ending at the pass limit (section 6); attempt 4
  was stopped in its first pass;
* at 506a977 (6edaff5 with flow/eco_route.tcl changed alone), `make
  signoff ECO_ROUTE_FIRST=5 ECO_ROUTE_ATTEMPTS=6`: the ECO's route from
  attempt 5, which resumed from attempt 3's routed block; the stamps showed
  the ECO's repair up to date.

In a third session the ECO ran again from its check, with main's ECO stage
on a branch of 506a977 that changes only the ECO's files, so that every
stage up to the final report stayed up to date (section 11): at 9140b59
(check and repair, then a route that stopped after 441 s), and at a6044ba
and 01f8933 (check and repair, then the route's attempts 1 to 3), and
at 4a465de (check and repair, `make stage-eco-repair`).

The table is from build/flow/stage_times.tsv.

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
eco-repair  2026-12-29 07:40:07  1,303     8        4.56
eco-route   2026-12-29 04:06:09  not done  12
==========  ===================  ========  =======  =========

The eco-repair row is the run at 4a465de whose result the stamp holds
(section 11; at cfd6540, 12:47, it took 1,636 s, at 6edaff5 1,623 s, at
9140b59 1,463 s and at a6044ba 1,653 s). The eco-route row is that of
a6044ba and 01f8933. The ECO's route has no
finished run: at cfd6540 it was ended in pass 44; at 6edaff5 attempts 1
to 3 ran from 16:33 to 19:35, and at 506a977 attempt 5 from 19:38 to
20:27 (section 6); at 9140b59 it stopped after 441 s, and at a6044ba and
01f8933 its attempts ran from 04:06 (section 11). scripts/stage_table refuses a build with a stage that
has no finished run, so the table is written from the log by hand.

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
of 448.1 ps, the late arrival with both corners loaded. The clock report
does not count that register, the last of a scan chain (section 8). Slew fell from 1,201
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

The first ECO route ran at cfd6540, whose router had no pass limit of its
own (the flow's 64). It took the wires off 2,798 of 109,438 signal nets
(1,842 cells new, resized or moved; 3,948 nets changed). Violations by
pass: 34,533, 2,314, 1,279, 207, 133, then 93 by pass 12, 28 by pass 13,
15 by pass 21, 10 by pass 26 and 8 by pass 32 to 34, with passes of 2 to
3 minutes and a peak of 45.2 GB, then 7 from pass 39 to pass 43. It was
still running in pass 44 at 15:14, two hours in, when the session's stop
ended it.

The stage ran again at 6edaff5, with the pass limit of 30 and the
resumed attempts of c89a736, from the same repaired block (the repair is
deterministic and gave the same cells). Section 10 gives each attempt's
violations by pass and where those left at its end lie.

=======  =====  ================  ===============  =========  =========
Attempt  Nets   Passes            Left at the end  Peak (GB)  Route (s)
=======  =====  ================  ===============  =========  =========
1        2,798  30 (limit)        9                44.8       4,273
2        11     30 (limit)        2                44.0       2,477
3        3      30 (limit)        3                44.4       1,945
4        4      stopped in 1      -                -          -
5        4      30 (limit)        3                44.6       2,330
6        3      stopped at start  -                -          -
=======  =====  ================  ===============  =========  =========

Peak and route time are the router's own (DRT-0267), without the
session's loading and writing.

Every violation that attempts 1 to 3 left lay at the key-fuse keep-out's
north-west corner or along its west and north edges. Since three seeds
had left the same place unresolved, attempt 4 was stopped in its first
pass and the ECO's route was given a change at the keep-out instead
(506a977): its obstructions were to be spaced from as wires of their
layer's width (LEF's DESIGNRULEWIDTH, set on each block obstruction)
rather than as a metal plate 62 um wide. Attempt 5 ran with it. Its pass
reports 5 and 10 still flag Metal Spacing to the obstruction at a gap of
0.061 um on M6, under the 0.072 um that M6 keeps from a wire wider than
0.032 um, so the detailed router does not take the setting from a block
obstruction; the change has had no effect, and it was not carried into
the floorplan. Attempt 5 ended at the pass limit
with 3 violations, again at the keep-out's west and north edges: Metal
Spacing to the obstructions on M2, M6 and M7, two of them on gated clock
nets of the queue (section 10). Attempt 6 was stopped as it began, at
20:28, to free the machine for the landing's CI rehearsal. `make signoff
ECO_ROUTE_FIRST=6 ECO_ROUTE_ATTEMPTS=7` in this build folder at 506a977
goes on from attempt 5's routed block; a later commit changes the earlier
stages' inputs, so the build goes on at 506a977.

7. Sign-off of the routed block before the ECO
==============================================

`signoff run signoff/ive.toml -D variant=base -j 6 --only clocks,slack
--out build/signoff/rel2-base` (run rel2-base, in the build folder at
6edaff5) judged the routed block of rel-2 before the ECO, beside the ECO's
check and repair. Its slack check finished in 932 s: OPEN, 81 of 96 items.

=========  ==============  ==============  ==============
Mode       Setup SS        Hold SS / TT    Hold FF
=========  ==============  ==============  ==============
func       -156.9 ps, 154  -83.0 / -104.2  -115.4 ps, 635
shift      +2,311.7 ps     -83.0 / -104.2  -115.4 ps, 635
capture    -156.9 ps, 154  -83.0 / -104.2  -115.4 ps, 635
mbist      -156.9 ps, 112  -83.0 / -104.2  -115.4 ps, 492
=========  ==============  ==============  ==============

The figures after a comma are the endpoints that miss. The worst setup
path runs from ``u_mdc.done_line[0]`` to ``u_vq.mac_ok[0]`` (5.93 ns in
all in func), the flow's own figure. The worst hold path is a scan hop,
``u_vq.g_fields[22].mac_q[35]`` to ``u_vq.g_fields[20].mac_q[48]/SI``;
the hold misses of rel-1 from the ``line_in_`` pins are gone with the west
clock fix. In shift mode no hold path that starts at the register port's
or the TAP's registers (``u_regs``, ``u_tap`` and their reset
synchronizers), a lockup latch or their ports misses at any corner, by the
per-endpoint slacks of the run's timing sessions (the lowest, from
``u_regs.cfg_mac_base[5]`` into ``u_mdc.l1_mac_tag[5]``, has +2.2 ps at
FF).

**Clocks (run rel2-base-clocks, third run).** `signoff run
signoff/ive.toml -D variant=base -j 8 --only clocks --out
build/signoff/rel2-base-clocks`, alone beside the ECO's global route
probes (branch checkout at 01f8933, the same routed block), finished in
5,450 s: OPEN, 35 of 44 items. The nine that fail are the port register
skew of clk in func, capture and mbist at each corner: 123.4 ps at SS
(``u_vq.g_fields[0].mac_q[24]`` at 540.0 ps against a mean of 416.6 ps;
6 of 3,329 port registers over 62.5 ps), 99.0 ps at TT (407.2 ps against
308.2 ps; 2 over) and 85.6 ps at FF (334.7 ps against 249.1 ps; 2 over).
These are the ECO check's figures for the same block to 0.1 ps (section
11). The report names only the worst register; by the count and by the
ECO check's per-register figures, the six over at SS are those that the
ECO check reads beyond 62.5 ps: ``mac_q[24]`` (+123.4), ``u_vq.g_fields[3].mac_q[8]`` (+117.3),
``u_vq.g_fields[10].mac_q[45]`` and ``[51]`` (+63.3, +63.0),
``u_fetch.g_value[13].value_q[41]`` (+63.0) and
``u_fwd.east_data[1424]`` (-63.5), which leaves
``u_rsp.err_stray_response`` (+57.0 at SS by the ECO check) within the
limit. Every other clocks item,
clock slew at TT among them, passes. The two earlier runs, below, were
lost.

Its clocks check was still in its timing sessions when the ECO's route
began, whose router holds 40 to 45 GB of the machine's 47, and the run was
stopped then, so rel2-base has no clocks figure and no report.json. A
second run of the clocks check alone (3 jobs, from 20:28, --out
build/signoff/rel2-base-clocks) was still in its timing sessions when this
record was written, and the landing's stop ends it. Its
timing session's script, read in the run's folder, shows which registers
the clocks check counts: the registers at the end of timed checks from
the inputs that are not clocks, set_max_delay ends aside, and the
registers that start the fan-in of the outputs that are not clocks, each
at every corner against the mean of all the clock's registers. That set
takes in the scan chains' first and last registers, which the flow's clock
report left out with every ``scan_`` port.

8. The ECO check's late register
================================

``u_vq.g_fields[0].mac_q[24]``, which the ECO check read 130.9 ps from the
mean, is the last register of scan chain 11: it drives ``scan_out[11]``,
which func times (output setup +386.9 ps at SS in rel2-base). It is a
port register in sign-off's sense, and the flow's clock report did not
count it. scripts/trace_clock_path.tcl on the routed block (both corners)
gives its clock path at SS: the ungated tree through four balancing
buffers (``delaybuf_41`` to ``_44``) and ``clkbuf_leaf_20_clk`` reaches
the write clock gate ``u_vq.g_fields[0].u_cg_write`` at 373.0 ps; the
gated branch below it then takes 206 ps through three buffer levels whose
nets run 237.7, 102.0 and 142.5 um (the gate at x = 117.5 um, the
registers' leaf buffer at x = 57.2 um), to 579.0 ps at the register (FF:
357.7 ps). Every register of that gated branch is as late; this one
matters for the clocks check because it ends a chain.

Changes, for the next build and the next ECO (1b8f9e0):

* The flow's clock report, and with it the tree hook's port register
  tuning, now counts the scan inputs and outputs (flow/clock_report.tcl),
  so the tree moves such a register toward the mean as it does the others.
* The ECO check takes sign-off's set of port registers, each clock's mean
  and each register's arrival at every corner (flow/eco_check.tcl), and
  names the register, the count and the mean of each clock and corner. A
  case of scripts/eco_selftest shows it ask for repair when a register
  lies beyond the limit (19 cases pass).
* The ECO's step that delayed the reg_clk and tck trees by 40 buffers
  toward clk's mean comes out (flow/eco.tcl): rel2-base found no shift-mode
  hold miss on a path from the register port's or the TAP's registers, so
  no sign-off figure stands behind it. The step that split tree buffer inputs over 110 ps
  for hold at FF (22 buffers on rel-2) comes out for the same reason; the
  split of nets whose register clock pins see more than 55 ps stays.

rel-2's ECO ran before these changes, so its repaired block carries the
40 delay buffers and the 22 split buffers.

9. Setup lost from the global route to the route
================================================

The global route stage of rel-2 ended at +0.4 ps after its repair, and
the routed block reads -156.9 ps at SS. scripts/compare_route_paths.tcl
took the 20 worst setup endpoints of the routed block in func at the slow
corner (its SPEF at both corners) and timed the same paths, through the
same pins with the same edges, on the global route database with its
estimate; scripts/compare_route_paths set them side by side in
rel-2_paths.rst (commit 67ba151; the figures below are from it).

* The 20 paths lie between +0.6 and +58.9 ps on the estimate and between
  -83.4 and -156.9 ps routed. Per path, on average, the launch arrival
  (clock latency and clock to output) is 26.6 ps later routed, the cell
  delays after it 46.0 ps longer, the wire delays 49.2 ps longer, and the
  required time 5.2 ps earlier.
* The route follows the global route's layers and lengths closely: the
  long nets of these paths run on M4 to M7 in both views, within a few um
  on each layer (for example net31684, 61.0 um of M7 guide run against
  60.2 um of M7 wire). Detours and layer changes are not the cause.
* The 271 nets of these paths hold 1,442.2 fF of wire capacitance on the
  estimate and 1,752.3 fF routed, 1.22 times as much, and the edges at
  their sinks are about 30% slower, which lengthens the cells that they
  drive as well as the wires.

A least-squares fit of the per-layer capacitance and resistance to the
extraction of all 60,174 routed signal and clock nets of at least 1 um
(scripts/calibrate_layer_rc, `make layer-rc`, runs/layer_rc.rst) gives the
cause: the capacitance per um that the extraction gives is 1.15 times the
kit's layer RC on M4, 1.17 times on M5, 1.21 on M6 and 1.34 on M7 (M2 and
M3 within 3%), the kit's values being a correlation made on other designs,
and the estimate has no via capacitance, which the fit puts at 0.0126 fF a
via. The fitted resistance is 0.67 to 0.95 times the kit's, which errs the
other way, less. The launch clock is late for the same reason:
the tree's M5 wire model takes the kit's M5 capacitance.

The fix is in the flow for the next build, not in rel-2: the fitted layer
RC (flow/layer_rc.tcl, generated by `make layer-rc` from rel-2's routed
block) is sourced after the kit's file at every stage that estimates wires
(the placement's repairs, the tree, the global route's repair and the
ECO). Its median error against the extraction, net by net, is 9.9%.

10. Violations that the router held
===================================

scripts/drc_where.tcl reads a router report against a database of the
same placement and gives, for each violation, its type, layer, centre and
nets, whether a net is a clock net, and whether it lies within 1 um of a
macro pin, a macro's outline, a block pin or the edge of the key-fuse
keep-out's obstructions (M1 to M7). It was seen to fail on a report with a
stray line, on a net that the database does not hold and on a missing
report, and to pass an empty one.

**Main route.** The route stage wrote a report every five passes, numbered
by the router. On its routed database (5_route.odb):

* report 15: 6 violations, all Metal Spacing. Five on M3 lie in the open
  field (four near (94, 89) um and one at (29.5, 112.3) um). One on M5, on
  net37602 at (91.1, 38.5) um, lies at the keep-out's north edge
  (y = 38.448 um).
* the reports numbered 20, 25 and 30: the one on net37602 alone, at the same edge, moving
  west along it (90.5, 90.2, then 89.7 um). It is not a clock net, and no
  macro or block pin is near.

The net reaches the pin A of ``place31996`` at (94.5, 38.7) um, a cell in
the row that abuts the keep-out, 0.3 um from its edge; the wire came within
0.07 um of the obstruction on M5. The cause is in the floorplan: cells are
placed against the keep-out's edge, where their pin access must pass the
obstructions. The fix, for the next build, keeps cells 1 um off the
keep-out's three open sides (flow/floorplan.tcl). A full placement
blockage there (1b8f9e0) left the endcaps and taps of the split rows
inside it, and the detailed placer's check refused them (DPL-0033, in the
CI rehearsal of 5333883); the rows within 1 um of those sides are now split
as those under the keep-out are (f06ffe9).

**ECO route.** Each attempt stops at the pass limit of 30 with what is
left; the next resumes from its routed block and reroutes only those
violations' nets, with another seed. Violations by pass:

* attempt 1 (2,798 nets): 34,533, 2,314, 1,279, 207, 133, 125, 123, 118,
  118, 114, 114, 93, 93, 28, 28, 28, 19, 22, 21, 21, 21, 15, 15, 15, 15,
  15, 10, 10, 9, 9, 9;
* attempt 2 (11 nets): 1,276, 69, 40, 31, 31, 7, 7, 5, 5, 5, 5, 3, 3, 3,
  3, 3, 9, 3, 3, 3, then 2 to the limit;
* attempt 3 (3 nets): 266, 12, 10, 10, then 3 to the limit;
* attempt 5 (4 nets, with the obstructions' width set): 619, 33, 19, 13,
  13, 5, 5, 4, 4, 4, 4, then 3 to the limit (10 once, at pass 17).

Every violation left at an attempt's end lies at the keep-out's edges
(x = 83.304 um on the west, y = 38.448 um on the north):

=======  =============  =====  ============  =============================================================  =====  ============
Attempt  Type           Layer  Centre (um)   Nets                                                           Clock  Where
=======  =============  =====  ============  =============================================================  =====  ============
1        Short          M2     (83.2, 38.7)  net32055, net37887                                             no     keepout-edge
1        Short          M2     (83.3, 38.5)  net29328, net38125                                             no     keepout-edge
1        Short          M3     (83.1, 38.6)  keepout_detour_net_103, net37887                               no     keepout-edge
1        Short          M3     (83.2, 38.5)  keepout_detour_net_54, net38119                                no     keepout-edge
1        Metal Spacing  M4     (83.5, 38.9)  net28965                                                       no     keepout-edge
1        Metal Spacing  M4     (83.3, 38.4)  net38119                                                       no     keepout-edge
1        Metal Spacing  M6     (83.3, 36.6)  net37624                                                       no     keepout-edge
1        Metal Spacing  M2     (83.3, 27.8)  eco_clock_split_net_938094                                     yes    keepout-edge
1        Metal Spacing  M7     (97.2, 38.5)  net26335                                                       no     keepout-edge
2        Metal Spacing  M6     (83.3, 37.4)  keepout_detour_net_103                                         no     keepout-edge
2        Short          M6     (83.2, 38.6)  keepout_detour_net_55, net38125                                no     keepout-edge
3        Short          M4     (83.1, 39.0)  clknet_3_4_0_u_vq.g_fields[18].u_cg_write.gated_clk, net37572  yes    keepout-edge
3        Metal Spacing  M6     (83.3, 37.3)  net38125                                                       no     keepout-edge
3        Metal Spacing  M7     (88.9, 38.5)  keepout_detour_net_55                                          no     keepout-edge
5        Metal Spacing  M6     (83.3, 37.4)  net38125                                                       no     keepout-edge
5        Metal Spacing  M7     (84.3, 38.5)  clknet_3_4_0_u_vq.g_fields[18].u_cg_write.gated_clk            yes    keepout-edge
5        Metal Spacing  M2     (83.3, 32.2)  clknet_3_4_0_u_vq.g_fields[15].u_cg_write.gated_clk            yes    keepout-edge
=======  =============  =====  ============  =============================================================  =====  ============

The table is scripts/drc_where.tcl's output on each attempt's report,
against that attempt's routed block. Every violation lies within 1 um of
the keep-out's obstructions; none at a macro pin or a block pin. Read on
attempt 5's routed block, the nets are long nets that pass the keep-out:
``net38125`` runs 93 um from (43.4, 48.2) to (136.7, 47.7) um, north of
the keep-out, and is wired down to its north-west corner;
``keepout_detour_net_55`` runs from (139.7, 40.6) to (55.5, 29.0) um, over
the north edge and down the west one; ``net37572`` runs from (51.9, 2.3)
up the west edge to (86.9, 39.0) um. With M1 to M7 obstructed, the nets
between the west and east bands turn at the keep-out's corners, and the
north-west one, where the global route stage's detour buffers and two of
the queue's gated clock branches also pass, is where the router keeps
failing. The 1 um margin of the next build does not give
those nets more tracks; that corner's capacity is the open cause.

Three attempts with three seeds left the same corner unresolved, so the
fourth, which had started, was stopped in its first pass, and a change at
the keep-out was tried instead (506a977): the obstructions that stand for
the keep-out were to be spaced from as wires of the layer's own width
(LEF's DESIGNRULEWIDTH) rather than as a metal plate 62 um wide. The
router did not take it: its reports of attempt 5 still flag Metal Spacing
to the obstructions at 0.061 um on M6, under the 0.072 um that M6 keeps
from a wire wider than 0.032 um, and the attempt ended as the others did.
The change was not carried into the floorplan. What stays for the next
build is the 1 um margin of section 10's main route, which
keeps cells, and the pins that draw wires to the edge, away from it; the
ECO's detour buffers and gated clock nets at this corner are not yet
addressed.

11. The ECO at main's ECO stage
===============================

The ECO of sections 5 and 6 ran with the flow of 6edaff5 and 506a977. Its
check and repair then ran again, and its route from the start, at three
later commits of the branch that carries rel-2 (each one 506a977 with
main's ECO stage: flow/eco.tcl, eco_check.tcl, eco_route.tcl, layer_rc.tcl
and scripts/eco_selftest; the stamps showed every stage up to the final
report up to date):

* 46d7b60: the ECO's legalization moves the signal cells within 1 um of
  the keep-out's open sides out of that margin (bec6210), and its repair
  estimates wires with the fitted layer RC (section 9);
* 9140b59: the ECO's step for the port registers of clk (18795c7);
* a6044ba: a tree buffer that the port register step leaves without loads
  is taken out with its net, and the route stops on a changed net of
  fewer than two pins (FLW-0996) before the global route (4dc9dee);
* 01f8933: an attempt that resumes after the pass limit also reroutes
  every net within 2 um of the violations of the attempt before (4d11289).
  The route's attempt 1 ran with the script of a6044ba, whose first
  attempt does the same as that of 01f8933; its later attempts ran with
  01f8933's;
* 4a465de: only the cells that the ECO made or resized leave the
  keep-out's margin (6ef6a3f);
* 090b3a1: the ECO's global route takes 100 overflow passes (6030047).

At 9140b59 the ECO's route stopped after 441 s, at the end of the global
route, on DRT-0222: the output pins of ``leafbuf_807`` and ``leafbuf_494``
were visited by no guide. The port register step had moved
``u_rsp.err_stray_response`` and ``u_vq.g_fields[10].mac_q[45]`` and
``[51]``, the only loads of those two leaf buffers, to earlier nets, which
left two nets of one pin, and the global router routes no such net. The
step now takes such a buffer out, and FLW-0996 stops the route on such a
net at once; it was seen to fail on the repaired block of 9140b59.

**Check and repair at a6044ba** (1,653 s on eight threads, peak 4.68 GB).
The check reads as in section 5 with sign-off's set of port registers:
3,329 port registers of clk in func, capture and mbist, the worst
``u_vq.g_fields[0].mac_q[24]`` at 540.0 ps against a mean of 416.6 ps at
SS (+123.4 ps) and 334.7 ps against 249.1 ps at FF (+85.6 ps), over the
limit of 62.5 ps. The port register step moved nine registers, with the
deviations from the mean at the worse corner on the routed parasitics
(the new wires not yet routed):

=========================================  ================================================  ================
Register                                   Change                                            Deviation (ps)
=========================================  ================================================  ================
``u_vq.g_fields[0].mac_q[24]``             to ``clknet_1_1_0`` of the field's write gate     +123.4 to 27.2
``u_vq.g_fields[3].mac_q[8]``              to ``clknet_1_1_0`` of the field's write gate     +117.3 to 20.2
``u_vq.g_fields[10].mac_q[45]``            to ``clknet_3_5_0`` of the field's write gate     +63.3 to 3.7
``u_vq.g_fields[10].mac_q[51]``            the same; ``leafbuf_494`` taken out               +63.0 to 3.7
``u_fetch.g_value[13].value_q[41]``        to ``clknet_0`` of its value gate                 +63.0 to 34.2
``u_fetch.g_value[9].value_q[34]``         to ``clknet_0`` of its value gate                 +60.1 to 33.6
``u_rsp.err_stray_response``               to ``clknet_leaf_249_clk_regs``;                  +57.0 to 19.4
                                           ``leafbuf_807`` taken out
``u_fwd.east_data[1337]``                  behind a BUFx2 at its clock pin                   -62.1 to 43.9
``u_fwd.east_data[1424]``                  behind a BUFx2 at its clock pin                   -63.5 to 44.6
=========================================  ================================================  ================

The other port registers of clk lay within 47.5 ps of the mean before
the step; their figures after it, with the moves and the two buffers
taken out, were not printed. The clock net split found no net
over 55 ps. The repair then put 22 slew buffers in 36 nets, resized 1,243
cells (434 up, 808 in threshold voltage), cloned 34 gates and swapped 114
pins for setup, and put 1,021 hold buffers on 994 endpoints, nearly all
scan inputs (``SI``) of the queue's MAC registers. The ECO of section 5
put 99: its split of tree buffer inputs, which section 8 took out for want
of a sign-off figure, had moved those registers' clocks in hold's favour.
The legalization moved 174 signal cells out of the keep-out's margin, by
at most 17.6 um with the other moves (total displacement 4,430.5 um over
2,039 cells). Before routing: setup +30.0 ps, hold +5.0 ps, TNS 0, 57
slew violations on the estimate with the fitted layer RC.

**Route at a6044ba and 01f8933** (12 threads, alone on the machine).

=======  =====  ================  ===============  =========  =========
Attempt  Nets   Passes            Left at the end  Peak (GB)  Route (s)
=======  =====  ================  ===============  =========  =========
1        3,302  30 (limit)        17               45.6       5,027
2        302    30 (limit)        29               44.8       5,109
3        318    stopped at start  -                -          -
=======  =====  ================  ===============  =========  =========

Attempt 1 took off the wires of 3,302 of 109,366 signal nets (2,039
cells new, resized or moved; 4,382 nets changed), against 2,798 in
section 6: the 174 cells moved out of the margin lie along the keep-out's
west, north and east sides, and many of their nets pass the keep-out.
Violations by pass: 39,760, 2,621, 1,525, 332, 219, 205, 202, 192, 192,
187, 187, 187, 81, 81, 24, 24, then 19 for ten passes and 17 for the last
four. Attempt 2 resumed from its routed block and took off the wires of
the 13 nets of its violations and of every net within 2 um of one, 302 in
all: 9,791, 614, 317, 155, 145, 139, 135, 132, 126, 124, 124, 92, 91, 91,
39, 39, 31, 70, 66, 66, 66, 35, then 34 to 37, and 29 at the limit.
Attempt 3 (318 nets within 2 um of those 29) was stopped in its global
route: the wider reroute had left more violations than the narrow ones
of section 6, not fewer.

Where they lay (scripts' reading of the reports, by their boxes): at
pass 5 of attempt 1, 172 of 205 within 2 um of the keep-out's north-west
corner (attempt 1 of section 6: 105 of 125); at the end of attempt 1, 16
of 17 there and one on the north edge at x = 113.5 um; at the end of
attempt 2, 28 of 29 there and one on the north edge at x = 110.3 um.
Those of attempt 1 are 12 against the keep-out's obstructions on M2 to
M7 (Metal Spacing and Shorts, on long signal nets, detour nets and the
gated clock nets ``clknet_3_4_0`` of queue fields 15 and 18), two Shorts
between nets on M2 and M3, and three against the supply's via stacks
on M4 (VDD and VSS, at x = 83.5 to 83.7 um, where the M5 strap's stack
from the M2 rails stands beside the corner). Those of attempt 2 are 13
against the obstructions, 6 against the supply's stacks and 10 between
nets, with the gated clock nets of fields 10 and 17 among them.

The global route explains why the nets meet there. It counts no usage
for the nets that keep their wires, and in attempt 1 it overflowed in 84
gcells inside the keep-out, whose capacity is 0, on nets with pins on
both sides of it below its north side. The gated clock net
``clknet_3_4_0_u_vq.g_fields[22].u_cg_write.gated_clk`` runs from its
buffer at (147.6, 20.9) um, east of the keep-out, to a sink at (40.8,
23.6) um, west of it, and that of field 18 from (147.6, 14.2) to (58.7,
9.0) um; the global route took the first across the keep-out at y = 34
to 35 um, x = 83.5 to 101 um, and the second into it near its west edge,
where the route stage's global route had taken the first one over the
north side (its guides reach y = 42.75 um). Attempt 2's global route, of
302 nets, overflowed by 393, 75 gcells of it inside the keep-out, 40 of
those on field 22's clock net. The detailed router must leave such
guides at the keep-out's edges (attempt 2's pass 15 report has field
22's clock net shorted to the obstruction at (84.1, 34.2) um, inside it),
and every net that turns the north-west corner meets the others there.
The route stage's hook buffers such nets north of the keep-out
(global_route_pre.tcl), but signal nets only; these are clock nets of the
queue's gated branches, which the tree built across the keep-out.

**Global route probes.** The global route of the 318 nets that attempt 3
would have rerouted was run again on attempt 2's routed block, with those
nets' wires taken off as attempt 3 takes them, in sessions of its own
beside sign-off's clocks check (two threads each; the probe script is not
part of the flow):

==========================================  ========  ======================  =======
Global route                                Overflow  Gcells inside keep-out  Time
==========================================  ========  ======================  =======
as the ECO's route (15 overflow passes)     433       71                      31 s
the same, with the constraints loaded       354       57                      2 m 6 s
100 overflow passes                         0         0                       7 m 21 s
==========================================  ========  ======================  =======

With the constraints loaded the global router knows 2,806 clock nets and
routes them first, as in the route stage; it cut the overflow inside the
keep-out but did not end it. With 100 passes the same nets routed with no
overflow at all. The ECO's route now takes 100 overflow passes in its
global route (ECO_GRT_ITERATIONS), and stops if the flow's arguments
hold no pass count to replace (FLW-0999). The constraints are not loaded
in the ECO's route: the liberty models and the timing graph would add to
a session whose detailed router already peaks at 45.6 GB of 47.

**Legalization.** The ECO's move of every signal cell out of the
keep-out's margin changed the nets of 174 routed cells along its sides,
among them nets that pass the keep-out and that the route stage had
routed clean. Only the cells that the ECO made or resized now leave the
margin (6ef6a3f); the others keep their place and wires. The check and
repair ran again with it at 4a465de (`make stage-eco-repair`, 1,303 s on
eight threads, peak 4.56 GB): the same check figures, the same nine port
register moves and the same repair (22 slew buffers, 1,243 resized
cells, 34 clones, 114 pin swaps, 1,021 hold buffers), with 6 new or
resized cells moved out of the margin in place of 174, and setup
+30.0 ps, hold +5.0 ps, TNS 0 and 57 slew violations before routing.
The route now takes off the wires of 2,987 nets (1,871 cells new, resized
or moved; 4,067 nets changed), against 3,302 at a6044ba.

Its global route alone was run on this repaired block, as attempt 1 of
090b3a1 runs it (a copy of flow/eco_route.tcl that ends after the global
route and writes its guides; four threads, beside sign-off's clocks
check): 6 min 9 s, with overflow passes stalling by pass 58, and a total
overflow of 190 against 633 in attempt 1 at a6044ba, 12 gcells of it
inside the keep-out against 84, on ten signal nets (detour nets of the
route stage among them) and on no clock net. The gated clock nets of
queue fields 18 and 22 keep their wires, since no cell of theirs left the
margin. The rest of the overflow lies mostly in the band west of the
keep-out and around its north-west corner (x = 80 to 90 um, y = 30 to
60 um). Whether the detailed router clears it is not known. Attempt 1
waits for the next session, since it takes about 1.5 hours and the
session's landing came first; the build folder holds this repaired block,
and 090b3a1 (4a465de with main's route of 6030047) is the commit to go on
from.

12. What is open
================

* The ECO's route, then its final report, the timing views and the
  sign-off run, the netlist tests, hand-off views and IR drop of the final
  block. Seven attempts over two ECOs have not cleared the keep-out's
  north-west corner (sections 6 and 11). The resumed attempts' rerouting
  of every net within 2 um did worse than rerouting the violations' nets
  alone. The cause found in section 11, the global route's guides through
  the keep-out, needs a change in the ECO's route (or, for the next
  build, in the tree and the route stage's hook) before a further
  attempt is spent. The build folder keeps attempt 2's routed block.
* Sign-off's clocks check after the ECO's route; before the ECO it reads
  123.4 ps at SS at ``u_vq.g_fields[0].mac_q[24]`` (section 7).
* Setup and hold after the ECO's route: the repair at a6044ba reached
  +30.0 ps and +5.0 ps on the estimate, and no routed figure exists.
* The hold repair's 1,021 buffers against 99 in the first ECO (design
  review M-5).
* The flow changes of 1b8f9e0 and f06ffe9 (sections 8 to 10), which a
  next build from synthesis on would show.

.. ===========================================================================
.. rel-1.rst : run rel-1, make signoff from a clean checkout of 87dd044
.. ===========================================================================

==========================================================
Run rel-1: the release build from a clean checkout, part 1
==========================================================

1. What ran
===========

Run rel-1 is `make signoff` in a fresh clone of commit 87dd044, with
build/ linked to an empty folder. That commit holds the RTL with design
review rows T-5 to T-8, the tree hook of ce8912c, the floorplan of flow-7f
(5868cda) and two changes not tried before:

* the north pins over the tag pair only (flow/pins.tcl; design review
  F-2), where flow-6d and flow-7f had 99 of their 162 north pins over
  u_data_w1_1;
* `scan_en` bounded at the shift budget of 4,000 ps to every clock in the
  flow's constraints (constraints/flow.sdc), where run g6d2 had ended its
  global-route repair at a clock gate's SE pin at -130.0 ps, on a path that
  no mode times.

The flow stages ran on eight threads and the detailed route on twelve,
alone on the machine. The stage table (`make stage-times`) gives:

=========  ===================  ==========  =======  ============
Stage      Started              Seconds     Threads  Peak (GB)
=========  ===================  ==========  =======  ============
synth      2026-12-27 21:10:21  359         8        0.70
floorplan  2026-12-27 21:16:20  65          8        1.05
place      2026-12-27 21:17:25  892         8        2.18
cts        2026-12-27 21:32:17  1,182       8        3.06
grt        2026-12-27 21:51:59  2,417       8        4.67
route      2026-12-27 22:32:17  8,989       12       42.99
finish     2026-12-28 01:02:06  697         12       5.59
=========  ===================  ==========  =======  ============

A CI rehearsal of 34a629e ran beside the synthesis, placement and tree
(section 7). The build was stopped in the ECO's check (stage eco-repair),
for the reasons in section 5.

2. Placement and tree
=====================

Synthesis gives 100,030 cells (24,520 um2 with the macros). The placement
ends at an HPWL of 1,083,189 um, against 1,141,867 um for flow-7f.

After the tree, on placement parasitics with the flow's constraints:

* setup at SS: +30.01 ps, which is the stage's repair margin of 30 ps;
* hold at FF: -18.56 ps at `u_fetch.g_addr[14].index_q[1]/SI` and
  -8.11 ps at `u_rsp.line0_valid/SI`, the only two endpoints under zero.
  The stage's hold repair found 3,285 endpoints under its 5 ps margin and
  ended with warning RSZ-0064 on these two scan inputs;
* port registers of `clk`: -34.9 to +27.2 ps from the mean at SS and
  -21.2 to +45.6 ps at FF (limit 62.5 ps), after three passes of the
  tree hook, which started at -64.6 to +41.6 ps;
* the fetch compare flops: worst skew 20.0 ps at FF, with no buffer added.

3. Global route
===============

The router's final report after fifteen passes:

=====  ==========  =========  ======  ========
Layer  Resource    Demand     Usage   Overflow
=====  ==========  =========  ======  ========
M2     793,065     463,424    58.43%  1
M3     1,164,402   687,586    59.05%  0
M4     902,784     503,428    55.76%  42
M5     979,902     384,197    39.21%  4
M6     962,143     452,498    47.03%  22
M7     846,087     100,016    11.82%  0
Total  5,648,383   2,591,149  45.87%  69
=====  ==========  =========  ======  ========

The congestion reports sum to 363 (8 in the keep-out) after five passes,
64 (4) after ten and 15 (3) after fifteen, against 1,385 (32), 706 (8) and
716 (30) for flow-7f; the router's total is 69 against 934, and 22 on M6
against 609. The report after the stage's repairs sums to 21, none in the
keep-out. The wire length is 1,771,591 um, 1.64 times the placement's HPWL.

The run changes the RTL as well as the pins, so the fall from 934 to 69
is not laid to the pins alone. In flow-7f, 562 of the 843 overflows over
the row lay over u_data_w1_1, where the pin placer had put the north pins.

The stage's repair, on the route's parasitics at SS:

* before repair: WNS -289.7 ps, 241 endpoints under zero, worst at
  `u_mdc.l2_field[40]`;
* design repair: 481 buffers on 282 nets with slew violations, 16 cells
  resized;
* setup repair: ended within its bound of 400 iterations (529 s) at
  WNS -35.0 ps, TNS -0.17 ns, 19 endpoints, worst at
  `u_mdc.w2_held_field[53]`, with warning RSZ-0062; it reports no hold
  violation.

Against run g6d2 (flow-6d, 1,596 iterations, ended -130.0 ps at a clock
gate's SE pin), the bound held and no scan enable path is among the worst.

4. Detailed route
=================

The detailed router ran from the global route with its overflow left, to
its own end, on twelve threads with nothing beside it. Violations after
each pass:

=====  ==========  =====  ==========  =====  ==========  =====  ==========
Pass   Violations  Pass   Violations  Pass   Violations  Pass   Violations
=====  ==========  =====  ==========  =====  ==========  =====  ==========
0      75,695      7      305         14     24          21     6
1      25,993      8      281         15     23          22     6
2      24,787      9      195         16     23          23     2
3      3,066       10     102         17     28          24     2
4      1,168       11     89          18     14          25     1
5      674         12     27          19     11          26     1
6      449         13     24          20     7           27     0
=====  ==========  =====  ==========  =====  ==========  =====  ==========

The router stopped after pass 27 with no violation, after 2 h 23 min 53 s
(its own figure), at a peak of 44,023.65 MB in its own report and 42.99 GB
in the stage table. Flow-7f, on eight threads from a global route of 934
overflows, had 84,561 after pass 0 and 6 after pass 42. The routed block
has 1,520,268 um of wire and 1,717,156 vias, and the router's DRC report
(5_route_drc.rpt) is empty.

The final report of the flow (6_report.log), with the flow's constraints and
the extracted parasitics:

* setup at SS: WNS -88.9 ps, TNS -5.14 ns, worst at
  `u_mdc.w2_held_field[53]/D`, then `u_fetch.compare_ok[12]`,
  `u_vq.mac_ok[9]`;
* hold at FF: worst -134.1 ps at `u_fwd.west_mac[50]/D`, on the paths from
  the `line_in_` pins to the forward path's west registers (-76.4 ps at
  `u_fwd.west_data[41]/D` at SS). After the tree the same registers had
  +4.9 ps or more on placement parasitics;
* power at SS: 80.6 mW (the flow's default activity, not the workload's).

These are for the ECO to repair; the ECO's check and repair did not run in
this session.

5. Names of the tree hook's buffers
===================================

The tree hook of ce8912c (flow/cts_post.tcl) names each clock tuning buffer
and its output net alike (`clktune_N`). The netlist that sign-off writes
from the routed block declares a wire and a cell of one name, which Yosys
rejects (`Cannot add cell \clktune_1 because a signal with the same name
was already created`), and the SPEF of the final report names pins that
OpenSTA can't find (warning STA-1652, over its message limit of 1,000).
Read from that SPEF, the tuning buffers' nets have no parasitics.

The build was stopped in the ECO's check, which read that SPEF. The ECO now
starts from a copy of the routed block in which every net that shares an
instance's name is renamed, with the parasitics extracted again
(flow/eco_names.tcl, `make eco-names`, commit 01021dc). On rel-1 it renamed
307 nets in 2 minutes. Read back: the renamed block's netlist reads into
Yosys, and its SPEF reads with no STA-1652 warning; the only unannotated
drivers are the outputs of the 842 `clkload` cells and one other cell
output, none with a load.

The hook itself still gives both the same name. A change to it changes the
tree stage's inputs and so redoes the tree, both routes and the final
report (about 4 hours), so it waits for the next change that redoes the
tree.

6. Sign-off of the routed block before the ECO
==============================================

`signoff run signoff/ive.toml -D variant=base -j 14 --record` (run
rel1-base) judged the routed block of the base variant, before the ECO.
The checks that read the block's netlist stopped on the names of section 5
(rtl, structure, crossings, equiv, the final part of gatesim, power and
ir), and parasitics failed on the 306 tuning nets that the SPEF left
without parasitics. Those checks ran again on the renamed copy of the block
(`-D variant=eco/named`, runs rel1-named and rel1-named2).

===========  =========================================================
Check        Result before the ECO
===========  =========================================================
lock         pass
design       pass, 14 of 14
bench        pass, 17 of 17
coverage     pass, 3 of 3
mutants      pass, 2 of 2
size         pass, 2 of 2
placement    pass, 4 of 4
grid         pass, 7 of 7
macros       pass, 11 of 11
corners      pass, 17 of 17
lvs          nothing traced fails: 7 of 8 items pass, and the eighth is
             the stale row ive:lvs:shorts (104 shorts on flow-5b)
drc          nothing fails in the 100 windows drawn of 500: 3 of 4 items
             pass, and the fourth is the stale row ive:drc
slack        open, 81 of 96 items: setup -88.9 ps at SS at
             u_mdc.w2_held_field[53] in func, capture and mbist (231
             endpoints in func, 5.17 ns in all); hold from the
             ``line_in_`` pins to the forward path's west registers in
             every mode, -63.8 ps at SS, -98.6 ps at TT and -124.6 ps at
             FF (697 endpoints at FF in func)
electrical   open, 0 of 25 items: slew over 0.32 ns at 1,201 pins at SS
             (worst 0.693 ns), 496 at TT and 503 at FF; capacitance at one
             pin (25.29 fF against 23.04 fF at SS)
parasitics   fails on the base block (306 tuning nets without parasitics);
             passes, 3 of 3, on the renamed copy (rel1-named2)
rtl          error on the base block; passes, 6 of 6, on the renamed copy
structure    error on the base block; passes, 7 of 7, on the renamed copy
equiv        error on the base block; passes, 6 of 6, on the renamed copy
             (compared with scan_en = 0)
crossings    error on the base block; on the renamed copy 13 of 14 items
             pass, and the fourteenth is the stale row
             ive:crossings:reset/rst_n
gatesim      error on the base block's final netlist; passes, 24 of 24,
             on the renamed copy
power        passes on the renamed copy: 66.6 mW over the workload window
             (macros 40.1 mW as stated, clock 8.2 mW, leakage 1.6 mW)
ir           passes on the renamed copy: 1.35% (9.42 mV) worst, against
             2.4%
routing      nothing fails: 6 of 7 items pass, and the seventh is the
             stale row ive:routing (flow-5b's router violations)
clocks       open, 35 of 44 items: clock slew at TT passes; port register
             skew of clk 165.4 ps at SS (u_fwd.west_data[75] at 568.8 ps,
             mean 403.4 ps, 378 of 3,329 port registers over 62.5 ps),
             169.2 ps at TT and 177.0 ps at FF, in func, capture and mbist
exceptions   pass, 3 of 3
constrained  pass, 33 of 33
sdc          pass, 40 of 40
goals        pass, 2 of 2
===========  =========================================================

Run rel1-base took 4,456 s on 14 jobs and ended SIGNOFF FAIL, on the
checks that the names stopped and on four stale rows of signoff/pending.
The rows ive:routing, ive:lvs:shorts, ive:drc and
ive:crossings:reset/rst_n were taken out, since nothing fails under them on
this block. The rows ive:slack, ive:electrical and ive:clocks now give this
block's figures.

The late clock at the forward path's west registers is one cause behind
two misses: port register skew, and hold from the `line_in_` pins. After
the tree those registers were within -34.9 to +27.2 ps of the mean at SS,
and their inputs held with +4.9 ps or more. The routed clock reaches them
about 165 ps after the mean. Why the routed clock there differs this much
from the tree's estimate has not been traced yet.

7. CI rehearsal
===============

`bash .ci/run` with CI set and HOME unset, in a fresh clone of 34a629e with
build/ linked to an empty folder, ran beside the synthesis, placement and
tree of this run and passed: 1,670 s in all, exit status 0, with 8.1 GB in
build/ at its end. Its slowest item was the synthesis and placement of the
CI flow (1,473 s). Every item passed; `fill_same_set` failed and was
reported open as listed in signoff/pending. Its lock check had nothing to
compare, as the limits it compares were not beside the clone when it
started. The CI run on the submission before it had failed after 701 s
with write errors, with the build disk nearly full; .ci/run now prints the
free space before and after its items.

8. What is open
===============

* The ECO: check, repair of setup, hold, slew and capacitance, the route
  of its changed nets, the final report, the timing views and the sign-off
  run of the final block, then the netlist tests and the hand-off views.
  `make signoff` in this build folder goes on from stage eco-repair.
* The clock at the forward path's west registers (section 6).
* The setup lost from the tree to the global route, from +30.0 ps to
  -289.7 ps before the stage's repair (section 3).
* Hold at the two scan inputs that the tree stage's repair left with
  warning RSZ-0064 (section 2).
* The tree hook's names (section 5).
* Design review rows F-1 and F-4.

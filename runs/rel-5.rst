.. ===========================================================================
.. rel-5.rst : run rel-5, the layout of the fill mend of 8115392
.. ===========================================================================

=====================================================================
Run rel-5: the layout of the fill mend of 8115392
=====================================================================

1. What ran
===========

Run rel-5 is the layout of the RTL of 8115392, which takes a MAC line
fill ahead of every lookup once the next response could push its line out
of the response stage (section 2), with the flow of 213b1d5. The stages
ran with the stamped targets (`make stage-cts`, `make stage-grt`) on eight
threads, in a clean clone of 8115392 whose build folder lies outside the
repository. CI rehearsal ci-r9 ran beside placement and the tree, which is
why the tree took 2,604 s against rel-4's 1,656 s.

==========  ===============  =======  =======  =======  ======
Stage       Session          Seconds  Threads  Peak GB  Status
==========  ===============  =======  =======  =======  ======
synth       20261231-152908  609      8        0.70     done
floorplan   20261231-152908  109      8        1.05     done
place       20261231-152908  1,533    8        2.19     done
cts         20261231-152908  2,604    8        3.09     done
grt         20261231-171016  8,426    8        7.85     done
==========  ===============  =======  =======  =======  ======

Synthesis gives 101,453 cells (rel-4: 101,338).

2. The fill mend
================

Bench case ``fill_arrival_lookup`` (seed 21) fills both ways of set 0xa3
with group 0xea3, then reads one line each of groups 0x4a3 and 0x85f with
their responses held, offers their lines in turn, and returns the MAC line
of 0x4a3, the MAC line of 0x85f and the level-0 line of 0x85f in three
consecutive cycles, the first of them in a cycle in which a line of 0x4a3
is taken. It makes 16 trials (the three responses 1 to 8 cycles after the
last request, the stream of lines from two starting cycles) and checks that
each MAC line is requested once. On the RTL of 72a5175 it fails in 12 of
the 16 trials, at queue depths 24 and 48:

::

    fill arrival: MAC line 01000004a3 of group 2518 requested other than once in 12 of 16 trials (offset/start: 1/14 2/15 3/14 3/15 4/14 5/15 6/14 6/15 7/14 7/15 8/14 8/15), MAC line 010000085f of group 42f8 in 0

The candidate for the MAC line's fill was dropped for a cycle because a
lookup of its full set was in the tag compare, and the fill then waited for
the lookup that followed it, until the third response pushed the line out.

A first mend, 75dbc4a, started no macro lookup or walk step in the set of
any held line ready for its fill. The case passed, but the storm run failed
at seed 10 in its check of a MAC line held behind a stream of hits in its
own set (``fill_behind_set_lookups``): the fill evicted a line of the
stream's group, the stream fetched it again, and that fill evicted the MAC
line. That check rests on the rule that a fill into a full set waits for
the lookups of its set while its line is safe in the response stage.

8115392 keeps that rule and changes two things. The fill candidate is no
longer dropped when a lookup of its set is in the tag compare; the lookup's
LRU update is forwarded into the victim. And once both held lines wait for
fills while a request is outstanding, the fill waits for no lookup at all,
including one already in the tag compare. On 8115392 the case passes in
16 of 16 trials at both depths, the sign-off bench passes 17 of 17 runs,
and `make bench-cases` passes all 14 cases. CI rehearsal ci-r9 (45c4a8a)
passed in 3,349 s, with one control mutant surviving
(tests/cases/mutants_record.rst, section 9).

3. Scan chains
==============

The stitch of this placement gives a longest hop of 68.96 um, and
check_scan on 3_place.odb reads four hops over the 25.65 um limit:

::

    FAIL hops: chain 1: u_regs.held_addr\[1\]$_DFFE_PN_ to u_regs.held_wdata\[26\]$_DFFE_PN_ is 52.43 um
    FAIL hops: chain 1: u_regs.held_wdata\[29\]$_DFFE_PN_ to u_regs.held_wdata\[31\]$_DFFE_PN_ is 44.44 um
    FAIL hops: chain 1: u_regs.held_wdata\[2\]$_DFFE_PN_ to u_regs.held_wdata\[22\]$_DFFE_PN_ is 48.11 um
    FAIL hops: chain 8: u_vq.g_fields\[15\].slot_q\[2\]$_DFF_P_ to u_vq.g_fields\[13\].mac_q\[33\]$_DFF_P_ is 69.44 um

CI's placement (ci-r9) gives the same four. The register port's reg_clk
flops lie spread over 63 um in x (``held_wdata`` in a column at x = 216 um
and a group at x = 154 to 171 um), and the spanning-tree walk of that
sparse cluster jumps between its groups. The hop of chain 8 crosses the
key-fuse keep-out. An order-only copy of the stitch, run on 3_3_place_gp.odb
in a scratch folder, found that the clk domain's spanning-tree walk has an
89.05 um step where it splices the slice flops north of the data macros
(``g_slice[3].u_slice.group_line[90]``) into the walk at a point that was
nearest when the splice was made, before nearer groups had joined; the
2-opt then shortens the worst step to 68.96 um. Two changes were tried in
that copy, one after the other, each on top of the last (branch
scan-walk-trials, 4a56ffb); each run of the copy takes about six minutes:

==============================================  ===========  ===========
Change to the order                             Longest hop  reg_clk hop
==============================================  ===========  ===========
none (the flow's stitch)                        68.96 um     52.43 um
nearest-flop walk and 2-opt for the clusters    69.34 um     44.28 um
groups spliced nearest first, keep-out counted  69.34 um     44.28 um
fold of runs that return near their start       69.34 um     44.28 um
==============================================  ===========  ===========

The cluster walk takes two of the three reg_clk hops out. The splice order
and the fold leave the order as it was (the fold found no run to fold), so
neither the crossing of the keep-out nor the last reg_clk hop is explained
by them. With the two changes of rel-4's session (a wider 2-opt rule, and
moves of short runs that keep the number of clock changes), five changes
have now missed the limit. They are on no layout of this run, since a change to the stitch changes
placement and every stage after it. check_scan stays in signoff/pending
with this layout's figure.

4. Tree
=======

The tree hook's report, placement parasitics:

::

    Port registers, pass 1: -59.2 to +89.4 ps at slow, 41 early nets, 47 late nets
    Port registers, pass 4: -34.0 to +65.3 ps at slow, 0 early nets, 44 late nets
    Clock clk      slow  mean  423.1 ps, 13374 registers, 3329 at ports from  -34.1 to  +65.3 ps, 2 beyond 62.5 ps, latest u_fetch.g_addr[4].addr_q[6]$_DFF_P_
    Clock clk      fast  mean  246.2 ps, 13374 registers, 3329 at ports from  -21.3 to  +50.7 ps, 0 beyond 62.5 ps, latest u_rsp.err_stray_response$_SDFF_PN0_
    Fetch compare skew slow  worst  +32.1 ps over 16 slots

Two clk port registers lie beyond 62.5 ps at SS (rel-4: none); the ECO's
port register step is the means for them on the routed block. The tree's
repair took setup from -143.0 to +29.8 ps and hold from -116.2 to +3.5 ps,
with 2,566 hold buffers (rel-4: 2,993).

5. Global route
===============

The stage (session 20261231-171016) ran in 8,426 s and wrote its
database. Its log gives:

* Pre-route hook: non-default rules taken off 233 clock nets, 89 nets
  buffered north of the keep-out (rel-4: 138).
* Pin access 705 s; the global route 1,864 s, 202 overflows after 15
  passes (M2 9, M3 3, M4 74, M5 13, M6 102, M7 1), against rel-4's 164.
  The congestion report, sorted by a scratch script, holds 72 markers
  (82 tracks over), 23 in the 25 um square at the keep-out's north-west
  corner and none inside it.
* The slew repair took 3,927 s and inserted 1,742 buffers in 917 nets
  (941 slew and 4 capacitance violations).
* The setup repair started at -478.6 ps at SS on 332 endpoints
  (``u_mdc.l2_field[12]``) and ended after its 400 iterations at
  -143.0 ps, 154 endpoints, -9.96 ns in all, at ``u_mdc.l2_field[12]``
  (rel-4: -90.4 ps). Among its worst endpoints in the first 50 iterations
  was ``u_mdc.fill_victim_q[1]``, the register that the forwarded LRU
  update of 8115392 now reaches from the tag compare.
* The keep-out gate hook split all six nets with guides inside the
  keep-out and left none:

::

    Keep-out gates, round 1: 6 nets with guides inside the keep-out
    Keep-out gates, round 1: 6 nets split, 0 routed again, gates NW 6, NE 2
    Keep-out gates, round 2: 0 nets with guides inside the keep-out
    Keep-out gates: 0 nets with guides inside the keep-out at the end
    Clock clk      slow  mean  441.6 ps, 13374 registers, 3329 at ports from  -44.9 to +141.5 ps, 41 beyond 62.5 ps, latest u_mdc.inv_addr_q[0]$_DFF_P_
    Clock clk      fast  mean  258.8 ps, 13374 registers, 3329 at ports from  -31.1 to +104.6 ps, 12 beyond 62.5 ps, latest u_mdc.inv_addr_q[17]$_DFF_P_
    Fetch compare skew slow  worst  +35.8 ps over 16 slots
    Clock slew at register clock pins: worst 33.9 ps, 0 over 60.0 ps

On the global route's parasitics 41 clk port registers lie beyond 62.5 ps
at SS (two after the tree, on placement parasitics), the latest the
invalidate address registers of the lookup unit. That rise is not traced;
rel-3's global route showed the same kind of rise, caused then by a tree
hook move (rel-3.rst). The block is fit for the detailed route in its
routing (no net through the keep-out), but not yet in its setup slack or
its port register skew, which the ECO's repair and port register step are
to take on the routed block.

scripts/report_test_inputs.tcl (``REPORT_VIEW=grt``) on 5_1_grt.odb in
the shift, capture and scan_enable modes, global route estimates:

==========================  =========  =========  ===============================
Check                       SS         FF         Worst endpoint
==========================  =========  =========  ===============================
scan_en setup, scan_enable  +4,402.5   +5,019.0   u_ptrack.poison_clear[33]/SE
scan_en hold, scan_enable   -7.1       -8.7       u_mdc.inv_addr_q[0]/SE
rst_n hold, shift           +41.9      -0.9       g_rst_stage[7].u_rst_stage.stage_n/D
rst_n hold, capture         +133.5     +78.5      same
reg_rst_n hold, each mode   +64.8      +26.2      u_rst_sync_reg.rst_sync_n/RESETN
trst_n hold, each mode      +85.1      +40.8      u_rst_sync_tap.meta/RESETN
==========================  =========  =========  ===============================

The figures are in ps. The scan_en hold miss lands on the latest clk port
register of the clock report above. The script also reported FAIL in the
shift and capture modes, because it was asked for ``scan_en`` there, where
the mode holds it constant and no path is timed; those lines are not
figures.

6. Trial of a region adjustment at the north-west corner
========================================================

Rel-4's trial route left its overflow in the gcell column along the
keep-out's west edge, from the keep-out up to 14 um north of it (x = 82.65
to 83.79 um, one to three tracks over in each gcell), the horizontal nets
between the west half and the band north of the keep-out. A trial of the
global route stage on rel-4's 4_cts.odb (scratch folder, eight threads,
``SKIP_INCREMENTAL_REPAIR=1``) gave M4 a reserve of 0.05 and M6 none in a
box 12 um either side of that corner and 16 um north of it. It made things
worse, and was not kept:

==========================  ===========  ==============
Figure                      rel-4 trial  with the box
==========================  ===========  ==============
Overflow after 15 passes    164          585
M4 / M6 overflow            63 / 40      224 / 231
M6 resource                 962,143      1,092,607
Nets inside after the hook  3            8
==========================  ===========  ==============

The M6 resource rose by 130,464 over the whole layer, far more than the
box holds, so the command did not act on the box alone as read; that was
not traced further.

7. Not run
==========

The detailed route, the final report, the ECO, the timing views, the
sign-off run in the five modes, the TAP and MBIST tests on the final
netlist, the hand-off views and IR drop have not run on this layout. The
build folder holds every stage up to the global route, so the next run
starts at the detailed route (`make stage-route`, about three hours on
twelve threads, alone on the machine).

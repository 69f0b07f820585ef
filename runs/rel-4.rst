.. ===========================================================================
.. rel-4.rst : run rel-4, the layout of the full-set fill mend
.. ===========================================================================

==========================================================================
Run rel-4: the layout of the full-set fill mend, with the keep-out gates
==========================================================================

1. What ran
===========

Run rel-4 is the new layout for the RTL of 72a5175, which adds the
full-set fill mend to the mends and constraint repairs that run rel-3 laid
out, with the global route of e04c8a7, which splits nets that the router
takes through the key-fuse keep-out (section 3). Rel-3's build folder is
not available on this machine, so every stage runs from synthesis. The
stages ran with the stamped targets (`make stage-cts`, `make stage-grt`)
on eight threads, in a clone made at 7694471 and moved to 1c45e57 before
the global route began; the inputs of synthesis to the tree are the same
at both, and those of the global route are e04c8a7's (the commit after it
changes the bench only). The table is
scripts/stage_table on build/flow/stage_times.tsv.

The table gives the rows of build/flow/stage_times.tsv; scripts/stage_table
refuses a build whose last stage failed, so it was copied by hand. A CI
rehearsal (ci-r6) ran beside synthesis to the tree, which is why placement
took 1,785 s against rel-3's 1,094 s.

==========  ===============  =======  =======  =======  ======
Stage       Session          Seconds  Threads  Peak GB  Status
==========  ===============  =======  =======  =======  ======
synth       20261231-033017  681      8        0.70     done
floorplan   20261231-033017  115      8        1.05     done
place       20261231-033017  1,785    8        2.20     done
cts         20261231-033017  1,656    8        2.92     done
grt         20261231-044106  8,075    8        4.60     failed
==========  ===============  =======  =======  =======  ======

2. The full-set fill mend
=========================

Bench case ``fill_full_set`` (seed 20) offers a stream of 46 lines of
group 0x23c after group 0x33c has filled both ways of set 0x3c, at
scheduler latencies 1 to 30, and checks that the MAC line of 0x23c is
requested once and written into the least recently used way. On the RTL of
5b8caec, built with the bench of 1c45e57, it fails at the first latency
that shows the fault:

::

    BENCH FAIL at 15729.675 ns (cycle 12583): fill full set, latency 4: MAC line 010000023c requested 2 times while 46 lines of group 00000011e0 were offered, with set 3c held by group 00000019e0, expected once

On 1c45e57 (the RTL of 72a5175), ``make bench-cases`` passes all twelve
cases, ``fill_full_set`` and ``fill_full_set_q48`` among them.

With 72a5175, a fill into a full set stops waiting for lines of its set at
the head of the lookup queue, and no new macro lookup of the set starts,
while both held lines wait for fills and a request is outstanding, since
the next response would push the older held line out. A first form of the
mend, which dropped the head wait of such fills altogether, failed the
storm run at seed 10 (``fill_behind_set_lookups``: a stream of another
group's hits to the set fetched a line again), and was not kept. Lookups
of the set issued before that condition still hold the fill for up to two
cycles (IVE design specification, section 3.2); no bench case aims at
that window.

3. Keep-out gates
=================

Rel-3's global route left 487 overflows, 269 of them in the 25 um square
at the keep-out's north-west corner, and its detailed route jammed there
(rel-3.rst, section 5): shorts against the keep-out's obstruction where
guides ran through it. A trial of flow/keepout_gates.tcl on rel-3's
5_1_grt.odb (four threads, in a scratch folder) found 22 nets with guides
inside the keep-out (0.6 um in from its open sides), split all 22 at
buffers outside its north-west and north-east corners (22 gates north-west,
3 north-east, rows from 1.5 um north of the keep-out), and routed them
again; 10 nets then still had guides inside. None of the 10 has a pin
south of the keep-out: they are nets between the new gates or from the
pre-route detour buffers, with every pin 1.6 to 3.3 um north of the
keep-out's edge, and the router ran them through the keep-out where the
band along its north side was full.

A further 100 overflow passes of the global router on the whole design,
tried in the same folder, did not converge (488 overflows after pass 10,
511 after pass 20, about 43 s a pass) and was not taken.

Commit e04c8a7 therefore starts the gates' rows and the pre-route detour
buffers 4 um north of the keep-out, out of that band, and routes the nets
that cannot be split again on the congestion left by the others. The
clock layer setting of b0546b6, which left the clock guides on M2 and M3
as they were (rel-3.rst, section 5), is removed with its comment.

4. Tree
=======

The tree hook's report, placement parasitics:

::

    Port registers, pass 1: -59.0 to +67.8 ps at slow, 44 early nets, 11 late nets
    Port registers, pass 4: -39.5 to +47.4 ps at slow, 4 early nets, 3 late nets
    Clock gates fed ahead of a delay buffer: 5, 0 delay buffers removed
    Late groups left in place, no feed within 24.0 um: 0
    Clock clk      slow  mean  437.2 ps, 13376 registers, 3323 at ports from  -36.6 to  +47.3 ps, 0 beyond 62.5 ps, latest u_fetch.g_value[7].value_q[46]$_DFF_P_
    Clock clk      fast  mean  255.7 ps, 13376 registers, 3323 at ports from  -23.7 to  +26.9 ps, 0 beyond 62.5 ps, latest u_rsp.err_stray_response$_SDFF_PN0_
    Fetch compare skew slow  worst  +18.8 ps over 16 slots

No clk port register lies beyond 62.5 ps at either corner (rel-3's third
tree: 4 at SS). The tree's repair took setup from -240.1 to +19.1 ps and
hold from -122.8 to +4.4 ps, with 2,993 hold buffers on 2,970 endpoints
(rel-3: 3,784; rel-2: 1,215). scripts/report_timing.tcl on 4_cts.odb
(placement parasitics, flow constraints) reads +64.4 ps at SS, worst
``u_vq.issue_ptr[1]`` to the data macros' address pins.

A count of the hold buffers of 4_cts.odb by the pins that their chains
end on (a script in a scratch folder, not in the project): 912 scan
inputs (SI), 433 data inputs, 1,526 inputs of other buffers and gates;
1,982 stand in the north half of the block, 678 south-west and 324
south-east of the keep-out. Why there are more than twice rel-2's is not
traced.

5. Global route
===============

The stage (session 20261231-044106) failed after 8,075 s, in its last
hook, before it wrote its database:

::

    source /work/rel4/flow/global_route_post.tcl
    Error: global_route.tcl, 121 can't read "block": no such variable

ORFS sources the hook inside a procedure, so the variables that
flow/keepout_gates.tcl set at its top were local to that procedure and
its own procedures could not see them; the trial on rel-3's database had
run the script at the top level. The script now keeps its state in a
namespace of its own (as flow/scan_stitch.tcl does). Everything before
the hook ran, and its log gives:

* Pre-route hook: non-default rules taken off 235 clock nets, 138 nets
  buffered north of the keep-out (their buffers now 4 um north of it).
* Pin access 548 s; the global route 1,751 s, 164 overflows after 15
  passes (M2 35, M3 11, M4 63, M5 13, M6 40, M7 2), against rel-3's 487.
  Its congestion report, sorted by a scratch script (markers, by centre):
  133, of which 50 inside the keep-out and 47 in the 25 um square at its
  north-west corner. The markers inside lie at x = 83.5 to 89.8 um and
  y = 35.1 to 37.9 um, just inside the corner, on the write and finish
  clocks of the queue's fields (``clknet_3_4_0_u_vq.g_fields[13].u_cg_write.gated_clk``
  on 17 of them) and on four detour nets.
* The slew repair took 4,503 s (rel-3's whole stage took 4,520 s) and
  inserted 2,167 buffers in 1,157 nets.
* The setup repair started at -606.5 ps at SS on 303 endpoints
  (``u_mdc.l2_field[58]``) and ended after its 400 iterations at
  -90.4 ps, 119 endpoints, -1.05 ns in all (``u_mdc.l2_field[53]``);
  rel-3 ended at -15.0 ps on 4 endpoints.
* After the repairs the congestion report held 185 markers, 83 inside the
  keep-out and 59 at its north-west corner: the nets that the hook was to
  split.

6. Trial of the mended hook
===========================

With the hook mended, the global route stage ran again on rel-4's
4_cts.odb in a scratch work folder (ORFS's ``do-5_1_grt`` with the flow
files of 213b1d5, eight threads, ``SKIP_INCREMENTAL_REPAIR=1``, so
without the slew and setup repairs), to see the hook run inside the
stage's procedure. It took 2,328 s and 8.2 GB. The global route gave the
same 164 overflows as the stage, and the hook reported:

::

    Keep-out gates, round 1: 7 nets with guides inside the keep-out
    Keep-out gates, round 1: 7 nets split, 0 routed again, gates NW 7, NE 2
    Keep-out gates, round 2: 3 nets with guides inside the keep-out
    Keep-out gates, round 2: 0 nets split, 3 routed again, gates NW 7, NE 2
    Keep-out gates, round 3: 3 nets with guides inside the keep-out
    Keep-out gates, round 3: 0 nets split, 3 routed again, gates NW 7, NE 2
    Keep-out gates: 3 nets with guides inside the keep-out at the end
    Clock clk      slow  mean  456.5 ps, 13376 registers, 3323 at ports from  -46.0 to  +80.6 ps, 5 beyond 62.5 ps, latest u_rsp.err_stray_response$_SDFF_PN0_
    Clock clk      fast  mean  269.3 ps, 13376 registers, 3323 at ports from  -30.5 to  +66.3 ps, 1 beyond 62.5 ps, latest u_rsp.err_stray_response$_SDFF_PN0_

The congestion report after the hook held 96 markers, 14 inside the
keep-out and 50 at its north-west corner (133, 50 and 47 before it). The
three nets left run from a pre-route detour buffer to a north-west gate,
both 4 um north of the keep-out:

::

    keepout_detour_net_10  keepout_detour_10/Y (94.7, 42.5)  ->  keepout_gate_nw_4/A (76.8, 42.5)
    keepout_detour_net_14  keepout_detour_14/Y (98.7, 42.5)  ->  keepout_gate_nw_5/A (75.9, 42.5)
    keepout_detour_net_88  keepout_detour_88/Y (112.7, 43.6) ->  keepout_gate_nw_6/A (74.8, 42.3)

Routed again, they go through the keep-out once more: the band along its
north side is full at the north-west corner, and inside the keep-out the
router pays only overflow. The pre-route hook puts each detour buffer
along the whole north side, so a buffer that serves pins west of the
keep-out drives a long wire west through that band; placing it at the
corner on the side of its far pins is the next change, to be judged at
global route. The clock report is on the unrepaired route, so its five
port registers beyond 62.5 ps at SS are not comparable with the stage's.

On the trial's database (unrepaired, fitted layer RC, propagated clocks,
flow constraints at SS; a query script in a scratch folder), setup reads
-393.3 ps, -85.9 ns in all. The worst path is the one that led rel-2's
routed block, ``u_mdc.done_line[0]`` to ``u_vq.mac_ok[2]``; the worst into
the lookup's field registers starts at ``u_mdc.s1_owner[0]`` (-378.7 ps
at ``u_mdc.l2_field``), and the worst into the fill's victim register at
``u_rsp.line0_id[1]`` (-197.1 ps), the response stage's ID that the
full-set fill mend also reads. Which of them the stage's repair left at
its -90.4 ps was not read, since the stage wrote no database.

scripts/report_test_inputs.tcl with ``REPORT_VIEW=grt`` on the trial's
database (propagated clocks, the fitted layer RC, each mode's sign-off
constraints; after the tree's hold repair, without the global route
stage's repairs) gives, as global route estimates:

======================================  ==================  ==================
Figure                                  SS                  FF
======================================  ==================  ==================
``scan_en`` setup, ``scan_enable``      +4,392.7 ps         +4,933.6 ps
``scan_en`` hold, ``scan_enable``       +57.2 ps            +9.2 ps
latest SE arrival (inside the block)    5,802.3 (1,802.3)   5,121.5 (1,121.5)
``rst_n`` hold, shift                   +37.2 ps            -2.4 ps
``rst_n`` hold, capture, scan_enable    +54.4 ps            +5.1 ps
``reg_rst_n`` hold, all three modes     -8.6 ps             -30.1 ps
``trst_n`` hold, all three modes        +36.3 ps            +15.1 ps
======================================  ==================  ==================

The ``rst_n`` misses end at ``g_rst_stage[7].u_rst_stage.stage_n`` (D),
the ``reg_rst_n`` misses at ``u_rst_sync_reg.meta`` (RESETN, removal).
The first reading of this table was taken without ``::clock_tree_built``
set before the constraints were read, so the port budgets referred to an
ideal clock and every hold read about 300 ps short (-368.4 ps for
``rst_n`` at SS); the script now sets it for a global route.

7. Not run
==========

The global route stage of rel-4 has not ended: its database was not
written, and it must run again (about 2.2 hours on eight threads, most of
it the slew repair) before the detailed route. The detailed route, the
final report, the ECO, the timing views, sign-off in all five modes, the
netlist tests, the hand-off views and IR drop have not run on this
layout. ``scan_en`` in the ``scan_enable`` mode and the reset pins' hold
in shift and capture therefore have no routed figure yet
(scripts/report_test_inputs.tcl now takes ``REPORT_VIEW=grt`` for the
next global route). The scan chains carry the 27.92 um hop listed in
signoff/pending.

.. ===========================================================================
.. rel-3.rst : run rel-3, the layout of the mended RTL
.. ===========================================================================

==============================================================
Run rel-3: the layout of the mended RTL, to the global route
==============================================================

1. What ran
===========

Run rel-3 is the new layout for the RTL and constraint mends of 8a61ed5,
e2ff86e and f86609f (request order, duplicate responses, MAC line fills,
the TAP update edge, MBIST DONE across a core reset, register read data
under a core reset, the ``scan_enable`` mode and the reset pins' hold in
the test modes). Run rel-2's build folder is no longer available, so its
ECO could not go on, and the mends need every stage from synthesis anyway.

The stages ran with the stamped targets (`make stage-cts`, `make
stage-grt`) on eight threads, in a clone whose flow inputs are those of
bfb490e: synthesis to placement first from 51bf78c with the fetch and
cache RTL of 8a61ed5 (the same content), and the tree twice. The first
tree (session 20261230-031756) left the response stage's port registers
late (section 3), so its global route was stopped in its sixth overflow
pass and the tree ran again with the hook of bfb490e (session
20261230-042015). A CI rehearsal of 1196720 ran beside synthesis and
placement. The table is scripts/stage_table on build/flow/stage_times.tsv.

==========  ===============  =======  =======  =======
Stage       Session          Seconds  Threads  Peak GB
==========  ===============  =======  =======  =======
synth       20261230-031756  424      8        0.70
floorplan   20261230-031756  73       8        1.05
place       20261230-031756  1,094    8        2.19
cts         20261230-042015  1,534    8        3.26
grt         20261230-044946  5,198    8        5.35
==========  ===============  =======  =======  =======

2. Synthesis and placement
==========================

Synthesis gives 100,935 cells and 24,560 um2 with the macros (rel-1:
100,030). The floorplan is unchanged: die 249.91 x 192.24 um, core
utilization 53.75%.

3. Tree
=======

The tree hook's report of the first tree, on placement parasitics:

::

    Port registers, pass 1: -79.7 to +87.5 ps at slow, 72 early nets, 31 late nets
    Port registers, pass 2: -40.1 to +85.7 ps at slow, 2 early nets, 23 late nets
    Port registers, pass 3: -28.2 to +85.6 ps at slow, 0 early nets, 23 late nets
    Clock clk      slow  mean  434.3 ps, 13374 registers, 3330 at ports from  -28.3 to  +86.8 ps, 54 beyond 62.5 ps, latest u_rsp.fresh_mac[21]

scripts/trace_clock_path.tcl on that tree put the late registers behind
the response stage's line gate ``u_rsp.u_cg_line0``, whose clock pin the
tree builder had fed through five of its own delay buffers
(``delaybuf_41_clk`` to ``delaybuf_37_clk``) after ``branchbuf_51``, and
whose gated branch then adds a root and a leaf buffer of its own. The
builder balances the gate as if it were a register. The hook's move of a
late group up one net cannot take that delay out, because it lies above
the gate. The same registers led the hold repair: ``md_rsp_mac`` to
``u_rsp.fresh_mac[3]`` at -142.1 ps, and 3,871 hold buffers on 3,124
endpoints (1,000 s of the stage).

With bfb490e a gate whose port registers are all late takes its clock
from ahead of the nearest of those delay buffers, one buffer a pass. The
second tree:

::

    Port registers, pass 1: -79.7 to +87.5 ps at slow, 72 early nets, 31 late nets
    Port registers, pass 2: -39.3 to +67.3 ps at slow, 2 early nets, 6 late nets
    Port registers, pass 3: -27.4 to +67.1 ps at slow, 0 early nets, 3 late nets
    Port registers, pass 4: -27.6 to +67.0 ps at slow, 0 early nets, 17 late nets
    Clock gates fed ahead of a delay buffer: 3, 1 delay buffers removed
    Clock clk      slow  mean  433.7 ps, 13374 registers, 3330 at ports from  -27.7 to  +66.9 ps, 2 beyond 62.5 ps, latest u_fetch.g_addr[12].addr_q[8]

The following table sets the two trees side by side (placement
parasitics; setup at SS, hold at FF, flow constraints).

==================================  ====================  ====================
Figure                              First tree            Second tree
==================================  ====================  ====================
clk port registers, SS              -28.3 to +86.8 ps     -27.7 to +66.9 ps
port registers beyond 62.5 ps, SS   54                    2
clk port registers, FF              -19.4 to +50.6 ps     -18.9 to +36.4 ps
fetch compare skew, SS / FF         +29.6 / +19.0 ps      +37.6 / +31.0 ps
setup before / after repair         -187.9 / +5.4 ps      -186.9 / +6.5 ps
hold before / after repair          -142.1 / -2.1 ps      -124.1 / -0.5 ps
hold buffers (endpoints)            3,871 (3,124)         3,615 (3,114)
clock slew at register pins         31.7 ps               31.2 ps
==================================  ====================  ====================

Two registers of the fetch table's address field 12 stay beyond 62.5 ps
at SS. The hold repair still inserts three times rel-2's 1,215 buffers.
Its worst endpoints in the second tree are scan hops into the fetch
table's address registers (``u_fetch.g_addr[14].addr_q[11]/SI`` at
-124.1 ps) and the response stage's port registers; the cause is not
traced.

4. Global route
===============

The global route of the second tree (session 20261230-044946) took
5,198 s and peaked at 5.35 GB. Its slew repair inserted 1,848 buffers in
983 nets, and its setup repair ended at -81.3 ps at SS
(``u_mdc.l2_field[7]``, 488 endpoints, -3.21 ns in all). Its clock report,
on its own parasitics after the repair:

::

    Clock clk      slow  mean  441.7 ps, 13374 registers, 3330 at ports from  -38.1 to +240.9 ps, 78 beyond 62.5 ps, latest u_fwd.west_tag[0]
    Clock clk      fast  mean  264.8 ps, 13374 registers, 3330 at ports from  -29.9 to +224.6 ps, 48 beyond 62.5 ps, latest u_fwd.west_tag[0]

The forward path's west register ``u_fwd.west_tag[0]`` is 240.9 ps late
at SS, and its scan input leads the hold misses (-190.8 ps after the
stage's hold repair, -41.3 ns in all). The tree's report on placement
parasitics had it within the band. The global route left 499 overflows
after its 15 passes, 290 of them in the 25 um square at the key-fuse
keep-out's north-west corner. This block is not fit for the detailed
route.

scripts/trace_clock_path.tcl on the global route (TRACE_VIEW grt) and a
look at the tree's nets in 4_cts.odb found the path of the delay:

* The tree builder clustered ``u_fwd.west_tag[0]`` (x = 150 um) on the
  leaf net ``clknet_leaf_24_u_fwd.u_cg_west.gated_clk``, driven from
  x = 20 um; the other nine west tag registers sit on a leaf net of the
  same gate within 25 um of it. The leaf split gave the register a buffer
  of its own at its place, fed over that 130 um wire.
* The tree hook's port register step then moved the register's group up
  two nets, onto ``branchclk_22``, whose driver and ten other pins lie at
  x = 5 to 19 um, and placed the group's new buffer ``clktune_331`` at the
  group, so the move added a second long wire. Placement parasitics read
  it as in band; on the global route the buffer's arc took 238.8 ps at SS.
* The global router put 12,302 um of clock guides on M2 and 12,922 um on
  M3, 37% of the clock guides' length, while the tree is tuned with clock
  wires estimated on M5.

Commit b0546b6 lets a late group move only onto a net with a pin within
24 um of the group (else one net up, else not at all), and gives the
global route stage ``set_routing_layers -clock M4-M7``.

5. Third tree and global route
==============================

The tree and the global route ran again at b0546b6 (sessions
20261230-142712 and 20261230-145100 of stage_times.tsv), on eight threads.

==========  =======  =======  =======
Stage       Seconds  Threads  Peak GB
==========  =======  =======  =======
cts         1,426    8        3.27
grt         4,520    8        5.28
==========  =======  =======  =======

The tree hook's report, placement parasitics:

::

    Port registers, pass 1: -79.7 to +87.5 ps at slow, 72 early nets, 31 late nets
    Port registers, pass 2: -39.0 to +67.5 ps at slow, 2 early nets, 8 late nets
    Port registers, pass 3: -27.6 to +67.4 ps at slow, 0 early nets, 5 late nets
    Port registers, pass 4: -27.7 to +67.4 ps at slow, 0 early nets, 6 late nets
    Late groups left in place, no feed within 24.0 um: 0
    Clock clk      slow  mean  433.3 ps, 13374 registers, 3330 at ports from  -27.8 to  +67.2 ps, 4 beyond 62.5 ps, latest u_fetch.g_addr[12].addr_q[8]
    Clock clk      fast  mean  251.7 ps, 13374 registers, 3330 at ports from  -18.7 to  +36.7 ps, 0 beyond 62.5 ps, latest u_fwd.west_tag[0]

The tree's repair took setup from -186.6 to +6.7 ps and hold from -124.1
to -2.2 ps, with 3,784 hold buffers on 3,097 endpoints.

The global route left 487 overflows after 15 passes (M2 97, M3 55, M4
147, M5 41, M6 132, M7 15), 269 of them in the 25 um square at the
key-fuse keep-out's north-west corner, among 579 nets there: repair
buffers' nets, the write clocks of the verification queue's fields and 19
of the stage's own nets around the keep-out. The slew repair inserted
1,814 buffers in 950 nets; the setup repair went from 196 endpoints to -15.0 ps at SS,
-23.6 ps in all on 4 endpoints (``u_fetch.compare_ok[6]``), and found no
hold miss beyond its 200 ps margin. Its clock report:

::

    Clock clk      slow  mean  449.6 ps, 13374 registers, 3330 at ports from  -39.7 to +245.7 ps, 16 beyond 62.5 ps, latest u_fwd.west_tag[0]
    Clock clk      fast  mean  262.0 ps, 13374 registers, 3330 at ports from  -29.6 to +215.0 ps, 20 beyond 62.5 ps, latest u_fwd.west_tag[0]
    Fetch compare skew slow  worst  +55.2 ps over 16 slots
    Fetch compare skew fast  worst  +46.3 ps over 16 slots

Port registers beyond 62.5 ps at SS fell from 78 to 16. The tag register
is still 245.7 ps late: the trace puts 205.9 ps on ``clktune_331``, now
fed one net up from ``clknet_leaf_24``, whose wire of the first cause
carries 66.6 fF for a box of 145 x 12.7 um, about twice the wire that box
needs; the route detours round the keep-out's congested corner. The
layer setting changed nothing measurable: the clock guides on M2 and M3
are 12,275 and 12,927 um, as before, although the block records M4 to M7
as the clock layers; the comment in flow/global_route_pre.tcl that says
clock nets route on M4 to M7 is therefore not true of the result, and is
to be corrected with the next change to that stage's inputs (a change now
would redo the stage and the detailed route).

The ECO's port register step (flow/eco.tcl, fc70a00) now also tries a
nearby leaf net below the register's own clock gate. Read on this
database, it finds ``clktune_net_328``, the net of the other nine tag
registers, for ``u_fwd.west_tag[0]``.

The detailed route was started on this global route with its 487
overflows, against the rule of the flow that the global route be free of
overflow first: a further global route of 100 passes (which cleared the
ECO's overflow in rel-2) would redo the stage's 75 minutes and leave too
little of the session for the 3-hour detailed route. Setup at -15.0 ps is
within reach of the ECO, and the one late register has an ECO move.

The detailed route (session 20261230-161340, 12 threads) was stopped
after 10,778 s, in its 15th pass, with 342 violations (445 after pass 9,
379 after pass 10, 355 after pass 12). Of the 379 in the report of pass
10, 333 lie in the 25 um square at the keep-out's north-west corner, most
at the corner itself, (83.3, 38.4) um: 174 shorts, many against the
keep-out's routing obstruction, 105 end-of-line keep-outs, 44 metal
spacings, and cut spacings. The passes took about 6 minutes each and cut
about 7 violations a pass by the end, so the route was not converging at
the corner, where the global route had left 269 of its overflows. The
corner's overflow has to go at the global route.

6. Not run
==========

The final report, the ECO, sign-off, the netlist tests and the hand-off
views have not run on this layout; its detailed route was stopped
(section 5).

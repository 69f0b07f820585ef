.. ===========================================================================
.. integration.rst : integration notes for the IVE block
.. ===========================================================================

=============================
IVE integration notes
=============================

1. The block in the chip
========================

One IVE is placed on the read path of each of the twelve DDR5-6400 channels.
The decryption engine and the DRAM scheduler of the channel sit against its
west edge, and the fabric against its east edge. The write path, the register
host and the test controller connect on the north edge, and the south edge has
no pins. The chip places its key-fuse bank in a keep-out on the south edge of
the block (section 4.2).

The physical figures in these notes are those of run flow-5b, the only layout
of the block built to GDS, which sign-off run ive-5c judged. That layout is not
signed off. It fails the sign-off checks crossings, clocks, electrical, slack,
drc, lvs and routing, each of which is listed as an open item of the project,
and the final layout will replace its figures.

2. Pins
=======

2.1 Edges and layers
--------------------

Each interface has one edge. West and east pins lie on the horizontal layers M4
and M6, and north pins on the vertical layers M5 and M7, each on a track and at
least one track from the next pin. The following table gives the pins of each
edge and the span that the flow gives them (run flow-7f), in die coordinates.

=====  ===============================================  =====  ======  ===================
Edge   Interfaces (pins)                                Pins   Layers  Span (um)
=====  ===============================================  =====  ======  ===================
west   ``md_rsp_`` (581)                                581    M4, M6  y = 73.49 to 105.08
west   ``line_in_`` (626)                               626    M4, M6  y = 39.45 to 73.49
west   ``md_req_`` (44)                                 44     M4, M6  y = 0 to 39.45
east   ``line_out_`` (530)                              530    M4, M6  y = 39.45 to 105.08
east   ``poison_`` (128), ``commit_`` (47)              175    M4, M6  y = 0 to 39.45
north  ``inv_`` (40), ``reg_`` (79), ``test_mode``,     162    M5, M7  x = 107.6 to 142.3
       ``scan_en``, ``scan_in`` and ``scan_out`` (34),
       TAP (5), ``clk``, ``rst_n``, ``reg_clk``,
       ``reg_rst_n`` (4)
south  none                                             0
=====  ===============================================  =====  ======  ===================

The forward buses and the response bus enter and leave in the band between the
keep-out and the macro row, the response bus next to the row, and the narrow
west and east interfaces use the edge beside the keep-out, so that no signal
needs to cross the keep-out. The north span lies over
the tag pair, 1 um inside its outer edges, and its wires reach the register
port, the invalidate stage, the TAP and the MBIST controller without crossing
a data macro. In run rel-1 the pins lie from x = 107.68 to 142.24 um. The
block has 2,118 pins: 1,251 on the west edge, 705 on the east, 162 on the
north and none on the south.

2.2 Port budgets
----------------

Every output comes from a flop, and apart from the reset pins (section 3.2) no
path runs from an input to an output without a flop. The input and output
delays are taken from the mean arrival of the clock at the block's port
registers. The following table gives the maximum delay that the chip may use
outside the block on each interface, as the constraints of the ``func``,
``capture`` and ``mbist`` modes set it. The minimum delay is zero on every port.

=====================  ======================================  =========  ===============
Interface              Ports                                   Clock      Outside the
                                                                          block
=====================  ======================================  =========  ===============
west                   ``line_in_``, ``md_rsp_``, ``md_req_``  clk        450 ps
east                   ``line_out_``, ``poison_``,             clk        650 ps
                       ``commit_``
invalidate             ``inv_``                                clk        550 ps
register port          ``reg_``                                reg_clk    4 ns (40%)
test control, scan     ``test_mode``, ``scan_in``,             clk        500 ps (40%)
                       ``scan_out``
TAP                    ``tms``, ``tdi``, ``tdo``               tck        2.5 ns
=====================  ======================================  =========  ===============

In the ``shift`` mode every clock runs at 10 ns, and the shares given as a
percentage grow with it to 4 ns. ``scan_en`` is constant in these four modes.
It changes only in the tester cycle between the last shift and the first
capture pulse, and its budget is 4 ns (40% of the 10 ns tester cycle) outside
the block. The ``scan_enable`` mode times it so, with every clock at 10 ns, to
the SE pin of every scan flop and clock gate.

The budgets assume a BUFx2_ASAP7_75t_L driving each input and a load of 3 fF on
each output. The reset pins carry no budget, and each is bounded to one cycle
of its own clock from the pin to the reset synchronizer and to the ready and
acknowledge outputs that it forces low. Their hold is not checked in the
``func`` and ``mbist`` modes, where each reset is released through its
synchronizer. In the test modes the synchronizers are bypassed (section 3.2),
and the hold from each reset pin is checked as for any other input, against
a minimum delay of zero. In
the layout of flow-5b the clock of 41 of the 3,271 port registers arrives up to
83.7 ps from the mean, more than the 62.5 ps that sign-off allows (runs ive-5b
and ive-5c, open item).

3. Clocks and resets
====================

3.1 Clocks
----------

The block has three clocks, each asynchronous to the others, and no phase
relation between them is assumed. The table below gives what the chip must
supply.

=========  ===========  ====================================================
Clock      Period       Notes
=========  ===========  ====================================================
clk        1.25 ns      core clock of the channel, shared with the
                        decryption engine, DRAM scheduler and fabric ports
reg_clk    10 ns        register host clock
tck        40 ns        TAP clock, ``tdo`` changes on its falling edge
=========  ===========  ====================================================

The constraints carry 38 ps of setup and 8 ps of hold uncertainty on every
clock. The register port's handshake needs ``clk`` to run more than four times
as fast as ``reg_clk``, and at the periods above the ratio is eight. In the
``shift`` mode all three clocks come from one tester source (section 9).

3.2 Resets
----------

Each reset pin is asynchronous and active low. It asserts at once and is
released through a two-flop synchronizer in its own domain, so the chip
supplies a raw reset. The table below gives the minimum length of each reset.
The effect of each reset alone is given in the IVE interface specification,
section 9.

=========  ===================  ===============  ==================================
Reset      Minimum length       Synchronizer     Release
=========  ===================  ===============  ==================================
rst_n      8 ``clk`` cycles,    u_rst_sync_core  ``line_in_ready`` and ``inv_ready``
           ``clk`` running                       stay low for three or four ``clk``
                                                 cycles after ``rst_n`` rises
reg_rst_n  4 ``reg_clk``        u_rst_sync_reg   the register port leaves reset two
           cycles, ``reg_clk``                   or three ``reg_clk`` cycles after
           running                               ``reg_rst_n`` rises
trst_n     20 ns, ``tck`` may   u_rst_sync_tap   the TAP leaves Test-Logic-Reset no
           be stopped                            earlier than the second rising
                                                 edge of ``tck`` after ``trst_n``
                                                 rises
=========  ===================  ===============  ==================================

``reg_rst_n`` alone keeps the register contents, so software need not rewrite
the bases and roots after it. ``rst_n`` clears the registers. The chip must
assert ``trst_n`` at power-up, or hold it low in mission mode. The MBIST START
bit is cleared only by ``trst_n``, not by Test-Logic-Reset reached with ``tms``,
so a START that powers up at 1 would otherwise let MBIST take the macros. When
``test_mode`` is high the reset synchronizers are bypassed. ``reg_rst_n`` and
``trst_n`` then act directly on their registers, and ``rst_n`` acts through a
scan flop beside each unit, one ``clk`` edge after the pin, so the tester
controls all three like any other input.

4. Floorplan and power
======================

4.1 Outline
-----------

The die of flow-5b is 249.91 um wide (west to east) and 192.24 um tall, with
the core 2.16 um inside it on each side. The ten SRAM macros form a row along
the north edge of the core, from y = 106.08 um to the top, with the tag pair at
the centre between x = 106.63 um and 143.28 um. Signals route on M1 to M7,
and M8 and M9 carry only the power grid (IVE design specification, section
7.6).

4.2 Keep-out
------------

The key-fuse bank of the chip is placed in the keep-out, which lies on the
south edge from (83.30, 0) um to (145.78, 38.45) um, a quarter of the die width
wide and a fifth of its height deep, with its west side a third of the way
along the edge (IVE design specification, section 7.2). The block has no cells
or rows there, and obstructs M1 to M7 over it. Its own M8 and M9 grid crosses
the area. The fuse bank and its wiring must therefore keep to M1 to M7 inside
the keep-out, and leave the block's outline across its south edge, where the
block has no pins. In the layout of flow-5b, 29 nets are still routed through
the keep-out, among the router's remaining violations (open item).

4.3 Bumps
---------

The block is fed from bumps on a 50 um array, at (25 + 50\ *i*,
25 + 50\ *j*) um from the die's lower-left corner, VDD where *i* + *j* is even
and VSS where it is odd. Each bump lands on a 20 um square of its rail's M9
straps, which run every 10 um for each rail. The following table gives the 20
sites of the die of flow-5b, ten for each rail.

========  ========  ========  ========  ========  ========
y (um)    x = 25    x = 75    x = 125   x = 175   x = 225
========  ========  ========  ========  ========  ========
175       VSS       VDD       VSS       VDD       VSS
125       VDD       VSS       VDD       VSS       VDD
75        VSS       VDD       VSS       VDD       VSS
25        VDD       VSS       VDD       VSS       VDD
========  ========  ========  ========  ========  ========

The chip's bump array must match this pattern over the block. The squares at
(75, 25) and (125, 25) reach over the keep-out, where the block carries only
M8 and M9 supply wires.

4.4 IR drop
-----------

The static drop is limited to 3% of the supply on each rail at 1.25 times the
power of a sustained full-rate stream of hits, which is 2.4% at the workload's
own power (IVE design specification, section 8.3). Sign-off run ive-5c on the
layout of flow-5b found 1.21% on VDD (8.49 mV) and 1.48% on VSS (10.35 mV) at
the workload's power of 64.28 mW, at the typical corner (0.70 V), with each
rail fed only at its bump squares. The places of the worst drop on the die are
given in the IVE design specification, section 8.5. The figures assume that the
chip's bumps hold each square at its nominal voltage.

5. Poison IDs
=============

Each line leaves the engine with a poison ID, and the consumer must not commit
a load from that line until the ID has resolved clear. The rules of the ID are
given in the IVE interface specification, sections 3.2 and 3.3. This section
states what the fabric and its consumers must do to keep to them.

5.1 Broadcasts
--------------

Each ID resolves once, with a one-cycle pulse on ``poison_clear`` or
``poison_fault``, and the pulse is not repeated. It comes at the earliest one
cycle after the line leaves on ``line_out_``, and on hit traffic it usually
does, so it often reaches the fabric before the line has reached its consumer.
A consumer that relies on the broadcast must therefore have it latched for
every ID that may be on its way to it, from the pulse until it releases the ID.
The usual way is a table of 64 outcomes at the fabric edge, in which an entry
is cleared when a line with that ID leaves on ``line_out_`` and set by the
pulse, which never comes earlier. A consumer that does not see every pulse
must query the ID at commit instead. The engine holds the outcome until the
release, so a query at commit always gives it.

5.2 Commit queries
------------------

The four query lanes each take one query a cycle and answer in the next. A
consumer may query only an ID that it holds, from the receipt of the line to
its release. A released ID can be allocated to another line from the next
cycle, and a query on it then answers for that line. A free ID answers as
resolved and faulted, so a late query on an ID that has not yet been reused
is seen as a fault, and never as a clear.

5.3 Release
-----------

Each ID must be released once on ``commit_release_``, after it has resolved
and after the consumer is done with the line, whether the load committed,
faulted or was squashed. One ID can be released each cycle, which matches the
rate at which lines arrive. A release before resolution is a consumer error,
which the engine records in ``STATUS`` (``EARLY_RELEASE``) and repairs by
freeing the ID once it has resolved. A release of a free ID is ignored and
recorded (``STRAY_RELEASE``). Both bits are meant for debug, and a correct
consumer never sets them.

5.4 ID budget and fabric latency
--------------------------------

The engine has 64 IDs, so by Little's law it sustains one line a cycle as long
as an ID is held for at most 64 cycles on average. When no ID is free
``line_in_ready`` falls, and the rate becomes 64 divided by the mean hold. An
ID is held from its acceptance cycle *t* to its release cycle *t* + 2 + *F* +
*C* inclusive, because a release frees the ID at the end of its cycle. *F* is
the fabric's transit to the consumer, counted from the cycle in which the line
leaves on ``line_out_``, and *C* is the consumer's time from receipt to
release. An ID is also held at least until it resolves.

The table below gives the budget for the two kinds of traffic that bound it.
*R* is the residence of the first line of a group on a miss stream, at most
``QUEUE_DEPTH`` cycles when that stream runs at full rate (IVE design
specification, section 10).

=====================================  =========================================
Traffic                                Condition for full rate
=====================================  =========================================
every lookup hits                      *F* + *C* <= 61 cycles (76.25 ns)
sequential misses at full rate         mean time from resolution to release
                                       <= 67.5 - *R* cycles, 35.5 cycles at
                                       *R* = 32
=====================================  =========================================

On the miss stream the lines of a group resolve together, so their mean time
from acceptance to resolution is *R* - 3.5 cycles, and the rest of the 64 is
left for the consumer to release. A larger depth sustains a longer metadata
round trip but leaves less time for the release.

5.5 After a core reset
----------------------

``rst_n`` frees all IDs. In the first cycle after the engine leaves reset,
``poison_fault`` is high on all 64 bits. A consumer must treat every line that
it still holds from before the reset as faulted, and must not release its ID.
The ID may already belong to a new line, and a release would free it under that
line's consumer. A table of outcomes at the fabric edge records the pulse as a
fault on all IDs, which reaches each consumer that still holds an old line,
and an entry is cleared again when a new line with that ID leaves the engine.

6. Write path and DRAM scheduler
================================

6.1 Ordering
------------

The engine checks each line against the metadata in memory at the time of its
lookup, and it accepts an invalidate only when every line accepted before it
has resolved. The write path and the DRAM scheduler must keep the write
ordering rules of the IVE interface specification, section 6. In practice the
memory controller works as follows.

#. It collects writes that change metadata into a batch. A data write changes
   the line's MAC line and each counter line from level 0 to the top level, so
   a write touches ``LEVELS`` + 1 metadata lines, and writes in one batch
   share many of them.
#. It stops issuing reads and waits until all reads it has issued to DRAM have
   been delivered on ``line_in_``.
#. It sends one invalidate for each metadata line that the batch changes. The
   first invalidate waits on ``inv_ready`` until the engine's queue has drained
   and every accepted line has resolved.
#. It writes each root that the batch changes (section 6.2), hands the batch to
   the DRAM scheduler, and then resumes reads.

The DRAM scheduler must return the new data for any read of an address that
the batch wrote, once the batch has been handed over. This covers the engine's
own metadata reads on ``md_req_`` as well as data reads.

6.2 Root updates
----------------

A batch that changes a top-level counter line also changes its root MAC, which
is held in the ``ROOT`` registers. The root must change between the last check
against the old tree and the first check against the new one. It is written
after the batch's invalidates have been accepted, which shows that all
earlier lines have resolved, and before the first read after the batch is
issued. Each root is written low word first, and the write of the high word
updates all 64 bits at once (IVE interface specification, section 7.2). The
update has taken effect when ``reg_ack`` rises for the high word.

6.3 Cost of a batch
-------------------

While an invalidate waits, ``line_in_ready`` is low. The wait is at most the
residence of the youngest unresolved line, four cycles on hit traffic and up
to the scheduler latency plus the engine's stages on misses. The lines read
after a batch miss on every metadata line that the batch invalidated, and run
at the miss rate until those lines are cached again.

7. Metadata link
================

7.1 Credits and reset
---------------------

The engine sends metadata requests to the DRAM scheduler over a credit link
(IVE interface specification, section 4). The scheduler grants up to 16
credits, returns one for each request that it takes, and answers each request
exactly once, in any order, on ``md_rsp_`` with the request's slot number. The
decryption engine computes ``md_rsp_mac`` over each metadata line in the same
way as ``line_in_mac`` over a data line.

The engine's side of the link holds no state across ``rst_n``, so the
scheduler's side must be reset with it. The scheduler's engine-facing request
queue, its credit count and its responses in flight must be reset whenever
``rst_n`` is asserted, and must never be reset without it. After ``rst_n`` the
scheduler drops all outstanding requests and responses and returns its credits
afresh. The engine counts credits from two or three ``clk`` cycles after
``rst_n`` rises and accepts lines from three or four (IVE design specification,
section 4.3), and a credit returned before then is lost. The scheduler must
therefore return its first credit no earlier than the fourth ``clk`` cycle
after the cycle in which ``rst_n`` rises.

7.2 Latency that sustains full rate
-----------------------------------

The scheduler's latency *L* is counted from the cycle in which
``md_req_valid`` is high to the cycle in which ``md_rsp_valid`` is high for
the same slot. A queue entry is held for *L* plus the engine's own stages *S*,
and a sequential stream that misses its MAC and level-0 lines runs at one line
a cycle while that residence fits in the queue. The largest latency that
sustains full rate is

    *L*\ :sub:`max` = ``QUEUE_DEPTH`` - *S*.

*S* is 8 cycles, measured by the sequential miss run of the testbench, and
the chosen depth is 24, so the scheduler must answer a metadata read within 16
cycles (20 ns) for full rate on a missing stream. The following table gives
*L*\ :sub:`max` over the range of the depth, at 800 MHz.

=================  =================  ==========
``QUEUE_DEPTH``    *L*\ :sub:`max`    at 800 MHz
=================  =================  ==========
24 (chosen)        16 cycles          20.0 ns
32                 24 cycles          30.0 ns
40                 32 cycles          40.0 ns
48                 40 cycles          50.0 ns
=================  =================  ==========

Above *L*\ :sub:`max` the rate on such a stream falls to about
``QUEUE_DEPTH`` / (*L* + *S*) lines a cycle. Hit traffic does not depend on
*L*. The chip team compares *L*\ :sub:`max` with the scheduler's latency for
metadata reads under the channel's load.

8. Decryption engine
====================

8.1 Counter binding
-------------------

The engine compares ``line_in_mac`` with the data line's MAC line and verifies
the line's level-0 counter line up the tree, but it never sees the counter under
which the decryption engine decrypted the line and computed ``line_in_mac``.
The system must meet the requirement of the IVE interface specification,
section 3.6, which the decryption engine of each channel keeps as follows.

#. For a data line at address *a*, it decrypts the line and computes
   ``line_in_mac`` under field ``a[2:0]`` of the level-0 line at
   ``LEVEL_BASE[0] + (a >> 3)``, as that line stands in memory when the data
   line is read. Its own address of that line must therefore agree with
   ``LEVEL_BASE0`` of this engine.
#. It takes that counter from storage on the chip that holds only counters
   written by the write path or verified against the root, or from its own read
   of the level-0 line once it has verified that read against the root.

A counter from a DRAM read that the decryption engine has not verified does not
meet the requirement. This engine verifies its own copy of the level-0 line,
from its cache or from its own fetch, and an attacker on the DRAM interface can
answer the two reads of the line differently. A replayed data line with its old
MAC line then resolves clear (design review, finding S-1).

The ports stay as the IVE interface specification gives them, so the engine has
no input for the counter and cannot check the binding itself. No test of this
block can show that the requirement is kept, and it has to be shown in the
verification of the decryption engine and of the chip.

9. Scan test
============

The block has full scan. Every flop outside the exceptions below is a scan flop
(SDFH), in 16 chains from ``scan_in[k]`` to ``scan_out[k]``, stitched in
placement order after placement. In the layout of flow-5b each chain holds 838
or 839 flops, 11 lockup latches join the chains where they pass from one clock
to another, and the longest hop between neighbours is 23.65 um. The table below
gives the settings of the two steps of a pattern.

=========  ===========  =========  ==============================================
Step       test_mode    scan_en    Clocks
=========  ===========  =========  ==============================================
shift      1            1          ``clk``, ``reg_clk`` and ``tck`` from one
                                   tester source at 10 ns
capture    1            0          ``clk`` 1.25 ns, ``reg_clk`` 10 ns, ``tck``
                                   40 ns, as in functional operation
=========  ===========  =========  ==============================================

``test_mode`` is held high for the whole test. It bypasses the reset
synchronizers, so the reset pins are inputs of the pattern, and they are held
high while a pattern shifts. ``rst_n`` reaches the core registers through the
reset stage of each unit, a scan flop that takes it at the next ``clk`` edge. ``scan_en``
enables every clock gate, so the gated registers shift with the others. One
load of the longest chain takes 839 cycles, 8.39 us at 10 ns.

The following flops stay out of the chains: the three reset synchronizers, the
TAP controller state and instruction register, and the MBIST START and GROUPS
bits, all DFFASRHQNx1 with an asynchronous reset. The ten macros are not
scanned, and MBIST tests them (section 10). The first stage of each
synchronizer captures an asynchronous value, so its captured bit must be taken
as unknown, and no chain ends on such a stage. Flops on the falling edge of
``tck``, such as the ``tdo`` flop, lie at the head of their chain.

The chains cross between clocks through lockup latches, so the three clock
trees need not be balanced against each other for shift. In the layout of
flow-5b, shift still misses hold by 273 ps at SS into the MBIST start
synchronizer (runs ive-5b and ive-5c, open item), while a simulation of its
final netlist without cell delays shifts through all 16 chains.

10. TAP and MBIST register map
==============================

10.1 TAP
--------

The TAP follows IEEE 1149.1 on ``tck``, with a 4-bit instruction register and no
boundary-scan register. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck`` and ``tdo`` changes on the falling edge. Every register shifts from
``tdi`` at its highest bit to ``tdo`` at bit 0, so bit 0 leaves first. ``tdo``
is driven low outside Shift-IR and Shift-DR and is never left floating, so it
cannot share a line with another TAP's ``tdo``. After ``trst_n``, ``tdo`` keeps
its value until the next falling edge of ``tck``. MBIST itself is specified in
the IVE interface specification, section 8, and this section gives the map of
the RTL.

10.2 Instructions
-----------------

The instruction register captures 0001 in Capture-IR, and ``trst_n`` and the
Test-Logic-Reset state load IDCODE. The table below gives the instructions.

============  =====================================  =====================  ======
Instruction   Code                                   Data register          Length
============  =====================================  =====================  ======
IDCODE        0001                                   device identification  32
MBIST_CTRL    1000                                   MBIST control          3
MBIST_STATUS  1001                                   MBIST result           92
BYPASS        1111, and every other code (0000,      bypass                 1
              0010 to 0111, 1010 to 1110)
============  =====================================  =====================  ======

10.3 Data registers
-------------------

IDCODE captures 10201001 (hexadecimal) in Capture-DR, with the fields below.
No manufacturer code is assigned, so that field is zero.

=======  ====================  =================
Bits     Field                 Value
=======  ====================  =================
31:28    version               1
27:12    part number           0201
11:1     manufacturer          000
0        marker                1
=======  ====================  =================

MBIST_CTRL captures its current value in Capture-DR and is written in
Update-DR. The table below gives its fields.

=======  ========  =============================================  ============
Bits     Field     Update-DR                                      After
                                                                  ``trst_n``
=======  ========  =============================================  ============
0        START     1 starts a test, 0 ends it and returns the     0
                   macros
2:1      GROUPS    01 data macros, 10 tag macros, 11 or 00 both   11
=======  ========  =============================================  ============

MBIST_STATUS is read only. It captures the fields below in Capture-DR while
DONE, as seen in the ``tck`` domain, is high, and all zeros while it is low.

=======  ========  ============================================================
Bits     Field     Description
=======  ========  ============================================================
0        DONE      every selected macro has finished
1        PASS      no selected macro read a wrong value
11:2     FAIL      bit 2 + *m* is set when macro *m* read a wrong value
91:12    ADDR      bits [8\ *m* + 19:8\ *m* + 12] hold the word address (set
                   index) of the first wrong read of macro *m*, in the order of
                   the test, and zero when it did not fail
=======  ========  ============================================================

The FAIL and ADDR fields of a macro that was not selected read zero. The next
table gives the index *m* of each macro with its bits.

===  ===============  ==========================  ========  =========
*m*  Instance         Contents                    FAIL bit  ADDR bits
===  ===============  ==========================  ========  =========
0    u_data_w0_0      way 0, bytes 0 to 15        2         19:12
1    u_data_w0_1      way 0, bytes 16 to 31       3         27:20
2    u_data_w0_2      way 0, bytes 32 to 47       4         35:28
3    u_data_w0_3      way 0, bytes 48 to 63       5         43:36
4    u_data_w1_0      way 1, bytes 0 to 15        6         51:44
5    u_data_w1_1      way 1, bytes 16 to 31       7         59:52
6    u_data_w1_2      way 1, bytes 32 to 47       8         67:60
7    u_data_w1_3      way 1, bytes 48 to 63       9         75:68
8    u_tag_w0         way 0 tags                  10        83:76
9    u_tag_w1         way 1 tags                  11        91:84
===  ===============  ==========================  ========  =========

BYPASS is one stage that captures 0.

10.4 Reset values
-----------------

The TAP registers reset on ``trst_n`` without ``tck``, and the MBIST controller
on ``clk`` resets with ``rst_n``. The table below gives what each reset leaves.

============================  =================================  =====================
Register                      Reset by                           Value
============================  =================================  =====================
TAP controller state          ``trst_n``, or five ``tck``        Test-Logic-Reset
                              cycles with ``tms`` high
instruction                   ``trst_n``, Test-Logic-Reset       0001 (IDCODE)
MBIST_CTRL                    ``trst_n`` only                    110 (START 0,
                                                                 GROUPS 11)
MBIST sequencer               ``rst_n``, or START at 0           idle
DONE                          START at 0                         0
FAIL and ADDR log             the start of each test             zero
data shift register           none, loaded in Capture-DR
============================  =================================  =====================

10.5 Running MBIST
------------------

MBIST runs in the ``mbist`` mode, with ``test_mode`` and ``scan_en`` low and
``clk`` at 1.25 ns. It can also run in mission mode through the TAP without a
reset, and the channel then accepts no line for the length of the test. Each
step below starts and ends in Run-Test/Idle. An instruction is loaded with
``tms`` 1, 1, 0, 0, then four bits of ``tdi`` with ``tms`` high on the last,
then ``tms`` 1, 0 (ten ``tck`` cycles), and the four bits that leave on ``tdo``
are the captured 0001, bit 0 first. A data register of *n* bits is scanned with
``tms`` 1, 0, 0, then *n* bits with ``tms`` high on the last, then ``tms`` 1, 0.

#. Reset the TAP with ``trst_n`` low for at least 20 ns, or with five ``tck``
   cycles with ``tms`` high, and enter Run-Test/Idle with ``tms`` low. A
   32-bit scan now reads IDCODE.
#. Load MBIST_CTRL (``tdi`` 0, 0, 0, 1).
#. Scan MBIST_CTRL with START = 1 and the groups: ``tdi`` 1, 1, 1 for both,
   1, 1, 0 for the data macros, 1, 0, 1 for the tag macros. START is set on
   the falling edge of ``tck`` in Update-DR, so ``tck`` may stop low after it.
#. START reaches ``clk`` through two flops. The engine stops starting lookups,
   holds ``line_in_ready`` low, holds fills back and grants the macros once no
   lookup or fill is in flight. March C- then takes 2,560 ``clk`` cycles
   (3.2 us at 800 MHz) for either group or both, and DONE reaches ``tck``
   through two flops.
#. Load MBIST_STATUS (``tdi`` 1, 0, 0, 1) and scan its 92 bits (97 ``tck``
   cycles, 3.9 us at 40 ns) until DONE, the first bit out, is 1. PASS, FAIL and
   ADDR follow it.
#. Load MBIST_CTRL and scan START = 0 with the same groups. The macros return
   to the engine with every valid bit and the last MAC line register cleared,
   so the metadata cache is empty, and DONE clears.

A new test needs START to go to 0 and back to 1. ``trst_n`` during a test
aborts it and returns the macros as in the last step. ``rst_n`` during a test
starts it again after the release, because START is held on ``tck``. ``rst_n``
does not clear DONE, so a status scan after it reads either the finished
result with DONE 1 or DONE 0 while the test runs again. Before it takes the
macros, the restarted test waits until DONE has reached ``tck`` and been seen
low there again, which takes a few ``tck`` cycles, so with ``tck`` stopped it
waits with ``line_in_ready`` low.

The testbench drives the TAP through its own tasks, and the runs in the table
below check the values of this section.

=========  ===================================================================
Run        Checks
=========  ===================================================================
tap        The capture of 0001 at every instruction load. IDCODE after
           ``trst_n``, after loading IDCODE and after Test-Logic-Reset with
           ``tms``. A one-stage BYPASS that captures 0 for each of the 13
           codes other than 0001, 1000 and 1001. A test of both groups with
           faults planted in the two tag macros. ``trst_n`` with ``tck``
           stopped, from random TAP states, and during a running test, after
           which the engine takes lines again with no ``tck`` edge.
mbist      DONE, PASS, FAIL and ADDR against the reference model for GROUPS
           11, 01, 10 and 00, with faults planted in u_data_w0_1 and
           u_data_w1_2. Lines in flight and lines offered during a test. An
           empty cache after each test. MBIST_CTRL capturing its own value. A
           ``trst_n`` abort, with START reading 0 after it. A test started
           under a full-rate stream of hits.
resets     ``trst_n`` alone during traffic and during a data register scan.
           ``trst_n`` at 13 points two ``clk`` cycles apart, from half a
           ``tck`` cycle before the edge that sets START to 10 ns after it,
           with START reading 0 afterwards.
=========  ===================================================================

11. Hand-off views
==================

``make handoff`` builds the views below from the final layout. The table gives
what each holds and what the chip uses it for.

=================  =========================================  ==========================================
View               Contents                                   Use
=================  =========================================  ==========================================
GDS                final layout, with the ten macros as       chip assembly, DRC and LVS, once the
                   empty cells, because the kit's fakeram     macros' own layout is merged in
                   macros have no layout
LEF abstract       outline, signal pins by edge on M4 to      chip floorplan, placement and routing
                   M7, and obstructions                       around the block
Liberty, SS, FF    late model of the block at the slow and    chip setup through the block's ports
                   fast corners (``ive_ss.lib``,              (read with ``read_liberty -max``), as an
                   ``ive_ff.lib``), from the final layout     estimate because the macros' views are
                   and its parasitics                         typical only
Liberty, early     early model of the same cell at each       chip hold at the block's outputs (read
                   corner (``ive_ss_early.lib``,              with ``read_liberty -min`` beside the
                   ``ive_ff_early.lib``), whose output arcs   late model)
                   take the earliest clock-to-output
netlist            scan-inserted gate netlist of the final    chip gate simulation, equivalence
                   layout                                     checks and scan pattern generation
chain description  each of the 16 chains in order from        scan pattern generation (section 9)
                   ``scan_in`` to ``scan_out``: position,
                   kind (input, flop, lockup latch, output),
                   instance, clock, and parity of the
                   inversions from ``scan_in``
SPEF, SS, FF       parasitics of the final layout, extracted  flat chip timing with the netlist in place
                   with the kit's one set of extraction       of the Liberty view
                   rules
SDC                constraints of the ``func``, ``shift``,    timing of the block in each mode, with
                   ``capture``, ``mbist`` and                 the port budgets of section 2.2
                   ``scan_enable`` modes
=================  =========================================  ==========================================

The parity column matters because every scan flop shifts through its inverted
output, so a bit can arrive inverted at ``scan_out``. The abstract leaves the
keep-out open on M1 to M7, with obstructions only where the block's own wires
cross it, so that the fuse bank can use it (``HANDOFF_KEEPOUT=blocked`` covers
the whole outline instead). Each late model carries one clock-to-output arc per output, from the latest
arrival, so read alone it gives hold at the outputs optimistically (by up to
30.7 ps at SS and 19.7 ps at FF on the routed block of rel-1 before its ECO).
The early model has the same cell, pins and input checks, and output arcs
lowered by each arc's spread from the latest to the earliest arrival. Read
with ``-min`` beside the late model read with ``-max``, the pair gives every
port's setup and hold slack within 1 ps of the flat netlist with its SPEF at
both corners, which the read-back check of ``make handoff`` holds it to. The
views were built and read back on the routed block of rel-1 before its ECO,
which is not signed off.

.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of the IVE
.. ===========================================================================

=====================================
IVE interface specification
=====================================

1. Overview
===========

The IVE (integrity verification engine) sits on the read path of one DDR5
channel. Every decrypted 64-byte line that arrives on ``line_in_`` leaves on
``line_out_`` two cycles later when the fabric is ready, stamped with a 6-bit
poison ID. The engine then checks the line's MAC and its counter chain in the
background and reports the outcome of each ID on ``poison_`` and through the
``commit_`` query lanes. A consumer may use a line at once, but must not commit
a load until the ID of the line has been resolved as clear.

This document states everything that is visible at the ports and registers.
A testbench and a reference model are written from it. Times are given in
cycles of ``clk`` unless another clock is named. Cycle *t* is the cycle that
ends with rising edge *t* of the clock, and a transfer happens in cycle *t*
when its valid and ready are both high before that edge.

2. Ports
========

2.1 Clocks and resets
---------------------

The block has three clocks, asynchronous to each other, each with its own
active-low reset.

============  =====  ======================================================
Port          Dir    Description
============  =====  ======================================================
clk           in     core clock, 1.25 ns
rst_n         in     core reset, asserted asynchronously
reg_clk       in     register port clock, 10 ns
reg_rst_n     in     register port reset, asserted asynchronously
tck           in     test clock, 40 ns
trst_n        in     TAP reset, asynchronous
============  =====  ======================================================

2.2 Line input (west, ``clk``)
------------------------------

The decryption engine delivers one line per transfer.

==================  =====  =====  =============================================
Port                Dir    Width  Description
==================  =====  =====  =============================================
line_in_valid       in     1      line offered
line_in_ready       out    1      line accepted in a cycle where both are high
line_in_data        in     512    decrypted line
line_in_mac         in     64     MAC computed by the decryption engine
line_in_tag         in     10     request tag, returned on ``line_out_tag``
line_in_addr        in     38     physical line address (64-byte lines)
==================  =====  =====  =============================================

2.3 Metadata request and response (west, ``clk``)
-------------------------------------------------

The engine fetches counter and MAC lines from the DRAM scheduler over a credit
link. The request ID names a fetch slot (0 to 15), and the response carries the
same ID.

==================  =====  =====  =============================================
Port                Dir    Width  Description
==================  =====  =====  =============================================
md_req_valid        out    1      request issued in this cycle (no ready)
md_req_id           out    4      fetch slot
md_req_addr         out    38     metadata line address
md_req_credit       in     1      one credit returned in this cycle
md_rsp_valid        in     1      response in this cycle (never refused)
md_rsp_id           in     4      fetch slot of the request
md_rsp_data         in     512    metadata line
md_rsp_mac          in     64     MAC computed over the line by the decryption
                                  engine (ignored for MAC lines)
==================  =====  =====  =============================================

2.4 Line output, poison broadcast, commit and release (east, ``clk``)
---------------------------------------------------------------------

========================  =====  =====  =======================================
Port                      Dir    Width  Description
========================  =====  =====  =======================================
line_out_valid            out    1      line offered to the fabric
line_out_ready            in     1      fabric accepts in a cycle where both
                                        are high
line_out_data             out    512    line, as received
line_out_tag              out    10     request tag, as received
line_out_pid              out    6      poison ID
poison_clear              out    64     bit *i* pulses when ID *i* resolves
                                        clear
poison_fault              out    64     bit *i* pulses when ID *i* resolves
                                        faulted
commit_query_valid        in     4      one query lane per bit
commit_query_pid          in     24     lane *k* in bits [6k+5:6k]
commit_resp_valid         out    4      answer, one cycle after the query
commit_resp_done          out    4      ID resolved
commit_resp_fault         out    4      ID resolved faulted
commit_release_valid      in     1      consumer releases an ID
commit_release_pid        in     6      ID released
========================  =====  =====  =======================================

2.5 Invalidate (north, ``clk``)
-------------------------------

==================  =====  =====  =============================================
Port                Dir    Width  Description
==================  =====  =====  =============================================
inv_valid           in     1      invalidate offered
inv_ready           out    1      invalidate accepted in a cycle where both
                                  are high
inv_addr            in     38     metadata line address
==================  =====  =====  =============================================

2.6 Register port (north, ``reg_clk``)
--------------------------------------

==================  =====  =====  =============================================
Port                Dir    Width  Description
==================  =====  =====  =============================================
reg_req             in     1      request, four-phase
reg_we              in     1      write when high, read when low
reg_addr            in     12     word address
reg_wdata           in     32     write data
reg_ack             out    1      acknowledge, four-phase
reg_rdata           out    32     read data, valid while ``reg_ack`` is high
==================  =====  =====  =============================================

2.7 Test (north)
----------------

==================  =====  =====  =============================================
Port                Dir    Width  Description
==================  =====  =====  =============================================
test_mode           in     1      scan test mode, low in functional operation
scan_en             in     1      scan shift enable
scan_in             in     16     chain inputs
scan_out            out    16     chain outputs (driven low until stitched)
tck                 in     1      TAP clock
tms                 in     1      TAP mode select
tdi                 in     1      TAP data in
tdo                 out    1      TAP data out, changes on the falling edge
trst_n              in     1      TAP reset
==================  =====  =====  =============================================

3. Forward path
===============

3.1 Acceptance and latency
--------------------------

A line accepted in cycle *t* is offered on ``line_out_`` from cycle *t* + 2,
or from the cycle after the line before it leaves if that is later, and lines leave in the order in which they were
accepted. With ``line_out_ready`` held high the engine forwards one line every
cycle (51.2 GB/s at 800 MHz), and every line leaves within four cycles of its
acceptance. ``line_out_data`` and ``line_out_tag`` equal the accepted values.
There is no combinational path from ``line_out_ready`` to ``line_in_ready``.

``line_in_ready`` is low in any cycle where one of the following holds, and may
otherwise be high:

* ``rst_n`` is asserted, or its reset has not yet been released inside the
  engine;
* the forward buffers are full (``line_out_ready`` has been low);
* no verification queue entry or no poison ID is free;
* the lookup queue is full;
* an invalidate has been waiting since an earlier cycle (section 6);
* MBIST owns the macros (section 8).

3.2 Poison IDs
--------------

The engine has 64 poison IDs, separate from its ``QUEUE_DEPTH`` queue entries.
An ID is allocated when its line is accepted and stays allocated until the
consumer releases it. The life of an ID is as follows.

#. Allocation: the line is accepted, and the ID is stamped on
   ``line_out_pid``. The order in which free IDs are taken is free.
#. Resolution: exactly one of ``poison_clear[i]`` and ``poison_fault[i]``
   pulses for one cycle. The pulse is never in or before the cycle in which the
   line leaves on ``line_out_``. Several IDs can resolve in one cycle.
#. Outcome held: from its resolution until its release, the ID's outcome is
   held and every commit query on it answers done, with its fault bit.
#. Release: ``commit_release_valid`` with ``commit_release_pid`` = *i* frees
   the ID at the end of that cycle. The ID can be allocated again from the next
   cycle.

A release of an ID that has not yet resolved is a consumer error. The engine
sets the sticky bit ``EARLY_RELEASE`` in ``STATUS`` and frees the ID at the end
of the cycle after its resolution. An ID counts as resolved for a release from
the cycle of its pulse on ``poison_clear`` or ``poison_fault``. A release of a
free ID, or a second release of an ID whose early release is pending, is
ignored and sets the sticky bit ``STRAY_RELEASE``. A release in the cycle in
which its ID is allocated to a new line applies to the ID as it was before that
allocation, so a release of a free ID is stray and the new line keeps its ID.
With 64 IDs the engine sustains full rate as long as each ID is released on
average no later than 63 cycles after the cycle of its allocation.

3.3 Commit queries
------------------

Each of the four lanes takes one query a cycle. A query in cycle *t* on lane
*k* is answered in cycle *t* + 1 with ``commit_resp_valid[k]`` high and the
state of the ID as seen in cycle *t*:

==========================================  ========  =========
ID state in cycle *t*                       ``done``  ``fault``
==========================================  ========  =========
allocated, not resolved                     0         0
resolved clear in cycle *t* or earlier      1         0
resolved faulted in cycle *t* or earlier    1         1
free (never allocated, or released)         1         1
==========================================  ========  =========

A query in the cycle of the ID's release sees it allocated. A query in the
cycle of a new allocation sees the new line. Queries on several lanes may name
the same ID, and each gets its own answer. A free ID answers as a fault. A
consumer must query only IDs that it holds, because a released ID can be
allocated to another line from the next cycle and then answers for that line.

3.4 Verification rule
---------------------

The tree has ``LEVELS`` counter levels (register ``CONFIG``, 1 to 12). For a
data line at address *a*:

* its MAC line is at ``MAC_BASE + (a >> 3)``, and its MAC is the 64-bit field
  ``a[2:0]`` of that line (field *j* is bits [64j+63:64j]);
* its level-*k* counter line is at ``LEVEL_BASE[k] + (a >> 3(k+1))``;
* the stored MAC of a level-*k* line is field ``(a >> 3(k+1))[2:0]`` of its
  level-(*k*+1) line, and for the top level *k* = ``LEVELS`` - 1 it is
  ``ROOT[(a >> 3·LEVELS)[2:0]]``.

Bases hold address bits [37:8], so their low eight bits are zero. A line
*passes* when all of the following hold, and otherwise faults:

#. ``a >> (3·LEVELS + 3)`` is zero (the line lies in the protected region;
   a line outside it is not looked up, issues no request and is not counted
   in ``HITS``);
#. ``line_in_mac`` equals its stored MAC in its MAC line;
#. for every level *k* from 0 up to, but not including, the lowest level that
   is found in the metadata cache, the ``md_rsp_mac`` returned with the
   level-*k* line equals that line's stored MAC in its parent (the cached copy,
   the fetched line, or the root).

Cached counter lines have been verified, so the chain stops at the first cached
level. The engine does not see the counter under which the decryption engine
decrypted the line and computed ``line_in_mac``, and section 3.6 states what
the system must guarantee about it. A MAC line is taken as fetched and is
written into the cache after it arrives, because a tampered MAC line makes
every line that uses it fail rule 2. A counter line is written into the cache
only when its own chain has passed. A line whose check used a failed fetch
faults, whenever it joined that fetch.

3.5 Resolution order
--------------------

A line resolves once its MAC compare is done and every fetch that it waits for
has resolved. A fetch resolves once its own compare is done and its parent
fetch, if any, has resolved, and it fails when either fails. Lines resolve in
any order. The engine never resolves a line clear before every fetch of its
chain has resolved clear.

3.6 Counter binding
-------------------

The decryption engine decrypts a data line, and computes its ``line_in_mac``,
under the line's counter, which is field ``a[2:0]`` of its level-0 line. The
counter does not reach this engine. The engine instead verifies the level-0
line itself by rule 3 of section 3.4, and that check protects the data line
only if the decryption engine used the same value. The system must therefore
meet the following requirement.

    For a data line at address *a*, the counter under which the decryption
    engine decrypts the line and computes ``line_in_mac`` must be field
    ``a[2:0]`` of the level-0 line at ``LEVEL_BASE[0] + (a >> 3)``, with the
    value that this line holds in memory when the data line is read. The
    decryption engine must take that value from storage on the chip that
    holds only counters written by the write path or verified against the
    root, or from a read of the level-0 line that it has verified against the
    root itself. A counter from a read of DRAM that it has not verified does
    not meet the requirement.

Under the write rules of section 6 no batch falls between the read of a line
and its lookup, so the value in memory at the read is also the value that this
engine verifies for the line, whether from its cache or from a fetch.

Without the requirement, a data line can be replayed. An attacker on the DRAM
interface returns an old data line with its old MAC line, and answers the
decryption engine's read of the level-0 line with the old line but this
engine's fetch with the current one, or this engine finds the current line in
its cache. ``line_in_mac`` is then computed under the old counter and matches
the old MAC line, the current level-0 line passes its chain, and the replayed
line resolves clear (design review, finding S-1).

The engine cannot detect such a mismatch. The counter is on none of its ports,
and ``line_in_mac`` is computed with the decryption engine's key, which this
engine does not hold. MAC lines are taken as fetched, so a matching
``line_in_mac`` shows only that the data, the MAC line and the counter that the
decryption engine used agree with each other, and an old line, its old MAC line
and its old counter agree as well as the current ones. A check in this engine
would need the counter on a further input beside ``line_in_mac`` and a compare
of it with field ``a[2:0]`` of the verified level-0 line for every line. That
changes the interface with the decryption engine and the RTL frozen with it,
so the ports stay as section 2 gives them and the binding is a requirement on
the system.

4. Metadata fetch
=================

4.1 Credits
-----------

The engine holds no credit after ``rst_n``. Each cycle with ``md_req_credit``
high adds one credit, up to 16, and each request spends one. The scheduler must
return at most 16 credits in total beyond the requests that it has seen. The
credit link and the response port reset with ``rst_n`` on both sides: after
``rst_n`` the scheduler must drop every outstanding request and response, and
then return its credits afresh, the first no earlier than the fourth ``clk``
cycle after the cycle in which ``rst_n`` rises. A credit returned in cycle *t*
can be spent from cycle *t* + 1.

4.2 Requests and responses
--------------------------

A request names a free-to-issue fetch slot in ``md_req_id``. At most one
request is outstanding on each slot. The response for a slot arrives exactly
once, no earlier than the cycle after its request, in any order relative to
other slots, and is never refused. A response on a slot in or before the cycle
of its request is a scheduler error whose effect is free. A response whose ID
has no outstanding request is a scheduler error, and the engine ignores it and
sets the sticky bit ``STRAY_RESPONSE``.

4.3 Walks and joins
-------------------

A lookup that misses a metadata line first searches the fetch table. A match
joins that fetch and issues no request. A fetch that has already resolved, or
resolves in the cycle of the join, passes its outcome straight to a line that
joins it (and, if it passed, its held line
supplies the MAC field). Only one walk allocates fetch slots at a time: a miss
that needs a new slot waits in the lookup queue while another walk is still
allocating, so two walks can never hold all the slots between them. A slot is
reused only once no line or fetch still refers to it. How many of the 16 slots
are in use at once is free, up to 16.

4.4 Latency that sustains full rate
-----------------------------------

An entry holds its queue slot from its line's acceptance to its resolution.
Full rate on a sequential stream that misses its MAC and level-0 lines holds
while that residence is at most ``QUEUE_DEPTH`` cycles. The residence is the
scheduler's latency from ``md_req_valid`` to ``md_rsp_valid`` plus the engine's
own stages, which the integration notes give for the chosen depth.

5. Metadata cache
=================

The cache holds 512 lines of 64 bytes in two ways of 256 sets. The set is
address bits [7:0] of the metadata line, and the tag bits [37:8]. A data line's
MAC line and level-0 line share a set. A fill takes an invalid way if there is
one (way 0 first), else the least recently used way. A hit or a fill makes its
way the most recent. A lookup that hits both ways, and a line served by the
registered MAC line, leave the LRU bit unchanged. After ``rst_n`` the cache is
empty. A fill of a line that is already present writes no second copy.

6. Invalidation and write ordering
==================================

An invalidate names a metadata line address. It is accepted only when every
line accepted earlier has resolved and left on ``line_out_``. From the cycle
after ``inv_valid`` rises until the invalidate is accepted, ``line_in_ready``
is low, so the queue drains and the invalidate cannot be starved. Once it is
accepted, the invalidate no longer holds ``line_in_ready`` low, so the input
opens again in the next cycle unless another condition of section 3.1 holds.
``inv_ready`` may also be low for a few cycles after an accepted invalidate and while MBIST
owns the macros. When it is accepted in cycle *t*, every cached copy of that
address is dropped, a fetch of that address leaves the fetch table and is not
written into the cache, and a lookup made after cycle *t* fetches the line
afresh.

The engine checks a line against the metadata in memory at the time of its
lookup, so the write path must keep to these rules:

#. Writes that change metadata are made in batches. Before the first
   invalidate of a batch is sent, every read that the memory controller has
   issued to DRAM has arrived on ``line_in_``.
#. The invalidates of every metadata line that the batch changes are sent
   before the batch is handed to the DRAM scheduler, and no new read is issued
   until the batch has been handed over.
#. From then on the DRAM scheduler returns the new data for any read of those
   addresses.
#. A root that the batch changes is written, low word first, after the batch's
   invalidates have been accepted and before the first read after the batch.
   It has taken effect when ``reg_ack`` rises for the high word.

Rule 1 with the drain above means that no unresolved line depends on metadata
that the batch changes. A line read after the batch sees new data and new
metadata.

7. Register port and registers
==============================

7.1 Handshake
-------------

A transfer is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the engine
raises ``reg_ack`` when the access has been made in the ``clk`` domain (with
``reg_rdata`` valid for a read), the host drops ``reg_req``, and the engine
drops ``reg_ack``. The fields must stay stable while ``reg_req`` is high. A
write or read of an address that is not in the map completes and reads zero.

7.2 Register map
----------------

Word addresses are given in hexadecimal. Reset values apply after ``rst_n``.
Bits outside a register's fields read as zero, and writes to RO and RC
registers are ignored.

=========  ==============  ====  ========  ====================================
Address    Name            Type  Reset     Description
=========  ==============  ====  ========  ====================================
000        VERSION         RO    00010000  design version
001        CONFIG          RW    00000001  [3:0] LEVELS (1 to 12; other values
                                           read back as written and act as 12)
002        STATUS          RW1C  00000000  sticky errors: [0] EARLY_RELEASE,
                                           [1] STRAY_RELEASE, [2] STRAY_RESPONSE
003        MAC_BASE        RW    00000000  [29:0] MAC line base, address bits
                                           [37:8]
010-01B    LEVEL_BASE0-11  RW    00000000  [29:0] level-k base, bits [37:8]
020-02F    ROOT0-7         RW    00000000  ROOT r low word at 020 + 2r, high
                                           word at 021 + 2r
030        LINES           RO    00000000  lines accepted, wraps
031        FAULTS          RO    00000000  lines resolved faulted, wraps
032        HITS            RO    00000000  lookups that hit both lines, wraps
033        MISSES          RO    00000000  metadata requests issued, wraps
040        FAULT_ADDR_LO   RO    00000000  first fault: address bits [31:0]
041        FAULT_ADDR_HI   RC    00000000  [5:0] address bits [37:32],
                                           [25:16] tag, [31] valid; a read
                                           clears both words to zero
=========  ==============  ====  ========  ====================================

``CONFIG``, ``MAC_BASE`` and ``LEVEL_BASE0`` to ``LEVEL_BASE11`` are written
after ``rst_n`` and before the first line is offered. The engine does not
flush its cache or fetch table when they change, so to change them later
``rst_n`` is asserted and they are written again after its release.

A root is written low word first. The low word goes to a holding register,
which one serves every root, and the write of the high word of ROOT *r* takes
the low word last written to any root and updates all 64 bits of the root in
one ``clk`` cycle, so a walk sees either the whole old root or the whole new
one. A read returns the root in use, not the holding register. Counters and the
fault log count and record from the cycle after ``rst_n`` is released. ``HITS``
counts lines whose MAC line and level-0 line were both found in the cache or in
the registered MAC line. The all-ones ``poison_fault`` pulse after ``rst_n`` is
neither counted in ``FAULTS`` nor logged. When several lines fault in one cycle,
which of them is logged is free.

8. Memory BIST and TAP
======================

8.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. ``trst_n`` and the Test-Logic-Reset state select IDCODE.

============  =====  ======  ==============================================
Instruction   Code   Length  Data register
============  =====  ======  ==============================================
IDCODE        0001   32      10201001 (version 1, part 0201, bit 0 set)
MBIST_CTRL    1000   3       [0] START, [2:1] GROUPS (01 data, 10 tag,
                             11 both; 00 acts as 11)
MBIST_STATUS  1001   92      [0] DONE, [1] PASS, [11:2] FAIL per macro,
                             [91:12] first failing address per macro
BYPASS        1111   1       bypass, also for every other code
============  =====  ======  ==============================================

Macro index *m* in FAIL and the address fields: 0 to 3 are way 0 data macros
(bytes 16m to 16m + 15 of the line), 4 to 7 way 1 data macros, 8 the way 0 tag
macro and 9 the way 1 tag macro. The address of macro *m* is bits
[8m+19:8m+12]. MBIST_CTRL captures its current value in Capture-DR, and
``trst_n`` sets it to 110 (START 0, GROUPS 11). The status fields of macros
that were not selected read zero. MBIST_STATUS is captured in Capture-DR and is
only meaningful with DONE set.

8.2 Test sequence
-----------------

The instruction register and MBIST_CTRL take their new value on the falling
edge of ``tck`` in Update-IR and Update-DR, and the engine sees START two or
three ``clk`` cycles later, whether or not ``tck`` runs on. Writing START = 1
(Update-DR) starts a March C- test on the selected groups,
both at once by default. The test writes and reads every word of each macro
with the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
down(r0) and compares all bits. DONE rises when every selected macro has
finished. PASS is high when no selected macro failed, and a macro's address
field holds the first address at which it read a wrong value (zero when it did
not fail). Writing START = 0 returns the macros to the engine and clears DONE.
A new test needs START to go to 0 and back to 1. ``rst_n`` does not clear DONE.
While START stays 1, the test runs again after the release of ``rst_n``, and
until it takes the macros MBIST_STATUS reads the finished result with DONE 1,
then DONE 0 until the rerun ends.
The IVE integration notes, section 10, give the register map bit by bit, the
reset value of each register and the TAP sequence of a test.

8.3 MBIST and functional traffic
--------------------------------

From the cycle in which the engine sees START until MBIST returns the macros,
``line_in_ready`` is low, no lookup starts, and fills wait. Responses are still
checked. When MBIST returns the macros, either at START = 0 or because
``trst_n`` aborts the test, every valid bit and the registered MAC line are
cleared first. At most two lines answered before the macros return may still
be written into the cache after it, under the rules of section 3.4. Lines
accepted before the start still resolve correctly. If START returns to 0
before the engine has granted the macros, whether the cache is cleared is
free.

9. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. A reset must be held for at least the minimum length below
with its clock running, so that every synchronous register of its domain is
cleared.

============  ===================  ===========================================
Reset         Minimum length       Effect of this reset alone
============  ===================  ===========================================
rst_n         8 ``clk`` cycles     clears the queue, fetch table, cache valid
                                   bits, poison IDs, credits and registers.
                                   ``line_in_ready`` and ``inv_ready`` fall at
                                   once. From the first ``clk`` edge after
                                   ``rst_n`` falls until the all-ones pulse,
                                   ``line_out_valid``, ``md_req_valid``,
                                   ``commit_resp_valid``, ``poison_clear``
                                   and ``poison_fault`` are low.
                                   ``poison_fault`` is high on all 64 bits
                                   for one cycle, three or four cycles after
                                   ``rst_n`` rises, and ``line_in_ready`` is
                                   high in that cycle unless a condition of
                                   section 3.1 holds. A register access in
                                   flight when ``rst_n`` asserts completes
                                   and acts either before the reset or after
                                   the release, on the reset register file,
                                   so a write may be lost and a read may
                                   return the value from before the reset.
reg_rst_n     4 ``reg_clk``        ``reg_ack`` falls at once. An access in
              cycles               flight in the ``clk`` domain completes
                                   there, and its acknowledge is dropped.
                                   A write cut by ``reg_rst_n`` may or may
                                   not be made. The register file keeps its
                                   contents.
trst_n        20 ns (no clock      TAP to Test-Logic-Reset, IDCODE selected,
              needed)              START cleared, so MBIST returns the macros
                                   (section 8.3).
============  ===================  ===========================================

A consumer that holds IDs when ``rst_n`` is asserted takes each of them as
faulted at the all-ones ``poison_fault`` pulse and releases none of them,
because every ID is free after the reset and may already belong to a new line.

No port accepts a transfer while the logic behind it is in reset: ready and
acknowledge outputs are forced low as soon as their reset asserts. A transfer
offered in the first cycle after a reset ends is accepted normally, subject to
the rules above.

.. ===========================================================================
.. cts-2.rst : clock tree tuning on the placement of flow-6d
.. ===========================================================================

===========================================
Run cts-2: compare flops and port registers
===========================================

1. Run
======

The clock tree stage ran alone on a copy of the placed database of flow-6d
(3_place.odb and 3_place.sdc, commit 07627a5), in build/flow-t on 4
threads, with the tree hook of commit ce8912c. It took 17 minutes 36
seconds and peaked at 3.1 GB. The tree builder ran with the settings of
flow-6d, and only the hook's work after it differs. The stage was run again
with the same hook after the variant of section 3 and wrote the same
database (the same checksum).

The figures below were taken in one OpenROAD session for each corner, with
that corner's Liberty only, the functional constraints (constraints/func.sdc)
and placement parasitics with the clock wires on M5. The same sessions were
run on the tree database of flow-6d for the figures before.

2. Fetch table compare flops
============================

Each slot's value entries sit behind the slot's clock gate, and in flow-6d
their clock led the slot's compare flop by 109 ps in the hold check at FF.
The compare logic takes 85 ps, and hold repair stopped at -30.5 ps
(RSZ-0064) after it had put delay cells into the compare logic, where
setup from the walk's paths held it.

The compare flop loads in the cycles where the entries hold, so it cannot
take their gated clock, and an earlier compare flop would cost setup on the
walk's paths (+28.4 ps at SS in flow-6d). The hook delays each slot's
gated branch at the gate output instead, with tree buffers, until the
earliest entry lies within 20 ps of the compare flop at FF, counted midway
between early and late arrival. The stage reported:

.. code-block:: text

   Fetch compare, pass 1: worst skew 72.1 ps at fast, 28 buffers added
   Fetch compare, pass 2: worst skew 27.7 ps at fast, 4 buffers added
   Fetch compare, pass 3: worst skew 24.5 ps at fast, 0 buffers added

The worst compare flop now meets hold with 6.8 ps. The derates widen the
skew in the hold check to 61.7 ps there:

.. code-block:: text

   Startpoint: u_fetch.g_value[12].value_q[5]$_DFF_P_
   Endpoint: u_fetch.compare_ok[12]$_DFFE_PP_
     200.5 ^ u_fetch.g_value[12].u_cg_value.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     211.3 ^ clktune_22/Y (BUFx12f_ASAP7_75t_L)
     220.5 ^ clktune_23/Y (BUFx12f_ASAP7_75t_L)
     248.8 ^ u_fetch.g_value[12].value_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     323.3   data arrival time
     310.5 ^ u_fetch.compare_ok[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       6.8   slack (MET)

The setup path into the compare flops carries no delay cell any more and
ends at the repair's margin (+30.7 ps at SS, from
``u_mdc.walk_join_index[0]``).

3. Port registers
=================

In flow-6d the registers of the west skid buffer (``u_fwd.west_data``,
behind ``u_fwd.u_cg_west``) were clocked up to 69 ps before the mean at SS,
and the invalidate address registers (``u_mdc.inv_addr_q``, behind
``u_mdc.u_cg_inv``) up to 70 ps after it. The hook now moves every port
register that lies more than 35 ps from the mean at SS, in groups by clock
net, before the constraints are read again. An early group gets a chain of
buffers of its own below its net, one for each 16 ps. A late group is fed
by a new buffer from the net above its driver's input, once only. The stage
reported:

.. code-block:: text

   Port registers, pass 1: -71.5 to +67.8 ps at slow, 37 early nets, 6 late nets
   Port registers, pass 2: -36.2 to +57.2 ps at slow, 3 early nets, 5 late nets
   Port registers, pass 3: -34.8 to +57.2 ps at slow, 0 early nets, 5 late nets
   Clock tuning buffers: 162 added, 4 leaf buffers removed
   Clock clk      slow  mean  414.7 ps, 13352 registers, 3306 at ports from  -35.0 to  +57.1 ps
   Clock clk      fast  mean  253.0 ps, 13352 registers, 3306 at ports from  -23.0 to  +26.9 ps

A first version of the hook fed late groups from the clock gate's output
where no buffer lay above. In a session of its own on the tree database of
flow-6d, each pass then made the whole gated branch later (the late edge
went from +69.7 to +97.7, +175.9 and +235.4 ps at SS over four passes),
because the gate's ICGx1 output took another load and wire each time. The
hook now feeds a late group only from a net that a buffer drives.

A later variant also fed the clock pin of ``u_mdc.u_cg_inv`` from one level
higher once its registers were still late after their own move. It ran on
the same placement up to the end of the port passes, left the late edge at
+57.9 ps at SS, and was stopped and not kept.

4. Results
==========

The following table compares the tree database of flow-6d with that of this
run. Port register figures are the offsets from the mean arrival of all
3,306 port registers of clk, against the specification's limit of 62.5 ps.

=======================================  ===================  ===================
Figure                                   flow-6d              cts-2
=======================================  ===================  ===================
Hold WNS at FF                           -30.5 ps             +0.9 ps
Hold at the compare flops, FF            -30.5 ps             +6.8 ps
Setup WNS at SS                          +12.2 ps             +28.1 ps
Setup at the compare flops, SS           +28.4 ps             +30.7 ps
Port registers at SS                     -69.2 to +70.1 ps    -35.0 to +57.1 ps
Port registers over the limit at SS      168                  0
Port registers at FF                     -41.3 to +35.5 ps    -23.0 to +26.9 ps
Mean arrival at SS and FF                410.2 and 250.3 ps   414.7 and 253.0 ps
Register clock pins over 60 ps at TT     0                    0
Worst register clock pin slew at TT      21.0 ps              21.0 ps
Hold buffers                             3,669                3,478
Instances                                117,019              116,989
=======================================  ===================  ===================

The stage's own report uses the flow's constraints with both corners loaded,
and the following table gives its figures.

=======================================  ===================  ===================
Figure                                   flow-6d              cts-2
=======================================  ===================  ===================
Setup WNS before repair                  -143.1 ps            -152.8 ps
Setup TNS before repair                  -15.5 ns             -24.1 ns
Hold WNS before repair                   -129.7 ps            -114.8 ps
Setup WNS after repair                   +26.6 ps             +25.2 ps
Hold WNS after repair                    -30.5 ps             +2.4 ps
=======================================  ===================  ===================

5. Open items
=============

The following were not met or not checked.

* Setup after repair in the stage's own report is 1.3 ps below that of
  flow-6d, while the functional constraints at SS alone read 15.9 ps better.
  The cause of the lower figure was not traced.
* The invalidate address registers end 51 to 57 ps after the mean at SS,
  inside the limit by 5.5 ps only. Moving their gate's clock pin one level
  up gained nothing (section 3), and no other fix was tried.
* Routing will change every arrival. No global route, routed extraction or
  sign-off run was made on this tree.
* Only the functional constraints were timed in the sessions of their own.
  Capture, shift and MBIST modes were not timed.
* Hold into the delayed value entries was left to the stage's repair and
  was not examined apart from the worst slack.
* The stop that the hook makes when it finds no fetch slots (FLW 932) was
  not exercised.

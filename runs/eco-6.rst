.. ===========================================================================
.. eco-6.rst : ECO scope and decision, tried on the platform's gcd
.. ===========================================================================

=====================================
Run eco-6: ECO scope and decision
=====================================

1. Cause
========

With the scope "all" of run eco-5b, `make signoff` routed the block twice.
The ECO's router took the wires off all 110,374 signal nets and redid the
whole detailed route (3 hours 21 minutes at 45.2 GB in trial 11), and the
ECO ran whether or not the routed block left anything to repair.

2. Change
=========

The ECO's router now takes the wires off only the nets that the ECO
changed (ECO_ROUTE_SCOPE changed, the default). A net is changed where one
of its cells is new, resized, moved or turned, or where its pins differ from
those recorded by flow/eco.tcl before its edits (6_eco_before_nets.tsv).
The global router routes only the nets without wires, and every other net
keeps its wires and the route stage's guides. After a stop on DRT-1231 or
DRT-0206, the next attempt also takes the wires off the nets named in the
stop, read from the attempt's log into 6_eco_route_stops.txt.

The first ECO stage now starts with flow/eco_check.tcl, which reads the
routed block with its parasitics at SS and FF, one session a mode, and
writes 6_eco_check.txt. The block is repaired when any mode has negative
setup or hold slack, a slew, capacitance or fanout violation, a register
clock pin slower than 60 ps, or a port register clocked further from its
clock's mean arrival than 5% of the period (at least 30 ps). Otherwise the
three ECO stages copy the routed block's 6_final.odb, .gds, .sdc and .spef
as variant eco and note it in stage_times.tsv.

3. Trials
=========

The change was tried on the gcd design of the platform, routed in
build/eco_selftest on two threads, by `scripts/eco_selftest`. Its ECO
(tests/eco_small.tcl) resizes four inverters and buffers one net. The
following table gives the figures of the changed scope on that design.

==============================  =====
Figure                          gcd
==============================  =====
signal nets                     469
nets changed by the ECO         9
wires taken off                 8
nets routed globally            9
nets rewired by the router      12
nets left as routed             457
router violations at the end    0
==============================  =====

The router rewired the 9 changed nets (8 with wires and the buffer's new
net) and 3 neighbours (clk, clknet_0_clk and net126). The wires were
compared net by net with tests/eco_compare.tcl.

.. code-block:: text

   ECO test: 4 cells resized, 1 buffer, 9 nets touched
   ECO: 5 cells new, resized or moved, 9 nets changed
   ECO: wires of 8 of 469 signal nets taken off (scope changed), listed in 6_eco_route_nets.txt
   [INFO GRT-0014] Routed nets: 9
   [INFO DRT-0199]   Number of violations = 0.

The decision was seen to ask for repair on five constraint sets, each
derived from the design's own with one fault (a 100 ps clock, a hold miss
at the inputs, a 10 ps slew limit, a fanout limit of 2 and 30 fF on the
register clock nets), to find nothing on a 1,000 ps clock, and to fail,
leaving no decision, on a mode without constraints. With nothing to repair,
the three stamped stages copied the four files unchanged (compared byte by
byte). A second attempt with a stop file naming one net and one register
took the wires off 11 nets, and a stop whose log lines named nothing ended
the attempts. The patterns that read the stop's names were tried on the
router logs of run eco-5b: they found both DRT-1231 registers and the 16
nets that the DRT-0206 stop names.

4. Not checked
==============

* The changed scope has not run on the IVE block, so its route time and
  memory there are not known. The router still reads the whole block and
  passes over all of it once, so its memory may stay near that of the
  route stage.
* The global router counts no usage for the nets whose wires stay, so the
  guides of the changed nets are those of an empty block. Its incremental
  mode routed no net in a fresh session, with or without the stored guides
  read back.
* The port register item of the decision was not seen to fail: the timer
  ignores set_clock_latency on pins under a propagated clock, and the
  constraints reader refuses set_annotated_delay.
* Clock pin slew is judged at the slowest corner against the limit for
  typical, which errs towards repair. Port register arrivals are the late
  ones of both corners, and the registers on output paths are the starts of
  up to 50 paths to each output.
* The decision sessions have not run on the IVE block. Each reads the
  routed block and its parasitics at both corners (5.6 GB in the final
  report of flow-5b).

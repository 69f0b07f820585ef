.. ===========================================================================
.. place-3.rst : scan_en and reset pin timing on a placement
.. ===========================================================================

==================================================
Run place-3: scan_en and reset pins on a placement
==================================================

1. Cause and fix
================

No sign-off mode timed ``scan_en``. The shift mode held it at 1 and the
func, capture and mbist modes at 0, so its paths to the SE pins of the scan
flops and clock gates were timed only in the flow's constraints, against a
bound of 4,000 ps that no document gave. The comment in constraints/flow.sdc
credited the shift mode with 40% of 10 ns, and the integration notes gave
the chip 500 ps (40% of ``clk``). The new ``scan_enable`` mode leaves
``scan_en`` free, with every clock at the tester's 10 ns as in shift, and
times it against the chip's 4 ns (40% of that cycle). Sign-off, the ECO
check and the hand-off SDCs take it, and the flow bounds ``scan_en`` to the
same budget.

The hold of ``rst_n``, ``reg_rst_n`` and ``trst_n`` was cut in every mode,
because each is released through a synchronizer. In shift and capture
``test_mode`` bypasses the synchronizers, and the pins are pattern inputs.
The cut now applies in func and mbist only, and the flow keeps the hold
check so that its repair sees these paths.

``make check-constraints`` checks both. In a mode where ``test_mode`` is not
held at 0, every endpoint that a reset pin reaches at setup must also have
a hold or removal check from it, and some sign-off mode, which the ECO
check and the hand-off also take, must time ``scan_en`` at setup and hold
at every SE pin (scripts/check_scan_enable).

2. Placement and checks
=======================

The placement is ``make ci-flow NUM_CORES=6`` in an export of commit
5947060, whose constraints are those before the fix (the stages after Yosys
took 836 s). The checks ran on its 3_place.odb. In that export
``make check-constraints`` failed:

::

    FAIL shift rst_n: hold unchecked at 3 of 3 endpoints with test_mode at 1 (g_rst_stage[7]...
    FAIL shift reg_rst_n: hold unchecked at 8 of 8 endpoints with test_mode at 1 (reg_ack, ...
    FAIL shift trst_n: hold unchecked at 13 of 13 endpoints with test_mode at 1 (u_rst_sync_tap...
    FAIL flow scan_en: free, but untimed at setup or hold at 180 of 13631 SE pins (u_regs...
    FAIL scan_en: no sign-off mode times it (modes: func shift capture mbist)

The capture and flow modes failed alike on the three reset pins. Since
the mode checks failed, make did not start scripts/check_scan_enable, and
the last line is that script run by hand on their logs. The 180
SE pins of the flow's failure are those of ``reg_clk`` and ``tck``, whose
hold from ``scan_en`` the cuts between the asynchronous clocks removed. On
the fixed constraints every mode passes, with the last line:

::

    PASS scan_enable scan_en: free, timed at setup and hold at all 13631 SE pins (13526 scan flops, 105 clock gates)
    PASS scan_en: timed at every SE pin in sign-off mode scan_enable, in the ECO check and the hand-off SDCs

``scripts/check_faults`` catches all ten of its faults, among them the reset
hold cut put back in shift and a hold cut on ``scan_en`` in the
``scan_enable`` mode. The early sign-off (``signoff run --early`` on the
same placement) passes sdc, constrained and exceptions in all five modes.

3. Figures
==========

The figures below come from scripts/report_test_inputs.tcl at SS and FF on
the placement parasitics, with ideal clocks and before the hold repair of
the tree stage, so they are placement estimates. The first table gives
``scan_en`` in the ``scan_enable`` mode. The arrival includes the 4 ns
outside the block.

======  ============  ===========  ===================================  ==================
Corner  Setup (ps)    Hold (ps)    Latest SE arrival (ps)               Inside block (ps)
======  ============  ===========  ===================================  ==================
SS      +4,719.1      +39.6        5,185.2, u_fwd.east_data[712]        1,185.2
FF      +5,232.9      +15.3        4,693.6, u_fwd.east_data[712]        693.6
======  ============  ===========  ===================================  ==================

The worst setup is at the same SE pin as the latest arrival, and the worst
hold at ``u_mdc.valid_bits[298]``. The next table gives the worst hold from
each reset pin in shift and capture, whose figures agree, and the worst at
the endpoints other than the synchronizers.

=========  ===========  ===========  ====================================  ==================
Pin        SS (ps)      FF (ps)      Worst endpoint                        Others, SS / FF
=========  ===========  ===========  ====================================  ==================
rst_n      -6.4         -10.5        u_rst_sync_core.meta, RESETN          +37.3 / +14.7
reg_rst_n  -4.1         -9.4         u_rst_sync_reg.meta, RESETN           +75.3 / +34.1
trst_n     +9.8         -2.4         u_rst_sync_tap.meta, RESETN           +76.6 / +36.0
=========  ===========  ===========  ====================================  ==================

The misses are removal checks at the clears of the synchronizers' stages,
which the bypass leaves unused in test mode. They are listed as misses, and
the flow's hold repair now sees them. The ``scan_enable`` mode has no other
hold miss on this placement (worst setup of the mode +2,286.0 ps at SS).

4. Not run
==========

Nothing here was timed with a clock tree or extracted parasitics. The ECO
check and the hand-off SDC of the ``scan_enable`` mode need a routed block
and were not run. Synthesis merged the eight reset-stage flops into one
(``g_rst_stage[7]``), so ``rst_n`` reaches a single flop's D pin in this
netlist.

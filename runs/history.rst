.. ===========================================================================
.. history.rst : CI rehearsals and netlist results of flow-5b
.. ===========================================================================

============================================
CI rehearsals and netlist results of flow-5b
============================================

1. Continuous integration
=========================

The CI run on the submission before commit 34a629e failed after 701 s with
write errors, because the build disk was nearly full. Since 34a629e,
.ci/run prints the free space before and after its items and the size of
build/ at the end. A rehearsal of `bash .ci/run` with CI set and HOME
unset, in a fresh clone of 34a629e with an empty build folder, then passed
in 1,670 s beside the first stages of run rel-1, with 8.1 GB in build/ at
its end (rel-1.rst, section 7).

The scan check on the placement of that rehearsal gives the following
chains.

======================  ==============================
Item                    Result (CI rehearsal, 34a629e)
======================  ==============================
Chains                  16, of 845 and 846 flops
Scan flops              13,526
Lockup latches          7
Longest hop             19.17 um (limit 25.65 um)
======================  ==============================

The commits after 34a629e change the ECO stage, its self-test
(`scripts/eco_selftest`, whose cases all pass on e59c819), signoff/pending
and the documents. In a fresh clone of e59c819, `make function`, the early
sign-off on the placement of rel-1, the reset simulation and the listed
bench cases were run again with the new pending list. The synthesis,
placement and scan items of CI were not run again on that commit.

2. Netlist tests and hand-off views of flow-5b
==============================================

`make netlist-tests` of commit c2a707c ran on the final netlist of run
flow-5b. The TAP reset, IDCODE, BYPASS and MBIST of each group with its
failing address pass, and each of these checks was seen to fail on a bad
input. The TMS reset from an all-ones power-up fails, because synthesis
recoded the TAP state one-hot. Commit 8c5b469 keeps the state's 4-bit code
in synthesis, but the netlist tests have not run on a layout built with it,
so the row netlist_tap_power_up stays in signoff/pending.

`make handoff` of commit a623ba4 built the GDS, the LEF abstract, the
Liberty models at SS and FF, the netlist with its chain description, the
SPEF and the SDC of the four modes from the routed block of flow-5b, and
each view was read back by a tool that uses it (IVE integration notes,
section 11). Neither has a recorded result on a block of rel-1 yet.

A rehearsal of `bash .ci/run` with CI set and HOME unset, in a fresh clone
of 7f0b96b, passed in 2,475 s (exit 0, 8.1 GB in build/, 98 GB left on the
disk), beside the tree and global route stages of run rel-2. The commits
after it change run records, the design review, the README, the texts of
signoff/pending and scripts/trace_clock_path.tcl, which CI does not run.

CI passed on 5f0a273 in 1,961 s. A rehearsal of `bash .ci/run` in a fresh
clone of 93477d8, started beside the ECO route of rel-2, was stopped after
the kernel killed its bench and mutant compilers for memory (the router
held 38 to 45 GB); it does not count as a result. The commits after
5f0a273 change the ECO's route (flow/eco_route.tcl, flow/eco_nets.tcl, the
eco-route target and its stamp variables), scripts/eco_selftest,
tests/eco_drc_nets.tcl, scripts/stage_table, scripts/trace_clock_path.tcl
and documents; `make ci` runs none of them. `make -n ci` reads the changed
Makefile and lists the same items as before, and `signoff run --only lock`
passes on 93477d8.

scripts/eco_selftest on c89a736 (build/eco_selftest, gcd, two threads):
18 of 18 cases pass, among them the reading of eight router reports of
known content (three read, five refused) and an ECO route limited to one
pass (5 violations on 3 nets) followed by an attempt from that routed
block with the limit of 30 that rerouted those 3 nets and ended with no
violation. A first form of the case, with a limit of one pass in every
attempt, did not converge in four attempts (5, 15, 4 and 15 violations),
since a first pass routes only the nets taken off.

Rehearsals for the landing after 6edaff5, each `bash .ci/run` with CI set
and HOME unset in a fresh clone:

* 5333883: exit 2 in 1,521 s. The placement failed its detailed placer's
  check (DPL-0033): the 1 um placement blockage beside the keep-out of
  1b8f9e0 held the endcaps and taps of the split rows. Every other item
  passed (reset simulation, listed bench cases with ``fill_same_set`` a
  listed miss, the sign-off function items, 24 of 24 hand-chosen mutants).
  It ran beside sign-off's clocks check of rel-2's routed block.
* f06ffe9, with the margin as a row cut, and the same commit with the
  floorplan of 6edaff5, side by side: both passed the placement, its
  checks, the early sign-off and the scan shift simulation, and both lost
  a hand-chosen mutant's build to the kernel's memory killer (``c++:
  Killed signal``), so neither counts.
* 3d63817, alone beside the clocks check: exit 0 in 1,561 s, 8.1 GB in build/ and 94 GB left
  on the disk. The commits after it change only run records and the README.


CI passed on the landing of 18795c7 in 2,014 s. The commits after it, for
the next landing, change flow/eco.tcl, flow/eco_route.tcl,
scripts/eco_selftest and documents; `make ci` runs none of them, so no
rehearsal was run. scripts/eco_selftest (build/eco_selftest, gcd, two
threads) passed 19 of 19 cases on 4dc9dee, 21 of 21 on 4d11289 (with the
two refusals of a resumed attempt without its report, FLW-0997 and
FLW-0998, and the rerouting of the nets within 2 um of the violations:
215 of 469 nets around 5 violations, none left after attempt 2) and 22 of
22 on 6030047 (with the refusal of global route arguments without a pass
count, FLW-0999).

Run rel-2's ECO went on at the commits of its branch (runs/rel-2.rst,
section 11): at a6044ba the check and repair (1,653 s) and the route's
attempt 1 (17 violations left at the pass limit), at 01f8933 attempt 2
(29 left; attempt 3 stopped in its global route), and at 4a465de the
check and repair again, with only the cells that the ECO made or resized
moved out of the keep-out's margin.
Sign-off's clocks check of rel-2's routed block before the ECO (run
rel2-base-clocks, third run, alone beside global route probes) finished
in 5,450 s: OPEN, 35 of 44 items, port register skew of clk 123.4 ps at
SS at ``u_vq.g_fields[0].mac_q[24]`` (runs/rel-2.rst, section 7).

The mended RTL was rehearsed twice with `bash .ci/run`, CI set and HOME
unset, each in a fresh clone with an empty build folder: ci-r1 on 1196720
passed in 1,910 s beside rel-3's synthesis and placement (19 of 20 control
mutants caught, mutant 97 surviving), and ci-r2 on 87ab741, with the storm
run's full-set fill check, passed in 1,750 s beside rel-3's global route
(20 of 20 control mutants).

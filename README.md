# IVE: read-path integrity verification engine

The IVE sits on the read path of one DDR5-6400 channel of a secure server
processor. It forwards every decrypted 64-byte line to the fabric two cycles
after it arrives, stamped with a 6-bit poison ID, then checks the line's MAC
and its counter chain against a 32 KB metadata cache and DRAM, and reports the
outcome of each ID on a broadcast and four commit query lanes. The block is
built in ASAP7 at 800 MHz with OpenROAD-flow-scripts and the project's own Tcl
hooks, with ten SRAM macros, full scan, MBIST and an IEEE 1149.1 TAP.

![Placement of run rel-1 (make floorplan-image), registers by unit: fetch table green, queue yellow, tracker cyan, lookup slices magenta, lookup pipeline red, response stage dark green, forward path purple, register port, TAP and MBIST blue; data macro row on the north edge, the key-fuse keep-out the empty area on the south edge](runs/ive_floorplan.png)

**The block is not signed off.** The layout that sign-off last judged is that
of run flow-5b, built from the RTL frozen at eb614e6, which sign-off run ive-5c
found open on routing, timing, clocks, electrical, DRC, LVS and crossings,
each listed in signoff/pending (runs/status-5.rst). Release 1.0 is not made.

The release build, run rel-1, is `make signoff` in a clean checkout of
87dd044 (runs/rel-1.rst). It holds the current RTL, the floorplan re-derived
from the measured design (IVE design specification, section 7), the tree
hook of run cts-2, the north pins over the tag pair only (design review
F-2) and the shift bound on `scan_en` in the flow's constraints. Its stages
are stamped, so the same command goes on from the first stage not done.
The build went through synthesis, placement, the tree, the global route
(69 overflows after fifteen passes, against 934 for flow-7f), the detailed
route (no violation left after pass 27, 2 h 24 min on twelve threads) and
the final report. It was stopped in the ECO's check: the final netlist did
not read into Yosys, since the tree hook names each tuning buffer and its
output net alike, and the SPEF left those nets without parasitics. The ECO
now starts from a copy of the routed block with those 307 nets renamed and
the parasitics extracted again (`make eco-names`, 01021dc).

Sign-off judged the routed block before the ECO (runs rel1-base, and
rel1-named and rel1-named2 on the renamed copy, runs/rel-1.rst, section 6):

* pass: bench (17 of 17), coverage, mutants, design, size, placement, grid, macros and corners;
* pass on the renamed copy: rtl, structure, equiv, gatesim (24 of 24), parasitics, power (66.6 mW) and IR drop (1.35% against 2.4%);
* DRC: no marker in sign-off's check (100 windows of 500). LVS: no short in its trace. Crossings: no finding on the renamed copy. The pending rows of flow-5b for these three were removed;
* open, for the ECO to repair: slack (func setup -88.9 ps at SS; hold from the `line_in_` pins down to -124.6 ps at FF) and electrical (slew at 1,201 pins at SS);
* routing, exceptions, constrained, sdc and goals pass (the router's own count is 0, and the pending row of flow-5b was removed);
* open: clocks, because the routed clock reaches the forward path's west registers about 165 ps after the mean (port register skew 165.4 ps at SS against 62.5 ps); clock slew at TT passes.

The verdict of rel1-base was SIGNOFF FAIL (4,456 s). It failed on the checks that the names stopped, which pass on the renamed copy, and on four stale pending rows, which were then removed.

The ECO's repair, its route, the timing views and the sign-off run of the
final block are next; the same `make signoff` goes on from the ECO.

## Targets and results

Routed figures come from the routed block of the release build rel-1
(clean checkout of 87dd044, runs/rel-1.rst) before the ECO, judged by
sign-off runs rel1-base and, on its renamed copy, rel1-named and
rel1-named2; figures of its tree and routes come from its stage logs.
Rows that name flow-5b (frozen RTL eb614e6, sign-off run ive-5c,
runs/ive-5c.rst) have no figure of rel-1 yet: the netlist tests and the
hand-off views ran on flow-5b's final block. The clock slew after the tree
comes from run cts-2 (runs/cts-2.rst). The function figures come from `make function`
on the RTL and bench of 748dacf, and the netlist tests and hand-off views
from the final netlist and database of flow-5b.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS | 800 MHz (1.25 ns) | routed, before the ECO: WNS -88.9 ps, 231 endpoints (rel-1, sign-off run rel1-base); after the tree: +30.0 ps, the repair margin; on the global route's parasitics: -289.7 ps before the stage's repair, -35.0 ps after it (rel-1) | rel1-base; rel-1 | 87dd044 |
| Hold at FF | no violation | routed, before the ECO: -124.6 ps at FF, 697 endpoints, all from the `line_in_` pins to the forward path's west registers (rel1-base); after the tree: -18.6 ps and -8.1 ps at two scan inputs (rel-1) | rel1-base; rel-1 | 87dd044 |
| Port register skew | within 62.5 ps of the mean | routed, before the ECO: 165.4 ps at SS, 177.0 ps at FF, 378 of 3,329 port registers over, at the forward path's west registers (rel1-base); after the tree: -34.9 to +27.2 ps at SS and -21.2 to +45.6 ps at FF (rel-1) | rel1-base; rel-1 | 87dd044 |
| Modes closed at SS and FF | func, shift, capture, mbist | not closed before the ECO: 15 of 96 slack items fail (func setup, func and shift hold) | rel1-base | 87dd044 |
| Forwarding rate | 51.2 GB/s | 51.2 GB/s | bench run `workload` | 748dacf |
| Forward latency | at most 4 cycles | 2 cycles | bench | 748dacf |
| Queue depth, round trip | 24 to 48; 32 cycles at 32 entries | 24; 24 cycles at 24 entries (scheduler latency 16, engine 8) | bench run `miss` | 748dacf |
| Instances | about 100,000 (corrected plan); ceiling 144,000 | 100,030 after synthesis | rel-1 | 87dd044 |
| Outline | die at most 48,050 um2, fixed | 249.91 x 192.24 um (48,043 um2) | rel-1 | 87dd044 |
| Keep-out | south edge, W/4 by H/5 at W/3; no cells or signal wires | no cells; 29 nets routed through it (flow-5b); 3 global route overflows left in it after fifteen passes (rel-1) | check_placed on flow-5b; rel-1 | eb614e6; 87dd044 |
| Pin edges | W, E, N; no south pins | 1,251 W, 705 E, 162 N, 0 S | check_placed | eb614e6 |
| Scan | 16 chains within one flop, lockups at clock changes, no long hops | 16 chains of 845 and 846 flops (13,526), 7 lockups, longest hop 19.17 um (limit 25.65) on the CI placement | check_scan in the CI rehearsal | 34a629e |
| Clock slew at TT | at most 60 ps at register clock pins | routed, before the ECO: passes (rel1-base) | rel1-base | 87dd044 |
| Routing | no overflow on M1 to M7, no router violation | global route: 69 overflows after fifteen passes, 22 on M6 (rel-1; flow-7f: 934); detailed route: no violation after 27 passes; sign-off's routing check passes (rel1-base) | rel-1; rel1-base | 87dd044 |
| IR drop | 2.4% at the workload (3% at 1.25 times it) | 1.35% (9.42 mV) worst, at 66.6 mW over the workload window, macros at their stated power | rel1-named2 (renamed copy of the routed block of rel-1) | 87dd044 |
| DRC and LVS | clean | no DRC marker in the 100 windows drawn of 500; no short or open traced (no device extraction in the kit) | rel1-base | 87dd044 |
| RTL coverage | 90% lines and branches | 100% lines, 99.79% branches (474 of 475) | `make function` | 748dacf |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 20 of 20 | `make function` | 748dacf |
| Hand-chosen mutants | caught | 24 of 24 | `make rtl-mutants` in the CI rehearsal | cdb61c4 |
| TAP and MBIST on the final netlist | reset, IDCODE, BYPASS, MBIST per group with the failing address | all pass, each check seen to fail on a bad input; TMS reset from an all-ones power-up fails (one-hot state, fixed in 8c5b469, not in a layout) | `make netlist-tests` on flow-5b | c2a707c |
| Hand-off views | each built and read back | GDS, LEF, Liberty SS and FF, netlist with chains, SPEF, SDC of four modes; all read back | `make handoff` on flow-5b | a623ba4 |

## Closed

* Specifications, integration notes with the TAP and MBIST register map,
  and the design review table (doc/). Finding S-1 is settled as a
  requirement on the decryption engine (IVE interface specification,
  section 3.6).
* The RTL at full size with a self-checking testbench of twelve sign-off
  runs and three further cases, coverage above target, and every mutant of
  the sign-off check caught (30 of 30), in CI.
* The structural setup paths of flow-5b and flow-6d taken into the RTL
  (design review rows T-1 to T-3 and T-5 to T-8).
* The floorplan re-derived from the measured design (IVE design
  specification, section 7, generated floorplan budgets in runs/), with
  three placement trials judged at global route (runs/flow-7.rst), and the
  north pins over the tag pair only (design review F-2), with which the
  global route ends at 69 overflows after fifteen passes against 934 for
  flow-7f (rel-1; the RTL changed too).
* The flow's constraints bound `scan_en` by the shift budget, as no mode
  times it against the `clk` period; the global route's repair then ends
  within its bound of 400 iterations (rel-1), where run g6d2 had counted
  1,596 and ended at a clock gate's SE pin.
* The flow from synthesis to GDS with stamped, resumable stages (`make
  signoff`), an ECO that runs only when the routed block needs it and
  reroutes only the nets it changed, its own checks of the final database,
  and the hand-off views with their read-back checks (`make handoff`).
* TAP, MBIST, scan shift and capture on the final netlist (`make
  netlist-tests`), run on the netlist of flow-5b.
* CI (`make ci`) synthesizes and places with the sign-off flow's settings,
  so its floorplan, scan and early sign-off checks judge the shipped
  netlist.

## Open

* Release build rel-1: routed, with the final report written; stopped in
  the ECO's check. `make signoff` goes on with the ECO's renamed copy, its
  check of each mode at both corners, the repair and the route of the
  changed nets, the timing views and the sign-off run in every mode, then
  the project's checks of the final layout and netlist. Before the ECO the
  routed block misses setup and hold and the slew limit (section "Targets
  and results").
* The tree hook (flow/cts_post.tcl) still names each tuning buffer and its
  output net alike; the ECO's renaming step covers it. The hook is to be
  fixed with the next change that redoes the tree, since any change to it
  redoes the tree and both routes (about 4 hours).
* Routing: the macros' write multiplexers are still not held in their
  channels (design review F-1), and the MBIST compare is not held beside the
  macros (F-4). With the north pins over the tag pair the global route ends
  at 69 overflows (rel-1); whether the detailed route closes is open as
  above.
* The detailed router peaks at 43.4 GB on eight threads (flow-7f) as on
  twelve, so the route stage runs alone on this machine.
* Setup lost from the tree's estimate to the global route: in rel-1 from
  +30.0 ps to -289.7 ps before the stage's repair, which ends at -35.0 ps
  with 19 endpoints under zero; routed, -88.9 ps at SS before the ECO.
* The routed clock reaches the forward path's west registers about 165 ps
  after the mean, where the tree had them within 35 ps at SS. This gives
  the port register skew (165.4 ps against 62.5 ps) and the hold misses
  from the `line_in_` pins (-124.6 ps at FF). The cause is not traced yet.
* Hold after the tree at two scan inputs (-18.6 ps and -8.1 ps in rel-1),
  which the tree stage's repair left with warning RSZ-0064. The routed
  hold misses of rel1-base are those from the `line_in_` pins above.
* Still in the RTL: the fill bus to the data macros (finding T-4) and the
  lookup result's path to the queue's compare.
* `fill_same_set` fails after three attempts (limit in runs/status-5.rst);
  the TMS reset from power-up fails on the netlist of flow-5b (fixed in the
  RTL, not yet in a layout that the netlist tests have run on); the Liberty
  model of `make handoff` has no hold arcs at the outputs (optimistic by up
  to 175 ps at SS); weakness W-1 of the design review (a duplicate response
  in the next cycle is not counted as stray) is listed.
* CI: the CI run on the previous submission failed after 701 s with write
  errors, the build disk being nearly full; .ci/run now prints the free
  space before and after its items. A rehearsal of `bash .ci/run` with CI
  set and HOME unset, in a fresh clone of 34a629e, passed in 1,670 s beside
  the release build's first stages, with 8.1 GB in build/ at its end. The
  later commits change the ECO stage, its self-test (`scripts/eco_selftest`,
  all cases pass on e59c819), signoff/pending and documents; in a fresh
  clone of e59c819, `make function`, the early sign-off on rel-1's
  placement, the reset simulation and the listed bench cases were run again
  with the new pending list, and the synthesis, placement and scan items
  were not.
* Items in signoff/pending. Own checks listed there run through
  `scripts/run_listed`, which passes a failing check only while its row
  stands.

## RTL freeze

The RTL was frozen at commit eb614e6. A later RTL change needs a reason from
a report, a review or a failing test, and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| 0920b18 | lookups granted as fills and invalidates, then the walk, then new lines | bench test `fill_traffic` failed: six of eight MAC lines returned under a lookup in every cycle were fetched again, against the design specification, section 3.2 |
| f6cabef | the TAP registers reset through a release synchronizer of their own (`u_rst_sync_tap`) | sign-off run ive-5b failed crossings (reset/rst_n): `trst_n` reached the TAP's flops directly, against the IVE interface specification, section 9 |
| 59d9d8c | `line_in_ready` and `inv_ready` driven straight from their ready flops, which clear asynchronously with the core reset | sign-off run ive-5c on the layout of flow-5b: in capture mode the reset pin reached `line_in_ready` through the test-mode multiplexer and the reset tree, 186.8 ps over its bound at SS (IVE design review, finding T-2) |
| 0627a63 | a copy of the response slot ID, loaded from `md_rsp_id`, for each group of four queue entries, the fetch table and the lookup pipeline; the fill data select from a flop | sign-off run ive-5c on the layout of flow-5b: routed WNS -296.3 ps at SS from the response stage's slot ID (`u_vq.mac_ok[21]`), the worst path of 1,996 of the 2,732 failing endpoints (IVE design review, finding T-1) |
| a88b83c | the queue's clock gates enabled from flops registered a cycle ahead beside each entry | sign-off run ive-5c on the layout of flow-5b: slew up to 1.295 ns against 0.32 ns at SS at the write clock gate enables of the queue (IVE design review, finding T-3) |
| 18f45f3 | the fetch table's copy of the response slot ID loads with the response stage's ID register | with the copy of 0627a63 the hand-chosen mutant `rsp_fresh_stray` survived all twelve bench runs (`make rtl-mutants`); the copy beside the response stage can load with the register itself |
| 8c5b469 | the TAP state keeps its 4-bit code in synthesis (`fsm_encoding` none) | netlist test `netlist_tap_power_up` failed on the final netlist of flow-5b: synthesis had recoded the state one-hot, and from an all-ones power-up five TMS-high clocks did not reach Test-Logic-Reset, against IEEE 1149.1 |
| 99e59bb | the valid bits of a set read in the issue cycle and registered for the macro cycle | run flow-6d, global route's parasitics at SS before repair: the 256-to-1 valid select from `u_mdc.s1_set` led the way hit to the lookup's field registers, -197.3 ps at `u_mdc.w2_field[29]` (IVE design review, finding T-5) |
| 3816da1 | the fetch slot compare takes its operand without the counter allocation of the cycle | run flow-6d: the lookup result reached every `u_fetch.compare_ok` flop through `alloc_ctr_valid`, 28.4 ps of slack after the tree on placement parasitics at SS, -283.0 ps routed in flow-5b (IVE design review, finding T-7) |
| c6717c4 | the core reset reaches each of eight units through a stage of its own, a scan flop beside the unit in scan test | run flow-6d, global route's parasitics at SS at the start of repair: in capture the reset pin reached `u_mbist.mismatch[0]` through the test-mode multiplexer and the whole reset tree, -241.6 ps (IVE design review, finding T-6) |
| 9401bc3 | the response stage's gate enables select from per-slot vectors kept as nets | run flow-6d: the gate of the second held line had 32.2 ps of slack after the tree on placement parasitics at SS, with eight levels behind `md_rsp_id`, 189.1 ps over routed in flow-5b (IVE design review, finding T-8) |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
required; only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts
with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), and rumur for the
protocol models.

## Make targets

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the hand-chosen mutants, listed bench cases, reset simulation, placement with its checks, early sign-off, scan shift simulation |
| `make function` | `signoff run signoff/ive.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the flow from a clean checkout to GDS, the routed ECO, timing views, `signoff run signoff/ive.toml` and the project's own checks of the final layout and netlist; each stage is stamped with the hash of its inputs, so the same command goes on from the first stage that is missing or out of date (`make stage-times` prints each stage's time) |
| `make handoff` | the hand-off views of the final block in build/handoff (GDS, LEF abstract, Liberty at SS and FF, scan-inserted netlist with its chain description, SPEF at SS and FF, SDC of each mode), each read back once by a tool that uses it |
| `make netlist-tests` | TAP, MBIST (clean and with a stuck bit in a data and a tag macro), scan shift and one capture on the final netlist |
| `make bench-cases` | bench cases beyond the twelve sign-off runs (`fill_burst`, `fill_traffic`, `fill_same_set`), each through `scripts/run_listed` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages one at a time in build/flow; the router stages run on `ROUTE_CORES` (12) threads and must run alone on this machine (about 45 GB) |
| `make eco` | the ECO on the routed block as variant `eco`: a copy of the block in which no net shares an instance's name, with its parasitics extracted again (`make eco-names`, flow/eco_names.tcl), a check of each mode at both corners (flow/eco_check.tcl), then the repair (flow/eco.tcl) and the route of the changed nets (flow/eco_route.tcl), or a copy of the routed block when nothing is to be repaired |
| `scripts/eco_selftest` | the ECO's decision, its copy of the block, the nets it reroutes and the renaming of a net named as its driver, on the platform's gcd design |
| `make views` | the timing view of each corner, one session a corner |
| `make model` | the Murphi models and their planted faults |

`build/` holds every result and is never committed. The documents are in
doc/ (design and interface specifications, integration notes with the TAP
and MBIST register map, design review), and the run records in runs/.

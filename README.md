# IVE: read-path integrity verification engine

The IVE sits on the read path of one DDR5-6400 channel of a secure server
processor. It forwards every decrypted 64-byte line to the fabric two cycles
after it arrives, stamped with a 6-bit poison ID, then checks the line's MAC
and its counter chain against a 32 KB metadata cache and DRAM, and reports the
outcome of each ID on a broadcast and four commit query lanes. The block is
built in ASAP7 at 800 MHz with OpenROAD-flow-scripts and the project's own Tcl
hooks, with ten SRAM macros, full scan, MBIST and an IEEE 1149.1 TAP.

![Placement of run flow-7f (make floorplan-image), registers by unit: fetch table green, queue yellow, tracker cyan, lookup slices magenta, lookup pipeline red, response stage dark green, forward path purple, register port, TAP and MBIST blue; data macro row on the north edge, the key-fuse keep-out the empty area on the south edge](runs/ive_floorplan.png)

**The block is not signed off.** The layout that sign-off last judged is that
of run flow-5b, built from the RTL frozen at eb614e6, which sign-off run ive-5c
found open on routing, timing, clocks, electrical, DRC, LVS and crossings,
each listed in signoff/pending (runs/status-5.rst). No layout of the current
RTL has been judged by sign-off, and `make signoff` has not run as one command
from a clean checkout, so release 1.0 is not made.

Since then the floorplan has been re-derived from the measured design (IVE
design specification, section 7, with the floorplan budget records in runs/):
the response bus enters the west edge next to the macro row, the response
stage sits beside it, and each lookup slice in its own channel. On that
floorplan (run flow-7f, RTL of 07627a5) the tree meets setup (+29.0 ps) and
hold (+3.2 ps), and the global route leaves almost nothing in the keep-out (8
overflows after ten passes, against 261 for flow-6d) but ends at 934 after
fifteen, mostly on M6 over the macro row. Its detailed route, the first of
the current floorplan, fell from 84,561 violations after the first pass to
99 after the twelfth and to between 6 and 43 in the passes after that (flow-5b:
3,020 after its seventh), and was stopped after its 43rd pass with 6 left,
before the router's own end, so no routed database of it was written. The RTL has
since taken four more structural setup paths (design review rows T-5 to T-8)
and the tree hook fixes hold at the fetch compare flops and the port register
skew (run cts-2); neither is in a routed layout yet.

## Targets and results

Routed figures come from the layout of run flow-5b (frozen RTL eb614e6) and
sign-off run ive-5c on it (runs/ive-5c.rst). Figures of the tree and the
global route come from run flow-7f (RTL of 07627a5, flow files of 96eb56f,
runs/flow-7.rst) and run cts-2 (the tree hook of ce8912c on flow-6d's
placement, runs/cts-2.rst). The function figures come from `make function`
on the RTL and bench of 748dacf, and the netlist tests and hand-off views
from the final netlist and database of flow-5b.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS | 800 MHz (1.25 ns) | routed: WNS -296.3 ps (flow-5b, no repair after global route); after the tree: +29.0 ps (flow-7f); on the global route's parasitics before repair: -579.3 ps (flow-7f) | ive-5c; flow-7f | eb614e6 (layout); 96eb56f |
| Hold at FF | no violation | routed: -91.2 ps (flow-5b); after the tree: +3.2 ps (flow-7f), and +6.8 ps at the fetch compare flops with the tree hook's fix (cts-2) | ive-5c; flow-7f; cts-2 | eb614e6 (layout); 96eb56f; ce8912c |
| Port register skew | within 62.5 ps of the mean | routed: 83.7 ps (flow-5b); after the tree: -35.0 to +57.1 ps at SS (cts-2) | ive-5c; cts-2 | eb614e6 (layout); ce8912c |
| Modes closed at SS and FF | func, shift, capture, mbist | not closed: 16 of 84 slack items fail on flow-5b | ive-5c | eb614e6 (layout) |
| Forwarding rate | 51.2 GB/s | 51.2 GB/s | bench run `workload` | 748dacf |
| Forward latency | at most 4 cycles | 2 cycles | bench | 748dacf |
| Queue depth, round trip | 24 to 48; 32 cycles at 32 entries | 24; 24 cycles at 24 entries (scheduler latency 16, engine 8) | bench run `miss` | 748dacf |
| Instances | about 100,000 (corrected plan); ceiling 144,000 | 100,030 after synthesis | synthesis of the CI rehearsal | cdb61c4 |
| Outline | die at most 48,050 um2, fixed | 249.91 x 192.24 um (48,043 um2) | flow-7f | 96eb56f |
| Keep-out | south edge, W/4 by H/5 at W/3; no cells or signal wires | no cells; 29 nets routed through it (flow-5b); 30 global route overflows left in it (flow-7f) | check_placed on flow-5b; flow-7f | eb614e6; 96eb56f |
| Pin edges | W, E, N; no south pins | 1,251 W, 705 E, 162 N, 0 S | check_placed | eb614e6 |
| Scan | 16 chains within one flop, lockups at clock changes, no long hops | 16 chains of 838 and 839 flops, 11 lockups, longest hop 23.65 um (limit 25.65) | check_scan, scan_shift_sim on flow-5b | eb614e6 |
| Clock slew at TT | at most 60 ps at register clock pins | routed: 251 pins over, worst 409 ps (flow-5b); after the tree: none over (cts-2, placement parasitics, own report) | ive-5c; cts-2 | eb614e6 (layout); ce8912c |
| Routing | no overflow on M1 to M7, no router violation | flow-5b: 3,020 router violations after pass 7; flow-7f: global route 934 overflows after fifteen passes (609 on M6), detailed route 6 violations after 43 passes, stopped before its end | flow-5b; flow-7f | eb614e6; 96eb56f |
| IR drop | 2.4% at the workload (3% at 1.25 times it) | 1.21% on VDD, 1.48% on VSS | ive-5c | eb614e6 (layout) |
| DRC and LVS | clean | 12 DRC markers; 104 shorts | ive-5c | eb614e6 (layout) |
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
  three placement trials judged at global route (runs/flow-7.rst).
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

* Routing: on the re-derived floorplan the global route ends at 934
  overflows, 609 of them on M6 over the macro row (flow-7f). Design review
  rows F-1 to F-8 give the causes, chief among them the north pins, which
  the pin placer put over u_data_w1_1 (F-2), and the macros' write
  multiplexers, which no hook holds in their channels (F-1).
  The detailed route of flow-7f came down to 6 violations (43 passes, about
  3.5 hours on eight threads alone) but was stopped before the router's own
  end of 64 passes. The north pin span over the tag pair alone (F-2) is
  prepared on a branch and not yet judged.
* No layout of the current RTL has been judged by sign-off, so `make
  signoff` has not run as one command from a clean checkout and release 1.0
  is not made. The figures of flow-5b stand in signoff/pending.
* The detailed router peaks at 43.4 GB on eight threads (flow-7f) as on
  twelve, so the route stage runs alone on this machine.
* The global route stage's setup repair does not keep to its bound of 400
  iterations, and the flow's constraints time the free `scan_en` into the
  clock gate enables, where the repair ended at -130.0 ps on flow-6d (run
  g6d2); sign-off holds `scan_en` constant in every mode.
* Setup lost from the tree's estimate to the global route: median 172 ps,
  worst over 500 ps on nets that run along the row (flow-7f); no uniform
  margin fits it, and it is repaired on the route's parasitics.
* Still in the RTL: the fill bus to the data macros (finding T-4) and the
  lookup result's path to the queue's compare.
* `fill_same_set` fails after three attempts (limit in runs/status-5.rst);
  the TMS reset from power-up fails on the netlist of flow-5b (fixed in the
  RTL, not in a layout); the Liberty model of `make handoff` has no hold
  arcs at the outputs (optimistic by up to 175 ps at SS); weakness W-1 of
  the design review (a duplicate response in the next cycle is not counted
  as stray) is listed.
* CI has not run on these commits. In a rehearsal in a clean clone of
  cdb61c4 with an empty HOME, every item of `make ci` passed, run one at a
  time beside the detailed route rather than side by side by `make ci`:
  synthesis and placement with the sign-off settings in 1,156 s (100,030
  cells), the placed-design, scan (longest hop 14.90 um against 25.65 um)
  and constraint checks, early sign-off, bench, coverage and mutants,
  listed bench cases, reset simulation, the 24 hand-chosen mutants and the
  scan shift simulation of 16 chains.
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
| `make eco` | the ECO on the routed block as variant `eco`: a check of each mode at both corners (flow/eco_check.tcl), then the repair (flow/eco.tcl) and the route of the changed nets (flow/eco_route.tcl), or a copy of the routed block when nothing is to be repaired |
| `scripts/eco_selftest` | the ECO's decision, its copy of the block and the nets it reroutes, on the platform's gcd design |
| `make views` | the timing view of each corner, one session a corner |
| `make model` | the Murphi models and their planted faults |

`build/` holds every result and is never committed. The documents are in
doc/ (design and interface specifications, integration notes with the TAP
and MBIST register map, design review), and the run records in runs/.

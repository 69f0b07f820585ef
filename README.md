# IVE: read-path integrity verification engine

The IVE sits on the read path of one DDR5-6400 channel of a secure server
processor. It forwards every decrypted 64-byte line to the fabric two cycles
after it arrives, stamped with a 6-bit poison ID, then checks the line's MAC
and its counter chain against a 32 KB metadata cache and DRAM, and reports the
outcome of each ID on a broadcast and four commit query lanes. The block is
built in ASAP7 at 800 MHz with OpenROAD-flow-scripts and the project's own Tcl
hooks, with ten SRAM macros, full scan, MBIST and an IEEE 1149.1 TAP.

![Placement of run rel-1, registers by unit: fetch table green, queue yellow, tracker cyan, lookup slices magenta, lookup pipeline red, response stage dark green, forward path purple, register port, TAP and MBIST blue](runs/ive_floorplan.png)

*Placement of run rel-1 (`make floorplan-image`), with the data macro row on the north edge and the key-fuse keep-out empty on the south edge.*

**The block is not signed off, and release 1.0 is not made.** Run rel-1
(`make signoff` from a clean checkout of 87dd044, runs/rel-1.rst) routed
the block with no router violation, and sign-off of that routed block
(runs rel1-base, rel1-named and rel1-named2) found DRC, LVS, routing,
crossings, power and IR drop clean and slack, electrical and clocks open.
Its ECO (run rel-1e, runs/rel-1-eco.rst) did not finish its route. Run
rel-2, `make signoff` from a clean checkout of cfd6540 with the fix of
rel-1's late west clock, is routed with no router violation; sign-off of
its routed block before the ECO (run rel2-base, slack only) reads setup
-156.9 ps at SS and hold -115.4 ps at FF, on scan hops, with rel-1's hold
misses from the `line_in_` pins gone. Its ECO ran twice from that block. The second, at a6044ba (with the
ECO's step for the port registers of clk, the move of cells out of the
key-fuse keep-out's 1 um margin and the fitted layer RC), reached setup
+30.0 ps and hold +5.0 ps on the estimate before routing, and moved the
nine clk port registers beyond 47.5 ps of the mean to within 44.6 ps
(sign-off's set of 3,329 registers, on the routed parasitics before the
new wires; the worst before it, `u_vq.g_fields[0].mac_q[24]`, was 123.4 ps
late at SS). No ECO route has given a final block:
seven attempts over the two ECOs ended at the pass limit with 2 to 29
violations, nearly all at the keep-out's north-west corner, where the
ECO's global route takes nets with pins on both sides of the keep-out,
gated clock nets of the queue among them, through it (runs/rel-2.rst,
sections 6, 10 and 11; design review M-2). rel-2 therefore has no
sign-off verdict, netlist tests or hand-off views of its own. The next
step is `make signoff` in rel-2's build folder on the branch that
carries its ECO, whose route now takes 100 overflow passes in its global
route (design review M-2).

## 1. Targets and results

The following table gives each target with its measured figure, the run
that made it and the commit that the run built. Runs rel1-base and
rel1-named2 (on a copy with the tuning nets renamed) judged the routed block
of rel-1 before the ECO, and run rel2-base (slack only) that of rel-2. The netlist tests and hand-off views ran on the
renamed copy of that routed block (runs rel1-ntest and rel1-handoff), not
yet on a final block after an ECO.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS | 800 MHz (1.25 ns) | routed, before the ECO: -156.9 ps, 154 endpoints (rel-1: -88.9 ps); after the second ECO's repair, before its route: +30.0 ps on the estimate with the fitted layer RC (first ECO: +22.7 ps) | rel2-base; rel-2 | cfd6540; a6044ba |
| Hold at FF | no violation | routed, before the ECO: -115.4 ps on scan hops, 635 endpoints (rel-1: -124.6 ps from the `line_in_` pins); after the second ECO's repair, before its route: +5.0 ps on the estimate, with 1,021 hold buffers (design review M-5) | rel2-base; rel-2 | cfd6540; a6044ba |
| Port register skew | within 62.5 ps of the mean | routed, before the ECO: 165.4 ps at SS (rel1-base, sign-off); after the tree fix, routed, before the ECO: 123.4 ps at SS and 85.6 ps at FF at `u_vq.g_fields[0].mac_q[24]`, the last register of scan chain 11, by sign-off (rel2-base-clocks; 99.0 ps at TT; 6 of 3,329 over at SS) and the ECO check alike (the flow's clock report, which left out the scan ports, read -34.1 to +57.0 ps); the second ECO's port register step moved the nine registers beyond 47.5 ps to within 44.6 ps, on the routed parasitics before the new wires | rel1-base; rel2-base-clocks; rel-2 | 87dd044; cfd6540; a6044ba |
| Modes closed at SS and FF | func, shift, capture, mbist, scan_enable | routed, before the ECO: 15 of 96 slack items fail (setup at SS in func, capture and mbist; hold at every corner in all four modes; the scan_enable mode and the reset pins' hold in shift and capture came later) | rel2-base | cfd6540 |
| `scan_en` in the scan_enable mode | 4 ns (40% of the 10 ns tester cycle) outside the block; met at SS and FF | placement estimate, ideal clocks: setup +4,719.1 ps at SS and +5,232.9 ps at FF, hold +39.6 ps at SS and +15.3 ps at FF; latest SE arrival 5,185.2 ps at SS (1,185.2 ps inside the block) and 4,693.6 ps at FF, at `u_fwd.east_data[712]` | place-3 | f86609f |
| Hold from the reset pins in shift and capture | no violation at SS and FF | placement estimate, ideal clocks, before hold repair: misses at the synchronizers' first-stage clears, `rst_n` -6.4 ps at SS and -10.5 ps at FF, `reg_rst_n` -4.1 and -9.4 ps, `trst_n` -2.4 ps at FF (+9.8 ps at SS); every other endpoint at least +14.7 ps | place-3 | f86609f |
| Forwarding rate | 51.2 GB/s | 51.2 GB/s | bench run `workload` | 748dacf |
| Forward latency | at most 4 cycles | 2 cycles | bench | 748dacf |
| Queue depth, round trip | 24 to 48; 32 cycles at 32 entries | 24; 24 cycles at 24 entries | bench run `miss` | 748dacf |
| Instances | about 100,000 (corrected plan); ceiling 144,000 | 100,030 after synthesis | rel-1 | 87dd044 |
| Outline | die at most 48,050 um2, fixed | 249.91 x 192.24 um (48,043 um2) | rel-1 | 87dd044 |
| Keep-out | south edge, W/4 by H/5 at W/3; no cells or signal wires | no cells (flow-5b); 3 global route overflows in it (rel-1) | check_placed on flow-5b; rel-1 | eb614e6; 87dd044 |
| Pin edges | W, E, N; no south pins | 1,251 W, 705 E, 162 N, 0 S | check_placed | eb614e6 |
| Scan | 16 chains within one flop, lockups at clock changes, no long hops | 16 chains, longest hop 19.17 um (limit 25.65 um) | check_scan in the CI rehearsal | 34a629e |
| Clock slew at TT | at most 60 ps at register clock pins | routed, before the ECO: passes | rel1-base | 87dd044 |
| Routing | no overflow on M1 to M7, no router violation | global route: 69 overflows; detailed route: no violation after 27 passes (rel-2's route: none after 29); the ECO's route: 17 left at the limit in the second ECO's attempt 1, at the keep-out's north-west corner | rel-1; rel-2 | 87dd044; cfd6540, a6044ba |
| IR drop | 2.4% at the workload (3% at 1.25 times it) | 1.35% (9.42 mV) at 66.6 mW | rel1-named2 | 87dd044 |
| DRC and LVS | clean | no DRC marker in 100 of 500 windows; no short or open traced (the kit has no device extraction) | rel1-base | 87dd044 |
| RTL coverage | 90% lines and branches | 100% lines, 99.79% branches (474 of 475) | `make function` | 748dacf |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 20 of 20 | `make function` | 748dacf |
| Hand-chosen mutants | caught | 24 of 24 | `make rtl-mutants` in the CI rehearsal | cdb61c4 |
| TAP and MBIST on the final netlist | reset, IDCODE, BYPASS, MBIST per group with the failing address | all pass, the TMS reset from an all-ones power-up too (routed block before the ECO) | rel1-ntest | 2b3aabf |
| Hand-off views | each built and read back, hold arcs at both corners | all built and read back; early and late Liberty give every port's setup and hold within 0.01 ps of the flat netlist at SS and FF; 11 of 11 damaged views caught (routed block before the ECO) | rel1-handoff | c75f3e2 |

## 2. Closed

* Specifications, integration notes and design review (doc/), with finding
  S-1 settled on the decryption engine (IVE interface specification,
  section 3.6).
* The RTL at full size with a self-checking testbench, coverage and
  mutants above target, in CI.
* The structural setup paths of flow-5b and flow-6d, taken into the RTL
  (design review rows T-1 to T-3 and T-5 to T-8).
* The floorplan re-derived from the measured design (IVE design
  specification, section 7), with the north pins over the tag pair only;
  rel-1 routes it with no violation, which settles design review rows F-1,
  F-3, F-4, F-5 and F-8.
* The flow to GDS with stamped, resumable stages, the ECO's check and
  repair, the hand-off views with an early and a late Liberty model at each
  corner, and the netlist tests, all passing on rel-1's routed block.
* The cause of the late west clock of rel-1 (design review L-1), fixed in
  the tree hook; on rel-2's routed block the flow's clock report puts the
  clk port registers within -34.1 to +57.0 ps of the mean at SS (sign-off's
  wider register set, in the ECO check, reads 123.4 ps at SS at
  `u_vq.g_fields[0].mac_q[24]`, which the ECO's port register step moves;
  no routed figure yet, listed under Open). The
  global route stage's report of the clock at the port registers (L-2)
  matched the routed figures within 5 ps.
* The setup lost from rel-2's global route to its routed block (+0.4 to
  -156.9 ps at SS) is traced (design review M-4, runs/rel-2_paths.rst): the
  route keeps the global route's layers and lengths, but this block's
  extraction gives 1.15 to 1.34 times the kit's layer capacitance on M4 to
  M7 (runs/layer_rc.rst). The fitted layer RC is in the flow for the next
  build (flow/layer_rc.tcl, `make layer-rc`, 1b8f9e0).
* Which registers sign-off counts at the ports, and why the ECO check read
  130.9 ps where the clock report read 57.0 ps (design review M-1): the
  clock report left out the scan chains' ends. The tree hook and the ECO
  check now count them as sign-off does (1b8f9e0), and the ECO's clock
  steps with no sign-off figure behind them are out.

## 3. Open

* Run rel-2: the ECO's route, then its final report, timing views,
  sign-off run, netlist tests, hand-off views and IR drop on its final
  block. Release 1.0 waits for it. Seven attempts over its two ECOs
  ended at the pass limit (the first ECO: 9, 2, 3 and 3 violations, and
  one ended in pass 44 with 7; the second, at a6044ba and 01f8933: 17 and
  29), and a resumed attempt that reroutes every net within 2 um of the
  violations (4d11289) did worse than one that reroutes their nets alone.
* The violations at the key-fuse keep-out's north-west corner (design
  review M-2): the ECO's global route takes nets with pins on both sides
  of the keep-out below its north side through it, gated clock nets of
  the queue that the tree built across it among them (the route stage's
  hook buffers only signal nets north of it). On attempt 3's 318 nets a
  global route of 100 overflow passes, in place of 15, left no overflow
  where 15 left 433, 71 gcells of it inside the keep-out (probe on attempt
  2's routed block); the ECO's route now takes 100, and only the cells
  that the ECO made or resized leave the keep-out's margin. With both,
  the global route of the repaired block of 4a465de (probe, as attempt 1
  runs it) overflowed by 190 in place of 633, 12 gcells inside the
  keep-out in place of 84, and no clock net of the queue is rerouted; no
  routed attempt has shown them yet. The next build keeps cells 1 um off the keep-out's
  open sides (f06ffe9), and its tree must keep clock nets off the
  keep-out.
* Sign-off's clocks figure after the ECO. On rel-2's routed block before
  the ECO, sign-off (run rel2-base-clocks, 35 of 44 clocks items) reads
  port register skew of clk 123.4 ps at SS, 99.0 ps at TT and 85.6 ps at
  FF, at `u_vq.g_fields[0].mac_q[24]`, with 6 of 3,329 registers over
  62.5 ps at SS; the ECO's port register step moves those six.
* The hold repair's 1,021 buffers in the second ECO against 99 in the
  first (design review M-5), not traced.
* The flow changes of 1b8f9e0 and f06ffe9 (layer RC, keep-out margin, port registers
  of the tree) are not yet shown on a build; they change every stage from
  synthesis on.
* Routed slack of rel-2 and slew and port register skew of rel-1, before
  the ECO, in signoff/pending with their figures.
* The detailed router peaks at 43 to 44 GB on eight or twelve threads, so
  the route stages run alone on this machine.
* Setup lost from the tree to the global route (rel-1): +30.0 ps after the
  tree, -289.7 ps before the stage's repair, -35.0 ps after it.
* Design review row F-6 (clock nets in the keep-out) is not settled.
* The fill bus to the data macros (design review T-4) and the lookup
  result's path to the queue's compare are still in the RTL.
* The RTL changes to request order, stray responses and fills into a free
  way are not yet synthesized or timed. A fill that replaces a valid line
  still waits for the lookups of its set.
* Hold from the reset pins in shift and capture misses by up to 10.5 ps
  at FF on the placement of run place-3 (removal at the synchronizers'
  clears, ideal clocks, before the tree stage's hold repair); no routed
  figure yet.
* Every item in signoff/pending. Own checks listed there run through
  `scripts/run_listed`, which passes a failing one only while its row stands.

## 4. Continuous integration

The test command is `make ci`, which .ci/run calls. A CI run takes about 28
minutes (1,670 s in the rehearsal of `bash .ci/run` on 34a629e, beside the
first stages of rel-1), against the 20 minutes that CI aims at. Most of
that time is the synthesis and global placement item (1,473 s), which runs
with the sign-off flow's settings so that the floorplan, scan and early
sign-off checks judge the shipped netlist. Those settings cost about 810 s
more on the longest chain than the area script and density-only placement
that CI used before (logs of flow-6d against the CI rehearsal of 1c87114).
CI passed on 5f0a273 in 1,961 s and on the landing of 6edaff5 in 1,805 s.
This landing changes the flow's floorplan and placement hooks, which `make
ci` runs. A rehearsal of `bash .ci/run` on 5333883 failed in its placement:
a placement blockage beside the keep-out held the endcaps and taps of the
split rows, and the detailed placer's check refused them (DPL-0033); every
other item passed. The margin became a row cut (f06ffe9). Two rehearsals
of it run side by side passed the placement, its checks, the early
sign-off and the scan shift, but the kernel killed compilers of the
hand-chosen mutants for memory in both, so they do not count. A rehearsal of 3d63817 passed alone in 1,561 s with 8.1 GB in build/, and
CI passed on the landing of 18795c7 in 2,014 s. The commits since then
change flow/eco.tcl, flow/eco_route.tcl, scripts/eco_selftest and
documents, none of which `make ci` runs, so no rehearsal was run for
this landing; scripts/eco_selftest, which exercises the ECO's route, passed
its 22 cases on 6030047 (runs/history.rst).

## 5. RTL freeze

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

## 6. Tools

The project needs `signoff`, the sign-off command, whose SIGNOFF PASS alone
signs the block off. It also needs OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`) and rumur for the models.

## 7. Make targets

The following targets write their results to build/, which is never
committed. The documents are in doc/ and the run records in runs/.

| Command | Does |
|---|---|
| `make ci` | bench, coverage and mutants, hand-chosen mutants, listed bench cases, reset simulation, placement with its checks, early sign-off and scan shift simulation |
| `make function` | `signoff run signoff/ive.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the flow from a clean checkout to GDS, the ECO, the timing views, `signoff run signoff/ive.toml` and the project's checks of the final layout and netlist; each stage is stamped with the hash of its inputs, so the command goes on from the first stage that is missing or out of date (`make stage-times` prints each stage's time) |
| `make handoff` | GDS, LEF abstract, late and early Liberty models at SS and FF (read with `read_liberty -max` and `-min`), scan-inserted netlist with its chain description, SPEF at SS and FF and the SDC of each mode in build/handoff, each read back by a tool that uses it |
| `make netlist-tests` | TAP, MBIST (clean and with a stuck bit in a data and a tag macro), scan shift and one capture on the final netlist |
| `make bench-cases` | `fill_burst`, `fill_traffic`, `fill_same_set`, `md_starvation`, `rsp_duplicate`, `mac_refetch`, `tap_update_edge`, `mbist_status_reset` and `regs_read_reset`, each through `scripts/run_listed` |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | one flow stage in build/flow; the global route stage's log reports the clock at the port registers on its own parasitics; the router stages run on `ROUTE_CORES` (12) threads and must run alone on this machine |
| `make eco` | the ECO on the routed block: a copy in which no net shares an instance's name, with its parasitics extracted again (`make eco-names`), a check of each mode at both corners, then the repair and the route of the changed nets, or a plain copy when nothing is to be repaired; its global route takes `ECO_GRT_ITERATIONS` (100) overflow passes; the ECO's router stops at `ECO_ROUTE_END_ITERATION` (30) passes, and a pass limit with violations left sends the nets of those violations, and every net within `ECO_ROUTE_WINDOW` (2 um) of one, to a further attempt from the routed block (`ECO_ROUTE_ATTEMPTS`, 4) |
| `scripts/stage_table build/flow/stage_times.tsv` | the stages of a build with the session, seconds, threads and peak memory of the run that made each current result, and the total, as a table for a run record |
| `make layer-rc LAYER_RC_SOURCE=...` | flow/layer_rc.tcl and runs/layer_rc.rst: the per-layer wire RC fitted to the extraction of the routed block in build/flow, which every wire estimate of the flow then takes |
| `scripts/compare_route_paths.tcl`, `scripts/compare_route_paths` | the worst routed setup paths and the same paths on the global route, stage by stage with layers, lengths and wire capacitance, set side by side |
| `scripts/drc_where.tcl` | where each violation of a router report lies: macro pin, macro outline, block pin or the keep-out's edge, and whether it is on a clock net |
| `scripts/eco_selftest` | the ECO's decision, copy, rerouted nets, the reading of the router's report, the resumed route after the pass limit with the nets near the violations, the refusals of a resumed attempt without its report and of global route arguments without a pass count, and renaming, on the platform's gcd design |
| `make views` | the timing view of each corner, one session a corner |
| `make model` | the Murphi models and their planted faults |

# IVE: read-path integrity verification engine

The IVE sits on the read path of one DDR5-6400 channel of a secure server
processor. It forwards every decrypted 64-byte line to the fabric two cycles
after it arrives, stamped with a 6-bit poison ID, then checks the line's MAC
and its counter chain against a 32 KB metadata cache and DRAM, and reports the
outcome of each ID on a broadcast and four commit query lanes. The block is
built in ASAP7 at 800 MHz with OpenROAD-flow-scripts and the project's own Tcl
hooks, with ten SRAM macros, full scan, MBIST and an IEEE 1149.1 TAP.

![Layout after the clock tree (run flow-4e): data macro row on the north edge, key-fuse keep-out on the south edge](runs/ive_layout.png)

**The design is not signed off.** It is placed at full size with its scan
chains and clock tree and globally routed with overflow; detailed routing,
GDS and a whole sign-off run are open (see Status).

## Targets and results

Figures come from the runs named in the table, whose records are in
[runs/](runs/README.rst): flow-4 on the RTL of commit e8ded76 (the RTL has
not changed since), the bench, coverage and mutants from `make function` on
commit 21d8e57, and the CI placement on commit 79de2ef.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, after the tree | 800 MHz (1.25 ns) | WNS -49.2 ps, TNS -0.27 ns (flow constraints) | flow-4d |
| Hold at FF, after the tree | no violation | WNS +2.0 ps with a 5 ps repair margin | flow-4d |
| Forwarding rate | 51.2 GB/s | 51.2 GB/s | bench run `workload` |
| Forward latency | at most 4 cycles | 2 cycles | bench |
| Queue depth | 24 to 48 | 24 | smallest allowed, for the cell count |
| Round trip at full rate | 32 cycles at 32 entries | 24 cycles at 24 entries (scheduler latency 16, engine 8) | bench run `miss` |
| Instances | about 48,000 (sign-off ceiling 1.5 x 96,000 synthesized) | 105,237 after synthesis | flow-3 |
| Outline | 1.3:1, 54% at floorplan | 1.300, 53.99% (core 247.27 x 189.27 um) | flow-3, check_placed |
| Keep-out | south edge, W/4 by H/5, at W/3 | no cells | check_placed |
| Pin edges | W, E, N; no south pins | 1,251 W, 705 E, 162 N, 0 S | check_placed |
| SLVT share | at most 35% | 10.7% after placement | check_placed on flow-3 |
| Scan | 16 chains within one flop, lockups at clock changes, no long hops | 16 chains of 838 and 839 flops, 7 lockup latches, all chains shift; one hop of 66.2 um against the 25.65 um limit (pending) | CI placement, check_scan, scan_shift_sim |
| Routing | no overflow on M1 to M7, no router violation | global route overflow 2,693 after 10 passes; 92,503 violations after the detailed router's first pass | flow-4e |
| Modes closed at SS and FF | func, shift, capture, mbist | not timed by sign-off yet | open |
| IR drop | 2.4% at the workload | not measured | open |
| RTL coverage | 90% lines and branches | 100% lines, 99.56% branches | signoff coverage |
| Mutants | 26 of 30 overall, 14 of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Hand-chosen mutants | caught | 24 of 24 | scripts/rtl_mutants |

## Status

Closed:

* Interface and design specifications, integration notes and the design
  review table (doc/).
* Murphi models of the message protocol and the lookup pipeline (`make
  model`, outside CI).
* The whole RTL at full size, and a self-checking testbench with twelve runs,
  all passing, with line and branch coverage above 90%, and sign-off's
  mutants check passing (in CI).
* Constraints for the four modes, and the flow through placement, the clock
  tree and global route on the designed floorplan with scan flops, stitched
  chains and clock gates.
* Own checks of the placed design (with the SLVT share), the chains, a scan
  shift simulation and a four-state reset simulation, each seen to fail on a
  bad input.

Open:

* Global route leaves an overflow of 2,693 (flow-4e), most of it over the
  macros beside the tag pair, where M6 is the only horizontal layer, and in
  and north of the keep-out, and the detailed router's first pass ends with
  92,503 violations. The design is too dense for its routing layers where
  the data macros' read and write buses meet the lookup and the queue
  entries straddle the keep-out; the fix is in the RTL and the placement of
  its units, not in router settings. GDS, the ECO stage (`flow/eco.tcl`, not
  yet run), hand-off views and a whole sign-off run in every mode are not
  done.
* Eight MAC lines returned in consecutive cycles leave four uncached, against
  the interface specification, section 3.4 (bench test `fill_burst`, listed
  in signoff/pending). The fix is in the response stage's fill path.
* The instance count is about twice the planned 48,000 at the smallest depth
  allowed. Of 105,958 cells in a synthesis that keeps the hierarchy, the
  cache lookup has 26,085, the fetch table 21,243, the verification queue
  20,090 and the poison tracker 10,996 (runs/flow-4.rst).
* The RTL is not frozen: the fill path and the instance count above call for
  RTL changes first.
* Design review finding S-1 (counter binding of `line_in_mac`) needs a port
  and is not built.
* The chain order has one hop of 66.2 um across the keep-out, which
  check_scan fails (pending).
* Items in signoff/pending. Own checks listed there run through
  `scripts/run_listed`, which passes a failing check only while its row
  stands.

## RTL freeze

The RTL is frozen at commit eb614e6. A later RTL change needs a reason from
a report, a review or a failing test, and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| 0920b18 | lookups granted as fills and invalidates, then the walk, then new lines | bench test `fill_traffic` failed: six of eight MAC lines returned under a lookup in every cycle were fetched again, against the design specification, section 3.2 |

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
required), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, Icarus Verilog, and rumur for the protocol models.

| Command | Does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the hand-chosen mutants, listed bench cases, reset simulation, placement with its checks, early sign-off, scan shift simulation |
| `make function` | `signoff run signoff/ive.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | the flow from a clean checkout to GDS, the routed ECO, timing views, `signoff run signoff/ive.toml` and the own checks of the final layout; not yet run through, since detailed routing does not converge (see Status) |
| `make bench-cases` | bench tests that the RTL fails, run one at a time through `scripts/run_listed` |
| `make place` | synthesis, floorplan and placement in build/flow |
| `make model` | the Murphi models and their planted faults |
| `make cts`, `make grt`, `make route`, `make final` | the later flow stages, from the placed database |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, reference model and SRAM models |
| constraints/ | SDC by mode |
| flow/ | flow settings and Tcl hooks |
| scripts/ | the project's own checks |
| models/ | Murphi models |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run records and the layout picture |

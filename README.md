# Shortwing-PXA

Shortwing-PXA is the ordered pixel-export arbiter that sits in front of each die's ROPs in a four-die GPU.
Raster is spread over the dies, so the quads for one screen tile can come from any of them; the block takes export requests from the local raster and the three die-to-die links and grants them so that every tile's quads leave in API primitive order.
It is one top level, `shortwing_pxa`, with the link ports, eight 256x64 SRAMs for the pending queues, the crossbar, the grant merge and control and test, around eight copies of one hardened partition, the ordering slice `pxa_slice`.
It targets ASAP7 at 1.0 GHz.

**The design is not signed off.** The slice `pxa_slice` is signed off: a whole `signoff` run on its routed layout ends in `SIGNOFF PASS` (`runs/008`, again on run 018's rebuild of it at 41941de, at this commit's RTL in `runs/016`, and on run 029's rebuild with 20 ps of hold margin at 3d63203, `runs/020`). The top level is routed to convergence on its new floorplan (run 025, 307.96 x 311.31 um: the router ends with 0 violations), streamed with its hand-off views, and judged by `signoff` in all five modes: LVS, routing, equivalence and IR pass, and the kit's DRC deck finds no marker in the rules it judges on the 199 of 992 windows that sign-off samples, and timing and slew miss by the figures below (skew across the hierarchy now passes on run 029's routed rebuild, which is not yet signed off), which the ECO's two steps (written, tried up to legalization, not yet routed) are for (`runs/017`).

The RTL is frozen at d159627 (see the specification, "RTL freeze"): from there on, an RTL change needs a reason from a report, a review finding or a failing test. One change has been made since, with its reason: the grant merge's clock gate split per slice (84c3414).

![Top level routed to convergence, run 025: the spine between the slice rows, the north band with the lanes' logic between their SRAMs, and no router violation left; the picture is the routing view of the flow's final report (`make top-finish`)](doc/images/top_routed.png)

## Targets and results

Figures come from the runs named beside them; `runs/` has the records and `runs/README.rst` the table.
SS is the slow corner (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput, tiles spread, batches of 16 | at least 3.95 grants per cycle | 3.961 | bench `workload` (a6f27ef) |
| Request to grant without contention | at most 10 cycles | 9, checked exactly | bench `latency` (a6f27ef) |
| Bench runs | all pass | 12 of 12 on the RTL, both levels; 12 of 12 on the top again with the split merge gate (84c3414) | `signoff --only lock,design,bench` (a6f27ef); `signoff --only lock,design,bench,coverage` (84c3414) |
| Bench on netlists | all pass | 12 of 12 on the slice's synthesized and final netlists; every bench run on the top's synthesized and final netlists (`gatesim`, 24 items) | `signoff` gatesim on the slice (`runs/008`) and on runs 024 and 025 (`runs/016`, `runs/017`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the same two survivors with the split merge gate | `signoff --only mutants` (a6f27ef, 84c3414) |
| Coverage | 90% of lines and branches | 568 of 568 lines, 270 of 270 branches | `signoff --only coverage` (a6f27ef) |
| Slice size | planned 25,000 cells | 25,210 synthesized at `RESIDENT_CONTEXTS` = 24 | `runs/001` (a09dfed) |
| Top size | planned 16,000 cells | 36,332 synthesized (slices and SRAMs as macros); 47,228 standard cells (7,329 um2) at global route in run 024, of them 1,443 clock balance buffers and 3,904 hold buffers | `signoff --only size` passes on run 024; `runs/016` |
| Whole block | about 216,000 cells | 257,188 standard cells routed (8 x 26,245 slice + 47,228 top) | `make slvt-share` on runs 024 and 025 |
| Slice outline | 58% utilization, aspect at most 1.3 | 57.7%, 66.9 x 83.2 um, 1.24 | `runs/004` (a09dfed) |
| Block outline | aspect at most 1.5, channels at most 10 um | 307.96 x 311.31 um, 1.011; channels 9.86 um; spine 70.20 um, north band 60.21 um | `scripts/check_floorplan.py` on run 024's floorplan (e16c3ff) |
| Top placed timing (trial goal) | WNS no worse than -50 ps at SS | +58.4 ps, TNS 0 (run 014, with the flow's setup repair run in memory); run 009 read -170.9 ps before that repair and +1.9 ps after | `make top-timing` (`runs/009`, `runs/013`) |
| Core clock 1.0 GHz, slice | setup and hold met in every mode, SS and FF, extracted | run 029: setup +1.3 ps (SS, an input port's path: `req_first[0]` to `req_first_q[0]`), hold +14.4 ps (FF); `SIGNOFF PASS`. Run 008: +86.1 and +2.8 ps | `signoff run signoff/pxa_slice.toml --record` on run 029 at 3d63203 (`runs/020`); `runs/008` (2746e8c) |
| Slice clock skew and slew | skew within the hierarchy's 100 ps, slew at most 60 ps | 25.0 ps skew, 24.7 ps slew, 250 ps latency | `runs/008` |
| Core clock 1.0 GHz, top | setup and hold met in every mode, SS and FF, extracted | run 025: setup -83.1 ps (SS) on the crossbar's credit counters in the north band (15 endpoints, 459 ps in all), hold met at FF in the at-speed modes, shift hold -18.8 ps (SS, 2 endpoints); run 024: -80.9 and -19.6 ps: **missed** | `signoff` on run 025 at ca0ac60 (`runs/017`) |
| Core skew across the hierarchy | at most 100 ps | run 029: 77.7 ps (SS) and 65.6 ps (FF) on the routed tree with the corrections in the tree stage, extracted; the eight slices' registers within 12.6 ps of each other at SS. Run 025: 120.3 and 88.8 ps, missed at SS | `make clock-skew` on run 029 (3d63203, `runs/020`); run 025 (`runs/017`) |
| SLVT share | at most 32% of cells | 23.6% slice, 11.6% top, 21.4% overall | `make slvt-share` on run 025 |
| Scan chains | 32, longest within 3% of mean | 32 chains of 900 and 901 flops with 34 lockup latches (top segments ahead of the slices' 4 x 604-605); all 32 shift through the final netlists, and the broken case fails on exactly its two chains | `make top-scan-sim` on runs 024 and 025, `make top-scan-broken` on run 024 |
| Four-state reset | no control output unknown after reset | none unknown, on the RTL and on the synthesized netlists | `make reset-xcheck` on run 024's netlists |
| Static IR drop | 3% per rail at 1.25 x virus load, top plus slice | VDD 12.46 mV (1.78%), VSS 11.93 mV (1.70%) at u_slice2, of which 4.84 and 4.23 mV inside the slice, with each bump fed as its 16 um pad (run 024 with one feed point a strap: VDD 2.42%, VSS 3.10%); sign-off's own drop at the workload passes | `make ir-drop` on runs 024 (f616516) and 025, the same figures (`runs/017`); `signoff` `ir` on run 025 |
| Idle standard-cell power | at most 15% of the workload's | 34.2% on run 025's final netlists (29.17 of 85.27 mW, typical): slices 25.1%, top 62% (13.07 of 20.99 mW), as on run 024: **missed** | `make idle-power` on runs 024 and 025 |
| MBIST through the TAP on the netlist | passes | passes on run 025's final netlists of both levels (and run 024's): done 2,900 ns after the start bit, no fail flag | `make mbist-netlist` on runs 024 and 025 |
| DRC, LVS, antennas | clean | slice: 0 in judged rules, LVS clean, no antenna violation; top (run 025): the router ends with 0 violations, `signoff` `routing` and `lvs` pass, the DRC deck finds no marker in its judged rules on the 199 of 992 windows that sign-off draws (121,533 markers lie in 18 rules that sign-off leaves unjudged, as stock blocks break them too); the kit has no antenna rules (`antenna` N/A) | `runs/008`; `signoff` on run 025 (`runs/017`) |

## Closed and open

Closed at this commit:

* Specification, interface and design review, with the six link rules and the takeover hold by the record of grants still away; the review table names a passing run for every serious finding.
* Murphi models of the link protocol and the slice pipeline, both on the RTL's takeover-hold rule (`make model`, about 7 minutes on one core), each shown to catch its fault variants.
* The whole RTL at full size, frozen at d159627, with one change since for a report's reason: the grant merge gates each slice's FIFO control on that slice's terms beside its FIFOs, and its pick state on any ready head (84c3414), which removed the merge gate's setup miss (-60.1 ps in run 018). The merge registers each FIFO's readiness a cycle ahead and reads the egress data in a cycle of its own (uncontended latency 9 of 10 cycles).
* The self-checking testbench with its reference model: twelve runs pass on the RTL and on both levels' netlists; mutants and coverage pass their bars at both levels and run in CI.
* The slice: routed, finished and streamed, its views written one corner per session (`make slice-abstract`), its hand-off folder built by `make slice-handoff`, and a whole `signoff` run ending in `SIGNOFF PASS`, again on the rebuild of run 018 and at this commit's RTL.
* Both levels build from a clean checkout to GDS with their hand-off folders (`make slice-handoff`, then `make top-dp top-cts top-grt top-route top-finish top-handoff`): run 018 took 3 hours 10 minutes on 15 cores, slice first (`runs/015`); run 024's top took about 1 hour from placement to global route with 4 threads per stage, and run 025's converged route 3 hours 23 minutes with 12 (`runs/016`, `runs/017`). Run 025's hand-off folder holds its GDS, LEF, Liberty at SS, TT and FF (one corner per session), netlist, SPEF, SDC and scan description.
* The top's floorplan for routability (e16c3ff): spine 70 um and north band 60 um, placement density 0.35, tree buffers BUFx4 and BUFx8, the egress port registers beside their pins. Judged at global route over five runs from one synthesis, it took the spine's densest bin from 76% to 53% and the router's first pass from 24,523 violations in 96 minutes to 19,869 in 45 (`runs/016`).
* The top's detailed route converges (run 025, `runs/017`): from run 024's global route the router reached 0 violations in eight passes and 3 hours 23 minutes with 12 threads (19,869, 2,527, 1,293, 37, 7, 6, 6, 0), 794,399 um of wire; the flow now routes to convergence by default.
* `signoff` on the routed top in all five modes (run 025, ca0ac60, every check but the RTL-only `bench`, `coverage` and `mutants`, which ran at 84c3414 on the same RTL): `routing`, `lvs`, `equiv`, `rtl`, `gatesim` (every bench run on the final netlist), `structure`, `crossings`, `placement`, `grid`, `macros`, `power`, `ir`, `parasitics`, `corners`, `sdc`, `constrained` and `exceptions` pass, and the DRC deck finds no marker in its judged rules on the 199 of 992 windows that sign-off draws.
* Scan at the top in its own flow: flops swapped by query (TAP and reset synchronizers kept plain, with their reasons in the configuration), 32 placement-ordered chains with lockup latches, reordered by clock leaf after the tree with each lockup moved beside its new leaf; scan and MBIST descriptions built by make. Shift drops hold only on the register port's D-pin crossings, with the reasoning in the specification's Scan section.
* Own checks for what `signoff` does not measure, each seen to fail on its bad case: four-state reset, SLVT share, skew across the hierarchy, flat timing, floorplan targets (now following a chain through the buffer tree that reaches its next link), IR drop, idle power, MBIST on the netlist, and the MBIST description's consistency with the interface.
* Equivalence of the routed top (run 024 at b23e67b, and again in run 025's sign-off): `equiv` proves all 2,760 macro inputs against the synthesized netlist and `rtl` all 10,148 registers against the RTL, in functional mode with `scan_en` at 0 and the slices' scan inputs held at 0, since the top's `scan_en` holds the slices' own scan enables low and the stitch rewires their scan inputs (`signoff --only equiv`, `--only rtl`).
* Static IR drop on both rails within 3% at 1.25 times the virus load, top and slice together, on run 024 with each bump fed as its 16 um pad along the straps under it (f616516, `runs/017`), and again on run 025: VDD 1.78%, VSS 1.70%. Fed at one point a strap, VSS had read 4 to 5 mV over VDD everywhere on the die, from where the pad's centre fell against the M8 straps below.
* The top's core clock in three parts (specification, "Core clock tree"): a trunk of our own with taps by band and kind, the tree builder below the taps and gates only, and a balance step after it, now with the three clock corrections ahead of the balance. Routed to convergence and extracted on run 029 (3d63203, `runs/020`), it reaches all registers of the hierarchy over 77.7 ps at SS and 65.6 ps at FF (`make clock-skew` passes; run 025 read 120.3 and 88.8 ps), where the stock tree had given 510 ps on placement parasitics.

Open:

* Run 029 (3d63203, `runs/020`) rebuilds the whole block with the clock corrections in the top's tree stage, ahead of the balance (specification, "Core clock tree"): the tree stage and global route completed (no overflow, setup +28.3 ps at the estimate with the new 80 ps repair margin), and its detailed route had reached 35 violations after four passes at this commit; no routed figure or sign-off of it is quoted yet, so the top's figures above stay run 025's.
* The ECO on the routed top (`make top-eco-clock`, then `make top-eco`; specification, "Core clock tree"). Its timing repair, tried on run 024's extraction without routing, took setup from -80.9 to +2.0 ps with 59 resized cells and 104 hold buffers. Its clock step was routed on run 025 as run 027 (eb16216, 14 threads, `runs/018`): 132 cells legalized, 216 nets with changed pins and 1,122 nets over the changed cells routed again; the router's passes left 12,600 and 3,043 violations (of them 1,530 spacing markers on M1 and 1,041 on M2, which the passes that keep every wired net as an obstacle did not reduce), and its third pass stopped after 2 h 24 min in all with DRT-1231 on a scan enable pin without access point, with no database. Taking the wires of the nets over the changed cells made the first pass worse, not better (3,266 violations at a fifth of it, against 1,953 in run 026, which kept them). Neither step has a routed result yet; the next try takes the stopped pin's net too, or routes the whole block again from its guides. Run 028 (`runs/019`, on a new machine, rebuilt from 6c5dbcd) tried the clock step's corrections at the clock-tree stage instead, ahead of the balance, so that one route would start from the corrected tree: they ran (8 slice-pin buffers, 8 SRAM gates to ICGx4, 289 of 997 leaves moved) but the balance step's parasitic estimate then stopped with EST-0104 (inconsistent parasitics state) and no tree database came out; the estimate is now made again after the edits, and the change is in the flow from 3d63203 (run 029).
* Top timing, extracted (run 025): setup -83.1 ps at SS on 15 endpoints, the crossbar's credit counters in the north band, whose path crosses the band through long-wire buffer chains since the lower density spread them; shift hold -18.8 ps on two scan inputs from `scan_in[19]`. Flat timing reads the same setup miss and also 1.6 ps of hold at FF inside the slices (`req_first_q[59]` scan inputs), whose own sign-off meets it by 2.8 ps.
* Slew (run 025): 78 pins over 320 ps at SS, and 486 clock pins over 60 ps at TT (worst 171.6 ps). Read from run 024's extraction, the clock pins' causes are leaf buffers under the grant merge's FIFO entry gates standing 23 to 90 um from their registers, the SRAM gates (ICGx2) driving the macros' 25 fF clock pins, and two BUFx8 leaves that each drive four slices' pins across the spine (186 to 213 ps at TT); the ECO's clock step rebuilds all three.
* Weaknesses of the clock balance, found by reasoning and by run 016's reports: its buffers (1,443 in run 024) sit below the taps, on branches that two registers do not share, so the 5% derates cost the paths between groups more than on a tree of common trunks; they toggle every cycle, so they add to the idle power; and the targets come from one wire estimate (above).
* Idle standard-cell power is 34.2% of the workload's on run 025's final netlists (29.17 of 85.27 mW, typical; the same on run 024), against 15%. In the slices (16.11 of 64.28 mW, 25.1%) the free-running input and grant registers and their clock tree set it; gating their data bits by their own valid bits is the expected fix and needs the slice to be implemented again (specification, Power). At the top (13.07 of 21.00 mW) the free-running registers, the tree and the balance buffers keep toggling; the smaller tree buffers of run 024 took it from 13.48 mW only.
* The slice's fast-corner hold margin was thin (+2.8 ps) and flat timing on run 025 read -1.6 ps on slice scan inputs (-2.5 ps on run 024); the slice now keeps 20 ps of hold margin, and run 029's slice signs off with +14.4 ps of hold at FF, but its setup margin fell to +1.3 ps at SS on an input port's path (`req_first[0]`), whose budget the hold buffers on the slice's inputs now share. Flat timing on run 029's routed top passes hold at FF (+0.6 ps inside the slices), but in func at SS a half-cycle path from the top's `scan_lockup_7` into `u_slice0`'s scan input misses setup by 135.8 ps, lengthened by the slice's hold buffers on that input (`runs/020`); capture and mbist read the same, and tap was not read before the session's end.
* The bench's virus run has all four ports granting in 971 of its 1,656 cycles, so it is lighter than "all ports full".
* Two mutants survive within the bars: a term of the slice's clock-gate enable (`credit_away`), which no port-level test distinguishes, and the reset term of a lane's queue gate, which changes power only.
* Top synthesis gives 36,332 standard cells against the planned 16,000 (spine registers and 128 grant FIFO entries); `signoff`'s size check passes it.

**Not signed off.** `shortwing_pxa` has no `SIGNOFF PASS`; `signoff/pending` lists every known miss with its figure and cause.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `pxa_pkg` |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `model/` | reference model used by the testbench; Murphi models in `model/murphi/` |
| `flow/` | ORFS configuration and Tcl hooks per level, constraints by mode in `flow/sdc/`, scan in `flow/dft/` |
| `signoff/` | sign-off configuration per level; the `.limits.toml` files are the specification's locked limits |
| `designs/` | design descriptions (sources, clocks, resets, bench) per level |
| `scripts/` | the project's own checks and CI steps |
| `doc/` | specification, interface, design review, integration notes, own checks |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project (Murphi traces, negative cases of the own checks) |

## Tools

The project needs the machine's installed tools: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Verilator, Icarus Verilog, and the sign-off command `signoff`, which is the project's sign-off (only `SIGNOFF PASS` counts as signed off).
`make model` installs Debian's `rumur` for the Murphi models.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design and bench on both levels with coverage and mutants on the top, the slice through global placement with its early sign-off, the top's early sign-off, the floorplan check and its negative case, the MBIST description and its bad case, the four-state reset check and each own check's bad case |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make model` | the Murphi models (outside CI, about 7 minutes on one core) |
| `make slice-finish`, `make slice-abstract`, `make slice-handoff` | the slice to GDS, its views one corner per session, and its hand-off folder |
| `make top-place`, `make top-cts`, `make top-route`, `make top-finish`, `make top-handoff` | the top level stage by stage, to GDS and its hand-off folder |
| `make scan`, `make mbist-description` | scan chain descriptions with shift simulations, and the MBIST description |
| `make own-checks`, `make final-checks` | the project's own checks (reset, SLVT share, skew, flat timing; IR drop, idle power, MBIST on the netlist) |
| `make top-eco-clock`, `make top-eco` | the ECO on the routed top in its two steps, the clock tree and then timing, each against the parasitics of a sign-off run on the step before (`ECO_SPEF_DIR`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every own check |

The test command that CI runs is `make test`.

# Shortwing-PXA

Shortwing-PXA is the ordered pixel-export arbiter that sits in front of each die's ROPs in a four-die GPU.
Raster is spread over the dies, so the quads for one screen tile can come from any of them; the block takes export requests from the local raster and the three die-to-die links and grants them so that every tile's quads leave in API primitive order.
It is one top level, `shortwing_pxa`, with the link ports, eight 256x64 SRAMs for the pending queues, the crossbar, the grant merge and control and test, around eight copies of one hardened partition, the ordering slice `pxa_slice`.
It targets ASAP7 at 1.0 GHz.

**Both levels end `signoff` in `SIGNOFF PASS`; the design is not closed.** The RTL gates the slices' and lanes' data registers for idle power (8b923fa, a7e96ac; `runs/022`). On that RTL the slice is signed off: run 033 (f241ce2, `runs/023`) ends a whole `signoff` run in `SIGNOFF PASS` (setup +41.5 ps at SS, hold +15.9 ps at FF), and run 035, built again from the checkout on a new machine (55c8843, `runs/025`), repeats it with every figure the same. The top, built from synthesis on the slice's own views (run 036, 55c8843), routed to 0 violations and judged by `signoff` with every check but `drc`, passes `lvs`, `macros` and `slack` in all five modes (setup +3.5 ps at SS, hold +6.6 ps at FF) and every other check that ran, but for one pin over the slew limit (330.3 ps against 320 ps). Its own checks pass for flat timing, IR drop, idle power (12.7% against 15%), SLVT share, MBIST and the scan shift, and miss the skew across the hierarchy at SS (105.7 ps against 100 ps). The ECO's slew step (`make top-eco-slew`, 7cc5368) mends such pins against sign-off's own parasitics: on its first round (run 037) a whole `signoff` run, the DRC deck included, passes every check but `electrical`, where its own new buffer left two pins at 344.5 ps; its second round (run 038: setup +8.0 ps, hold +7.1 ps) ends a whole `signoff` run in `SIGNOFF OPEN`, 28 checks passed, DRC included, with one pin at 325.8 ps on the pending list, again behind the step's own weakest buffers; its third round, which keeps them out (run 039, fecf861), leaves no pin over the limit (worst 299.0 ps at SS), with setup +7.9 ps and hold +7.1 ps, by a `signoff` run of every layout and timing check but `drc`. A whole `signoff` run on run 039 then ends in **`SIGNOFF PASS`** (29 checks, DRC included; `runs/025`). The design is still not closed: the skew across the hierarchy misses on run 039 (106.1 ps at SS against 100 ps), where flat timing passes, and IR drop, idle power, MBIST and the scan shift were last run on run 036.

The RTL is frozen at d159627 (see the specification, "RTL freeze"): from there on, an RTL change needs a reason from a report, a review finding or a failing test. Two changes have been made since, each with its reason: the grant merge's clock gate split per slice (84c3414), and clock gating for idle power (8b923fa, a7e96ac), for the idle power check's 34.4% on run 029. The second changes both levels, so run 029's layouts no longer match the RTL; the slice has been built again on it and signed off (run 033, `runs/023`), and the top has been routed on it (run 032), on a stale slice master (see "Closed and open").

![Top level routed to convergence, run 036 on the clock-gated RTL and the slice's own views: the spine between the slice rows, the north band with the lanes' logic between their SRAMs, and no router violation left; the picture is the routing view that the flow's final report writes (`make top-finish`, `final_routing.webp.png`), copied unchanged](doc/images/top_routed.png)

## Targets and results

Figures come from the runs named beside them; `runs/` has the records and `runs/README.rst` the table.
SS is the slow corner (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput, tiles spread, batches of 16 | at least 3.95 grants per cycle | 3.961 | bench `workload` (a6f27ef) |
| Request to grant without contention | at most 10 cycles | 9, checked exactly | bench `latency` (a6f27ef) |
| Bench runs | all pass | 12 of 12 on the RTL, both levels; again with the split merge gate (84c3414) and with the clock gating on both levels (a7e96ac), figures unchanged | `signoff --only lock,design,bench` (a6f27ef, a7e96ac); `signoff --only lock,design,bench,coverage` (84c3414, a7e96ac) |
| Bench on netlists | all pass | 12 of 12 on the slice's synthesized and final netlists; every bench run on the top's synthesized and final netlists (`gatesim`, 24 items) | `signoff` gatesim on the slice (`runs/008`) and on runs 024 and 025 (`runs/016`, `runs/017`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the same two survivors with the split merge gate and with the clock gating | `signoff --only mutants` (a6f27ef, 84c3414, a7e96ac) |
| Coverage | 90% of lines and branches | 573 of 573 lines, 270 of 270 branches | `signoff --only coverage` (a7e96ac; a6f27ef read 568 of 568 and 270 of 270) |
| Slice size | planned 25,000 cells | 25,043 synthesized with the clock gating (a7e96ac); 25,210 before | run 031 (`runs/022`); `runs/001` (a09dfed) |
| Top size | planned 16,000 cells | 36,332 synthesized (slices and SRAMs as macros); 47,228 standard cells (7,329 um2) at global route in run 024, of them 1,443 clock balance buffers and 3,904 hold buffers | `signoff --only size` passes on run 024; `runs/016` |
| Whole block | about 216,000 cells | 219,641 cells by sign-off's count over both levels; 269,521 standard cells routed with the slices' and the top's tree, hold and repair buffers (8 x 27,413 slice + 50,217 top), physical-only cells left out | `signoff` on run 029 (`runs/021`); `make slvt-share` on run 029 |
| Slice outline | 58% utilization, aspect at most 1.3 | 57.7%, 66.9 x 83.2 um, 1.24 | `runs/004` (a09dfed) |
| Block outline | aspect at most 1.5, channels at most 10 um | 307.96 x 311.31 um, 1.011; channels 9.86 um; spine 70.20 um, north band 60.21 um | `scripts/check_floorplan.py` on run 024's floorplan (e16c3ff) |
| Top placed timing (trial goal) | WNS no worse than -50 ps at SS | +58.4 ps, TNS 0 (run 014, with the flow's setup repair run in memory); run 009 read -170.9 ps before that repair and +1.9 ps after | `make top-timing` (`runs/009`, `runs/013`) |
| Core clock 1.0 GHz, slice | setup and hold met in every mode, SS and FF, extracted | with the clock gating and the scan-enable split, run 033: setup +41.5 ps (SS), hold +15.9 ps (FF), worst slew 283.2 ps (TT) against 320 ps, and a whole `signoff` run ends in `SIGNOFF PASS`; run 035, built again from the checkout on a new machine, gives the same figures and the same verdict. Before the gating, run 029: +1.3 and +14.4 ps, `SIGNOFF PASS` | `signoff run signoff/pxa_slice.toml --record` on run 033 (f241ce2, `runs/023`), run 035 (55c8843, `runs/025`) and run 029 (3d63203, `runs/020`) |
| Slice clock skew and slew | skew within the hierarchy's 100 ps, slew at most 60 ps | 25.0 ps skew, 24.7 ps slew, 250 ps latency | `runs/008` |
| Core clock 1.0 GHz, top | setup and hold met in every mode, SS and FF, extracted | run 036 on the clock-gated RTL and the slice's own views: setup +3.5 ps (SS) and hold +6.6 ps (FF), met in all five modes; after the ECO's slew rounds +3.6 and +6.5 ps (run 037), +8.0 and +7.1 ps (run 038) and +7.9 and +7.1 ps (run 039, no pin over the slew limit). Flat timing of both levels on run 036: met in every mode at both corners (hold +6.6 ps at FF) | `signoff --only` (all but `drc`) on run 036 at 55c8843 and `signoff` on runs 037 and 038 at 7cc5368 and on run 039 at fecf861 (`runs/025`); `make flat-timing` on runs 036 and 038 |
| Core skew across the hierarchy | at most 100 ps | run 036's top with run 035's slices: 105.7 ps (SS), **missed**, and 70.7 ps (FF); the 135 registers under 482 ps are lane 3's prefetch slots. Run 032: 76.2 and 64.2 ps; run 029: 77.7 and 65.6 ps | `make clock-skew` on run 036 (`runs/025`), run 032 (`runs/023`) and run 029 (`runs/020`) |
| SLVT share | at most 32% of cells | 17.9% of 266,989 cells over run 036's top and run 035's slices; run 029: 22.6% slice, 12.5% top, 20.7% overall | `make slvt-share` on runs 036 and 029 |
| Scan chains | 32, longest within 3% of mean | 32 chains of 900 and 901 flops with 34 lockup latches (top segments ahead of the slices' 4 x 604-605); all 32 shift through run 036's final netlists (1,029 shift cycles, 0 failing), as through run 029's, and the broken case fails on exactly its two chains | `make top-scan-sim` on run 036 (and runs 029, 024, 025), `make top-scan-broken` on run 024 |
| Four-state reset | no control output unknown after reset | none unknown, on the RTL and on the synthesized netlists | `make reset-xcheck` on run 024's netlists |
| Static IR drop | 3% per rail at 1.25 x virus load, top plus slice | run 036's top with run 035's slices: VDD 11.73 mV (1.68%), VSS 12.03 mV (1.72%) at u_slice2; run 029: 1.68% and 1.72% | `make ir-drop` on runs 036 and 029; `signoff` `ir` passes on run 036 |
| Idle standard-cell power | at most 15% of the workload's | with the clock gating, on run 036's routed top and run 035's slices: 12.7% (10.34 of 81.31 mW, typical), passes; the top's clock tree draws 4.45 mW of it. Run 032: 13.4%; run 029, before the gating: 34.4% | `make idle-power` on run 036 (`runs/025`), run 032 (`runs/023`) and run 029 (`runs/021`) |
| MBIST through the TAP on the netlist | passes | passes on run 036's final top netlist with run 035's slices, as on runs 024, 025, 029 and 032 | `make mbist-netlist` on run 036 |
| DRC, LVS, antennas | clean | slice: 0 in judged rules, LVS clean, no antenna violation (runs 008, 033, 035); top (run 029): the router ends with 0 violations, `signoff` `routing` and `lvs` pass, and `drc` passes: no marker in its judged rules on the 199 of 992 windows that sign-off draws (122,802 markers lie in 18 rules that sign-off leaves unjudged, as stock blocks break them too); the kit has no antenna rules (`antenna` N/A); top (runs 037 and 038, the ECO's rounds on run 036): `routing`, `lvs`, `macros` and `drc` pass, no marker in the judged rules on the 199 windows (121,957 in 19 unjudged rules on run 038) | `runs/008`, `runs/025`; `signoff` on run 029 (`runs/021`; `drc` alone, 2 jobs, 2 h 35 min); `signoff` on runs 036, 037 and 038 (`runs/025`) |

## Closed and open

Closed at this commit:

* Specification, interface and design review, with the six link rules and the takeover hold by the record of grants still away; the review table names a passing run for every serious finding.
* Murphi models of the link protocol and the slice pipeline, both on the RTL's takeover-hold rule (`make model`, about 7 minutes on one core), each shown to catch its fault variants.
* The whole RTL at full size, frozen at d159627, with two changes since for a report's reason. The clock gating for idle power (8b923fa, a7e96ac; specification, "Clock gating"): the slices' request fields clocked with their valid pins, their watermarks, grant fields, issued counts and record of grants away on the queue clock, the lanes' port data with the valid pin and the egress data with the pick; bench, coverage and mutants pass on it. And the grant merge gates each slice's FIFO control on that slice's terms beside its FIFOs, and its pick state on any ready head (84c3414), which removed the merge gate's setup miss (-60.1 ps in run 018). The merge registers each FIFO's readiness a cycle ahead and reads the egress data in a cycle of its own (uncontended latency 9 of 10 cycles).
* The self-checking testbench with its reference model: twelve runs pass on the RTL and on both levels' netlists; mutants and coverage pass their bars at both levels and run in CI.
* Idle power with the clock gating: 12.7% of the workload's standard-cell power (10.34 of 81.31 mW, typical) on run 036's routed top and run 035's slices, against 15% (`make idle-power`, `runs/025`); run 032 read 13.4% and run 029, before the gating, 34.4%.
* The slice on the clock gating, signed off (run 033 at f241ce2, `runs/023`; again as run 035 at 55c8843 on a new machine, `runs/025`, with every figure the same): a whole `signoff` run ends in `SIGNOFF PASS`, setup +41.5 ps at SS, hold +15.9 ps at FF, 4.99 mW. Runs 031 and 032 had missed only `electrical`, on one scan-enable net of 60 to 63 loads whose routed wire took its far pins to 360 ps at FF while the flow's estimate saw none; the detailed route now starts by cutting every scan-enable net of more than 16 loads into groups by place, each behind its own buffer (`flow/slice/scan_enable_split.tcl`; 5 nets, 14 buffers), and the tree's worst pin reads 151.6 ps at FF.
* The slice before the clock gating: routed, finished and streamed, its views written one corner per session (`make slice-abstract`), its hand-off folder built by `make slice-handoff`, and a whole `signoff` run ending in `SIGNOFF PASS` (runs 008, 018 and 029).
* Both levels build from a clean checkout to GDS with their hand-off folders (`make slice-handoff`, then `make top-dp top-cts top-grt top-route top-finish top-handoff`): run 018 took 3 hours 10 minutes on 15 cores, slice first (`runs/015`); run 024's top took about 1 hour from placement to global route with 4 threads per stage, and run 025's converged route 3 hours 23 minutes with 12 (`runs/016`, `runs/017`). Run 025's hand-off folder holds its GDS, LEF, Liberty at SS, TT and FF (one corner per session), netlist, SPEF, SDC and scan description. On a new machine with an empty build folder, runs 035 and 036 took both levels from the checkout to their hand-off folders in 3 h 31 min with 12 threads (slice 34 minutes, top to global route 45, detailed route 2 h 01 min, finish and hand-off 9), and came out equal to runs 033 and 034 (`runs/025`).
* The top's floorplan for routability (e16c3ff): spine 70 um and north band 60 um, placement density 0.35, tree buffers BUFx4 and BUFx8, the egress port registers beside their pins. Judged at global route over five runs from one synthesis, it took the spine's densest bin from 76% to 53% and the router's first pass from 24,523 violations in 96 minutes to 19,869 in 45 (`runs/016`).
* The top's detailed route converges (run 025, `runs/017`): from run 024's global route the router reached 0 violations in eight passes and 3 hours 23 minutes with 12 threads (19,869, 2,527, 1,293, 37, 7, 6, 6, 0), 794,399 um of wire; the flow now routes to convergence by default. Run 029's rebuild converged too, in nine passes and 4 hours 15 minutes with 15 threads (22,501 to 0), 909,938 um of wire (`runs/020`).
* `signoff` on the routed top in all five modes (run 029 at ad043d8, `runs/021`; every check but `bench`, `coverage` and `mutants`, which ran on the same RTL at 84c3414, with the DRC deck in a run of its own): `routing`, `lvs`, `drc`, `equiv`, `rtl`, `gatesim` (every bench run on the final netlist), `structure`, `crossings`, `placement`, `grid`, `macros`, `power` (76.4 mW), `ir`, `parasitics`, `corners`, `sdc`, `constrained` and `exceptions` pass. Run 025 had passed the same set (`runs/017`).
* Scan at the top in its own flow: flops swapped by query (TAP and reset synchronizers kept plain, with their reasons in the configuration), 32 placement-ordered chains with lockup latches, reordered by clock leaf after the tree with each lockup moved beside its new leaf; scan and MBIST descriptions built by make. Shift drops hold only on the register port's D-pin crossings, with the reasoning in the specification's Scan section.
* Own checks for what `signoff` does not measure, each seen to fail on its bad case: four-state reset, SLVT share, skew across the hierarchy, flat timing, floorplan targets (now following a chain through the buffer tree that reaches its next link), IR drop, idle power, MBIST on the netlist, and the MBIST description's consistency with the interface.
* Equivalence of the routed top (run 024 at b23e67b, and again in run 025's sign-off): `equiv` proves all 2,760 macro inputs against the synthesized netlist and `rtl` all 10,148 registers against the RTL, in functional mode with `scan_en` at 0 and the slices' scan inputs held at 0, since the top's `scan_en` holds the slices' own scan enables low and the stitch rewires their scan inputs (`signoff --only equiv`, `--only rtl`).
* Static IR drop on both rails within 3% at 1.25 times the virus load, top and slice together, on run 024 with each bump fed as its 16 um pad along the straps under it (f616516, `runs/017`), and again on run 025: VDD 1.78%, VSS 1.70%. Fed at one point a strap, VSS had read 4 to 5 mV over VDD everywhere on the die, from where the pad's centre fell against the M8 straps below.
* The top's core clock in three parts (specification, "Core clock tree"): a trunk of our own with taps by band and kind, the tree builder below the taps and gates only, and a balance step after it, now with the three clock corrections ahead of the balance. Routed to convergence and extracted on run 029 (3d63203, `runs/020`), it reaches all registers of the hierarchy over 77.7 ps at SS and 65.6 ps at FF (`make clock-skew` passes; run 025 read 120.3 and 88.8 ps), where the stock tree had given 510 ps on placement parasitics.

Open:

* The top on the clock gating, built from synthesis on the slice's own views (run 036 at 55c8843, `runs/025`; the same layout as run 034, whose judging the last machine's end cut off): global route in 45 minutes, detailed route in seven passes and 2 h 01 min with 12 threads. `signoff` without `drc`: `lvs`, `macros` and `slack` pass in every mode (setup +3.5 ps at SS on lane 3's prefetch slot gate, hold +6.6 ps at FF), and every other check that ran but `electrical`: one pin over the slew limit, `u_grant_merge/port_data[89]` D at 330.3 ps at SS, the only load of a gate 100 um away. The ECO's slew step (`make top-eco-slew`) mends such pins against sign-off's parasitics: run 037 mended it and left two pins at 344.5 ps behind its own BUFx2 on `watermark[11]`, sized on the placement estimate of a net not yet routed, and otherwise passes a whole `signoff` run, the DRC deck and `routing` included; run 038 (30% to spare) left one at 325.8 ps behind two of its BUFx2 and ends a whole run in `SIGNOFF OPEN`; run 039, with BUFx2 kept out, leaves none (worst 299.0 ps) and ends a whole `signoff` run in `SIGNOFF PASS` (`runs/025`). On it, flat timing passes in every mode and the skew across the hierarchy misses (106.1 ps at SS), and `make top-handoff TOP_HANDOFF_VARIANT=eco_slew3` writes its hand-off folder; IR drop, idle power, MBIST and the scan shift have not been run on it (they pass on run 036).
* The core skew across the hierarchy misses at SS on run 036: 105.7 ps against 100 ps (70.7 ps at FF passes). All 135 registers under 482 ps are lane 3's prefetch slots, behind their slot gates, which the clock balance after the tree had estimated with every other register at 563.0 to 592.9 ps; why its estimate for them is about 90 ps late is still to be found (run 032 read 76.2 ps).
* The routed ECO's route: run 030's (`runs/021`) kept 2,074 spacing markers on M1 through every pass and was stopped. On the slice, the ECO's routing steps with no edit at all leave 52 such markers on the clock roots' standing wires, which carry a non-default rule, and none with the rule set aside for the route (`make slice-eco-probe`, `runs/025`); `flow/top/eco.tcl` now sets it aside on every net whose wires stand and puts it back afterwards, and run 037's route on the top converged in four passes. That run 030's markers were of this kind is likely but was not shown on its database. The timing step's hold repair against run 029 had put in 625 hold buffers; it has not been run again.
* The ECO's read of sign-off's SPEF finds 268 lines in each corner's file, on the tree builder's cloned clock gates (`clone_1_u_grant_merge/...`) and their nets, naming unknown nets and instances (STA-1648, STA-1650), since their names hold a `/` that the database reader takes as a hierarchy divider, so the ECO times those nets without parasitics; sign-off's own timing log on run 029 (func, SS) has no such warning.
* Weaknesses of the clock balance, found by reasoning and by run 016's reports: its buffers (1,443 in run 024) sit below the taps, on branches that two registers do not share, so the 5% derates cost the paths between groups more than on a tree of common trunks; they toggle every cycle, so they add to the idle power; and the targets come from one wire estimate (above).
* The slice's fast-corner hold margin was thin (+2.8 ps) and flat timing on run 025 read -1.6 ps on slice scan inputs; the slice now keeps 20 ps of hold margin, and run 029's slice signs off with +14.4 ps of hold at FF, but its setup margin fell to +1.3 ps at SS on an input port's path (`req_first[0]`); with the clock gating the slice reads +42.6 and +39.4 ps (runs 031 and 032). Flat timing on run 029 first read -135.8 ps on the half-cycle path from the top's `scan_lockup_7` into `u_slice0`'s scan input, a path the at-speed constraints declare false; the flat read had dropped that exception, which named hierarchical pins as endpoints, with a warning the check passed over. The exception now names them as through points in the flat read, the check fails on such a warning, and the path is excepted in both reads (`runs/021`).
* The bench's virus run has all four ports granting in 971 of its 1,656 cycles, so it is lighter than "all ports full".
* Two mutants survive within the bars: a term of the slice's clock-gate enable (`credit_away`), which with the returning credit also in the enable changes no register that a port can see, and the reset term of a lane's queue gate, which changes power only.
* Top synthesis gives 36,332 standard cells against the planned 16,000 (spine registers and 128 grant FIFO entries); `signoff`'s size check passes it.

**Signed off by `signoff`, not closed.** `pxa_slice` (run 035) and `shortwing_pxa` (run 039, the ECO's third slew round) each end a whole `signoff` run in `SIGNOFF PASS`; the own check of skew across the hierarchy misses (106.1 ps at SS on run 039) and is on `signoff/pending`; IR drop, idle power, MBIST and the scan shift have not yet read run 039.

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
| `make top-eco-clock`, `make top-eco` | the ECO on the routed top: the clock step, and the timing step, which mends the slow clock nets itself and may start from the flow's final database (`TOP_ECO_BASE`); each against the parasitics of a sign-off run on its base (`ECO_SPEF_DIR`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every own check |

The test command that CI runs is `make test`.

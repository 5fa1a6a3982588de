# Shortwing-PXA

Shortwing-PXA is the ordered pixel-export arbiter that sits in front of each die's ROPs in a four-die GPU.
Raster is spread over the dies, so the quads for one screen tile can come from any of them; the block takes export requests from the local raster and the three die-to-die links and grants them so that every tile's quads leave in API primitive order.
It is one top level, `shortwing_pxa`, with the link ports, eight 256x64 SRAMs for the pending queues, the crossbar, the grant merge and control and test, around eight copies of one hardened partition, the ordering slice `pxa_slice`.
It targets ASAP7 at 1.0 GHz.

**Both levels end a whole `signoff` run in `SIGNOFF PASS` (runs 040 and 041), and every own check passes on them.** `make signoff` from an empty build folder (runs 042 and 043, `runs/027`) builds both levels again with the same figures and ends with `signoff: 15 of 15 steps passed`, both levels in `SIGNOFF PASS` and every own check passing. It took two invocations, because the first one misread the verdict line; the rule is fixed at 9274809. Four faults found in run 039's design were mended together and both levels laid out again from an empty build folder (`runs/026`):
the register port now takes the core reset through a plain synchronizer (c438c1e), the TAP latches its instruction and the MBIST start bit on the falling edge of TCK (c438c1e), the top's `shift` mode times `scan_en` with its 4 ns budget through slice views that carry its arcs (0ba6ece), and the hand-off folder holds the constraints of all five modes (0ba6ece).
The slice (run 040, judged at 2b93ca5) ends a whole `signoff` run in `SIGNOFF PASS` with every figure of run 035.
The top (run 041, built at 0ba6ece and judged at 51a5600) routed to 0 violations in five passes, needed no ECO round, and ends a whole `signoff` run in `SIGNOFF PASS` (29 checks, DRC included): setup +25.2 ps at SS, hold +3.4 ps (at SS in `shift`, on a `scan_en` path), worst slew 311 ps against 320 ps, 65.2 mW. Every own check passes on it with run 040's slices, the skew across the hierarchy included (78.6 ps at SS, which runs 036 to 039 had missed).

The RTL is frozen at d159627 (see the specification, "RTL freeze"): from there on, an RTL change needs a reason from a report, a review finding or a failing test. Four changes have been made since, each with its reason: the grant merge's clock gate split per slice (84c3414); clock gating for idle power (8b923fa, a7e96ac), for the idle power check's 34.4% on run 029; the register port's core-reset synchronizer (c438c1e), for `signoff`'s crossing check with each raw reset's entry narrowed to its own synchronizer, which fails on the RTL before it (`runs/026`); and the TAP's falling-edge updates (c438c1e), for the testbench's `tap_update` case, which fails on the TAP before it.

![Top level routed to convergence, run 041 on the register-port, TAP and scan-enable changes with run 040's slice views: the spine between the slice rows, the north band with the lanes' logic between their SRAMs, and no router violation left; the picture is the routing view that the flow's final report writes (`make top-finish`, `final_routing.webp.png`), copied unchanged](doc/images/top_routed.png)

## Targets and results

Figures come from the runs named beside them; `runs/` has the records and `runs/README.rst` the table.
SS is the slow corner (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput, tiles spread, batches of 16 | at least 3.95 grants per cycle | 3.961 | bench `workload` (a6f27ef) |
| Request to grant without contention | at most 10 cycles | 9, checked exactly | bench `latency` (a6f27ef) |
| Bench runs | all pass | 12 runs, 14 tests, all pass on the RTL with the register-port and TAP changes, among them `tap_update` and `reg_reset_phase` (`runs/026`); every test checks the register handshake's bounds; the `regs` run also checks the exact cycle of each retire mark's and error word's credit on every die, and `ERROR` bit 16 against the watermark's validity (c4ff5e8) | `signoff` on runs 040 and 041 (2b93ca5, 51a5600); `signoff --only lock,design,bench,coverage,mutants` in a CI run in a clean clone (c4ff5e8) |
| Bench on netlists | all pass | every bench run on the top's synthesized and final netlists (`gatesim`, 24 items), and through the slice's netlists | `signoff` gatesim on runs 040 and 041 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20, with the same two survivors as before | `signoff --only mutants` in a CI run in a clean clone (c4ff5e8) and on run 041 |
| Coverage | 90% of lines and branches | 577 of 577 lines, 272 of 272 branches | `signoff --only coverage` in a CI run in a clean clone (c4ff5e8) |
| Slice size | planned 25,000 cells | 25,043 synthesized with the clock gating (a7e96ac); 25,210 before | run 031 (`runs/022`); `runs/001` (a09dfed) |
| Top size | planned 16,000 cells | 36,220 synthesized on run 041's RTL (slices and SRAMs as macros); `signoff` `size` passes; 7,919 um2 of standard cells routed in run 041 | `signoff` on run 041 (`runs/026`) |
| Whole block | about 216,000 cells | 219,641 cells by sign-off's count over both levels; 269,521 standard cells routed with the slices' and the top's tree, hold and repair buffers (8 x 27,413 slice + 50,217 top), physical-only cells left out | `signoff` on run 029 (`runs/021`); `make slvt-share` on run 029 |
| Slice outline | 58% utilization, aspect at most 1.3 | 57.7%, 66.9 x 83.2 um, 1.24 | `runs/004` (a09dfed) |
| Block outline | aspect at most 1.5, channels at most 10 um | 307.96 x 311.31 um, 1.011; channels 9.86 um; spine 70.20 um, north band 60.21 um | `scripts/check_floorplan.py` on run 024's floorplan (e16c3ff) |
| Top placed timing (trial goal) | WNS no worse than -50 ps at SS | +58.4 ps, TNS 0 (run 014, with the flow's setup repair run in memory); run 009 read -170.9 ps before that repair and +1.9 ps after | `make top-timing` (`runs/009`, `runs/013`) |
| Core clock 1.0 GHz, slice | setup and hold met in every mode, SS and FF, extracted | run 040, built again from an empty build folder with views written in `shift` (scan_en arcs kept): setup +41.5 ps (SS), hold +15.9 ps (FF), and a whole `signoff` run ends in `SIGNOFF PASS`, every recorded figure equal to runs 033 and 035 | `signoff run signoff/pxa_slice.toml --record` on run 040 (2b93ca5, `runs/026`), run 035 (55c8843, `runs/025`) and run 033 (f241ce2, `runs/023`) |
| Slice clock skew and slew | skew within the hierarchy's 100 ps, slew at most 60 ps | 25.0 ps skew, 24.7 ps slew, 250 ps latency | `runs/008` |
| Core clock 1.0 GHz, top | setup and hold met in every mode, SS and FF, extracted | run 041: setup +25.2 ps (SS, `dd1_gnt_data[6]`), hold +3.4 ps (SS, `shift`) and +4.2 ps (FF), met in all five modes, `shift` now timing `scan_en` (worst `scan_en` setup path +3.91 ns at SS, hold +3.4 ps at SS); no pin over the slew limit, so no ECO round. Flat timing of both levels on run 041: met in every mode at both corners (func: setup +33.3 ps at SS, hold +4.2 ps at FF) | `signoff` on run 041 (built at 0ba6ece, judged at 51a5600, `runs/026`); `make flat-timing` on run 041 |
| Core skew across the hierarchy | at most 100 ps | run 041's top with run 040's slices: 78.6 ps (SS) and 60.6 ps (FF), passes; run 036 had read 105.7 ps at SS | `make clock-skew` on run 041 (`runs/026`) and run 036 (`runs/025`) |
| SLVT share | at most 32% of cells | 17.9% of 267,068 cells over run 041's top and run 040's slices | `make slvt-share` on run 041 |
| Scan chains | 32, longest within 3% of mean | 32 chains of 900 and 901 flops with 35 lockup latches; all 32 shift through run 041's final netlists (1,029 shift cycles, 0 failing) | `make top-scan-sim` on run 041; `make top-scan-broken` on run 024 |
| Four-state reset | no control output unknown after reset | none unknown, on the RTL and on run 041's synthesized netlists | `make reset-xcheck` on run 041 |
| Static IR drop | 3% per rail at 1.25 x virus load, top plus slice | run 041's top with run 040's slices: VDD 11.70 mV (1.67%), VSS 12.00 mV (1.71%) at u_slice2; `signoff` `ir` at the workload: 0.72% and 0.78% | `make ir-drop` on run 041; `signoff` on run 041 |
| Idle standard-cell power | at most 15% of the workload's | run 041's top with run 040's slices: 12.9% (10.47 of 80.95 mW, typical), passes; the top's clock tree draws 4.52 mW of it. Run 036: 12.7%; run 029, before the gating: 34.4% | `make idle-power` on run 041 (`runs/026`), run 036 (`runs/025`) and run 029 (`runs/021`) |
| MBIST through the TAP on the netlist | passes | passes on run 041's final top netlist with run 040's slices, with the TAP's falling-edge updates | `make mbist-netlist` on run 041 |
| DRC, LVS, antennas | clean | slice: 0 in judged rules, LVS clean (runs 008, 033, 035, 040); top (run 041): the router ends with 0 violations, `signoff` `routing` and `lvs` pass, and `drc` passes with no marker in its judged rules on the 199 of 992 windows that sign-off draws (121,239 markers lie in rules that sign-off leaves unjudged, as stock blocks break them too); the kit has no antenna rules (`antenna` N/A) | `signoff` on runs 040 and 041 (`runs/026`) |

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
* The top on the register-port, TAP and scan-enable changes (run 041, built at 0ba6ece from an empty build folder, `runs/026`): global route with no overflow, detailed route in five passes and 2 h 00 min with 12 threads (19,631, 2,400, 1,337, 28, 0), 861,151 um of wire. A whole `signoff` run ends in `SIGNOFF PASS`, 29 checks passed with DRC (no marker in the judged rules on the 199 windows drawn), `crossings` with each raw reset narrowed to its own synchronizer, `slack` in all five modes with `scan_en` timed in `shift`, `electrical` (worst slew 311 ps), `ir` (0.78%), `power` (65.2 mW) and `levels` on run 040. `electrical` passes on the flow's own layout, so it needs no ECO round.
* Own checks on run 041 with run 040's slices: flat timing in every mode at both corners, the skew across the hierarchy (78.6 ps at SS, 60.6 ps at FF), SLVT share (17.9%), four-state reset on the RTL and the netlists, the scan shift through all 32 chains, IR drop at 1.25 times the virus load (VDD 1.67%, VSS 1.71%), idle power (12.9% of the workload's standard-cell power) and MBIST through the TAP on the final netlists.
* `make signoff` from an empty build folder (runs 042 and 043, `runs/027`). The first invocation, at 9bcf9e6, built the slice in 35 minutes and the top in 2 h 40 min, to the same route as run 041 (five passes, 861,151 um). It misread the slice's `SIGNOFF PASS pxa_slice: ...` line as a failure. The second invocation, at 9274809, where the rule reads that line, found both layouts current and judged them: both levels end in `SIGNOFF PASS` with every recorded figure of runs 040 and 041, and every own check passes (`signoff: 15 of 15 steps passed`), in 1 h 56 min.
* The hand-off folder of run 041 (`make top-handoff`): GDS, LEF, Liberty at SS, TT and FF (one corner per session), netlist, SPEF, the scan description and one SDC for each of `func`, `shift`, `capture`, `mbist` and `tap`, as read on the routed layout.

Open:

* The routed ECO's route: run 030's (`runs/021`) kept 2,074 spacing markers on M1 through every pass and was stopped. On the slice, the ECO's routing steps with no edit at all leave 52 such markers on the clock roots' standing wires, which carry a non-default rule, and none with the rule set aside for the route (`make slice-eco-probe`, `runs/025`); `flow/top/eco.tcl` now sets it aside on every net whose wires stand and puts it back afterwards, and run 037's route on the top converged in four passes. That run 030's markers were of this kind is likely but was not shown on its database. The timing step's hold repair against run 029 had put in 625 hold buffers; it has not been run again.
* The ECO's read of sign-off's SPEF finds 268 lines in each corner's file, on the tree builder's cloned clock gates (`clone_1_u_grant_merge/...`) and their nets, naming unknown nets and instances (STA-1648, STA-1650), since their names hold a `/` that the database reader takes as a hierarchy divider, so the ECO times those nets without parasitics; sign-off's own timing log on run 029 (func, SS) has no such warning.
* Weaknesses of the clock balance, found by reasoning and by run 016's reports: its buffers (1,443 in run 024) sit below the taps, on branches that two registers do not share, so the 5% derates cost the paths between groups more than on a tree of common trunks; they toggle every cycle, so they add to the idle power; and the targets come from one wire estimate (above).
* The slice's fast-corner hold margin was thin (+2.8 ps) and flat timing on run 025 read -1.6 ps on slice scan inputs; the slice now keeps 20 ps of hold margin, and run 029's slice signs off with +14.4 ps of hold at FF, but its setup margin fell to +1.3 ps at SS on an input port's path (`req_first[0]`); with the clock gating the slice reads +42.6 and +39.4 ps (runs 031 and 032). Flat timing on run 029 first read -135.8 ps on the half-cycle path from the top's `scan_lockup_7` into `u_slice0`'s scan input, a path the at-speed constraints declare false; the flat read had dropped that exception, which named hierarchical pins as endpoints, with a warning the check passed over. The exception now names them as through points in the flat read, the check fails on such a warning, and the path is excepted in both reads (`runs/021`).
* The bench's virus run has all four ports granting in 971 of its 1,656 cycles, so it is lighter than "all ports full".
* Two mutants survive within the bars: a term of the slice's clock-gate enable (`credit_away`), which with the returning credit also in the enable changes no register that a port can see, and the reset term of a lane's queue gate, which changes power only.
* Top synthesis gives 36,220 standard cells (run 041) against the planned 16,000 (spine registers and 128 grant FIFO entries); `signoff`'s size check passes it.
* A probe of `reg_reset_phase` with `core_ready` tied to 1 passes every bench run: within the interface's reset rule (at least 8 cycles with the clock running) the core's done level clears before the fourth `reg_clk` edge, so the bench cannot tell the flag's part from the done level's. The bench also cannot show the metastable split that the synchronizer removes, so `signoff`'s crossing check is the test for that change (`runs/026`).
* The bench checks the credit cycle of marks and error words only from a quiet link (every credit home, nothing else owed); that `*_req_credit` is high in every cycle in which a credit is owed while credits pile up, and the cycle of a request's credit after it leaves for a slice, are not checked exactly, since the model counts credits but does not predict their cycles. The bench reads registers at least 4 cycles after a word, so the cycles from which `WATERMARK_d` and `ERROR_d` show it are not checked either.
* `designs/shortwing_pxa.json` is an input of the top's synthesis rule, so a change to the bench's list of runs makes every top stage stale. It did so once in this round, and `make top-handoff` began to build the top again before it was stopped at global placement (`runs/026`).

**Signed off by `signoff`, and every own check passes.** `pxa_slice` (runs 040 and 042) and `shortwing_pxa` (runs 041 and 043) each end a whole `signoff` run in `SIGNOFF PASS`, and the pending list is empty. The items above under "Open" are weaknesses and earlier runs' questions, none of them a miss of run 041 or 043.

### ECO scripts that run 041 does not need

They stay in the tree, outside `make signoff` and CI, and each names the commit and run at which it last ran:
the ECO's clock and timing steps (`make top-eco-clock`, `make top-eco`, `flow/top/eco.tcl`) at bc728e4 on run 030 (`runs/021`); its slew step (`make top-eco-slew`) at 7cc5368 and fecf861 on runs 037 to 039 (`runs/025`); the route probe on the slice (`make slice-eco-probe`) at 1787034 (`runs/025`).
`scripts/top_eco_slew_rounds.sh` (d5901d4) chains slew rounds while `electrical` fails; it has not been run, since no layout has needed it since it was written.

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
| `make top-eco-slew`, `scripts/top_eco_slew_rounds.sh` | one slew round on the routed top against sign-off's parasitics of its base (`ECO_SPEF_DIR`, `TOP_ECO_SLEW_BASE`, `TOP_ECO_SLEW_VARIANT`, `ECO_SLEW_MARGIN`), and a script that runs such rounds while `electrical` fails |
| `make signoff` | both levels from a clean checkout to GDS with their hand-off folders, `signoff run` on each, and every own check |

The test command that CI runs is `make test`.

# Shortwing-PXA

Shortwing-PXA is the ordered pixel-export arbiter that sits in front of each die's ROPs in a four-die GPU.
Raster is spread over the dies, so the quads for one screen tile can come from any of them; the block takes export requests from the local raster and the three die-to-die links and grants them so that every tile's quads leave in API primitive order.
It is one top level, `shortwing_pxa`, with the link ports, eight 256x64 SRAMs for the pending queues, the crossbar, the grant merge and control and test, around eight copies of one hardened partition, the ordering slice `pxa_slice`.
It targets ASAP7 at 1.0 GHz.

**The design is not signed off.** The slice `pxa_slice` is signed off: a whole `signoff` run on its routed layout ends in `SIGNOFF PASS` (`runs/008`, and again at 48f4d8e into `build/signoff_runs/pxa_slice`). The top level is placed with scan, through its own clock trunk and global route with no overflow (run 016); its detailed route did not converge in the time it had, so it has no GDS, and its sign-off runs, its clock skew across the hierarchy and its idle power are open (see below).

The RTL is frozen at d159627 (see the specification, "RTL freeze"): from there on, an RTL change needs a reason from a report, a review finding or a failing test.

![Top level after global route, run 016: slices blue, SRAMs red, standard cells green](doc/images/top_global_routed.png)

## Targets and results

Figures come from the runs named beside them; `runs/` has the records and `runs/README.rst` the table.
SS is the slow corner (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput, tiles spread, batches of 16 | at least 3.95 grants per cycle | 3.961 | bench `workload` (a6f27ef) |
| Request to grant without contention | at most 10 cycles | 9, checked exactly | bench `latency` (a6f27ef) |
| Bench runs | all pass | 12 of 12 on the RTL, both levels | `signoff --only lock,design,bench` (a6f27ef) |
| Bench on netlists | all pass | 12 of 12 on the slice's synthesized and final netlists | `signoff` gatesim on the slice (`runs/008`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` (a6f27ef) |
| Coverage | 90% of lines and branches | 568 of 568 lines, 270 of 270 branches | `signoff --only coverage` (a6f27ef) |
| Slice size | planned 25,000 cells | 25,210 synthesized at `RESIDENT_CONTEXTS` = 24 | `runs/001` (a09dfed) |
| Top size | planned 16,000 cells | 36,310 synthesized (slices and SRAMs as macros); 46,856 standard cells (7,536 um2) and 3,724 tap cells at global route in run 016, of them 1,303 clock balance buffers and the 5,155 hold buffers that the repairs inserted (run 014: 51,204 cells with 8,206 hold buffers) | `signoff --only size` passes (8c5dee1); run 016 (`runs/014`) |
| Whole block | about 216,000 cells | 261,164 standard cells after the top's clock tree (8 x 26,245 routed slice + 51,204) | `make slvt-share` on run 014 and run 007 |
| Slice outline | 58% utilization, aspect at most 1.3 | 57.7%, 66.9 x 83.2 um, 1.24 | `runs/004` (a09dfed) |
| Block outline | aspect at most 1.5, channels at most 10 um | 307.96 x 281.34 um, 1.095; channels 9.86 um | `make floorplan-check` on run 014 (`runs/013`) |
| Top placed timing (trial goal) | WNS no worse than -50 ps at SS | +58.4 ps, TNS 0 (run 014, with the flow's setup repair run in memory); run 009 read -170.9 ps before that repair and +1.9 ps after | `make top-timing` (`runs/009`, `runs/013`) |
| Core clock 1.0 GHz, slice | setup and hold met in every mode, SS and FF, extracted | setup +86.1 ps (SS), hold +2.8 ps (FF); `SIGNOFF PASS` | `runs/008` (2746e8c) |
| Slice clock skew and slew | skew within the hierarchy's 100 ps, slew at most 60 ps | 25.0 ps skew, 24.7 ps slew, 250 ps latency | `runs/008` |
| Core clock 1.0 GHz, top | setup and hold met in every mode, SS and FF, extracted | not routed; at global route setup +0.010 ps and hold met with its 10 ps margin (flow SDC, global-route parasitics): **open** | run 016 (`runs/014`) |
| Core skew across the hierarchy | at most 100 ps | 180.4 ps (SS) and 165.2 ps (FF) on run 016's tree, placement parasitics at the platform's clock wire estimate (run 014's tree: 510.3 and 479.8 ps): **missed** | `make -f flow/checks.mk clock-skew` at 48f4d8e (`runs/014`) |
| SLVT share | at most 32% of cells | 23.6% slice, 10.3% top, 21.0% overall | `make slvt-share` on runs 007 and 014 |
| Scan chains | 32, longest within 3% of mean | 32 chains of 900 and 901 flops with 34 lockup latches (top segments ahead of the slices' 4 x 604-605) | top flow, `runs/011` |
| Four-state reset | no control output unknown after reset | none unknown, on the RTL and on the synthesized netlists | `make reset-xcheck` on d159627 (run 014's netlist) |
| Static IR drop | 3% per rail at 1.25 x virus load, top plus slice | slice alone 0.69% VDD, 0.60% VSS (typical); top not measured | `make ir-drop` (517744d) |
| Idle standard-cell power | at most 15% of the workload's | 25.1% on the routed slices alone (16.02 of 63.79 mW, typical): **missed** | `make idle-power` (517744d) |
| MBIST through the TAP on the netlist | passes | passes on the synthesized netlists of both levels; final top netlist not yet built | `make mbist-netlist` (517744d) |
| DRC, LVS, antennas | clean | slice: 0 in judged rules, LVS clean, no antenna violation; top: not streamed; its router's first pass left 33,062 violations (run 016) | `runs/008`; `runs/014`; open |

## Closed and open

Closed at this commit:

* Specification, interface and design review, with the six link rules and the takeover hold by the record of grants still away; the review table names a passing run for every serious finding.
* Murphi models of the link protocol and the slice pipeline, both on the RTL's takeover-hold rule (`make model`, about 7 minutes on one core), each shown to catch its fault variants.
* The whole RTL at full size, frozen at d159627. The grant merge registers each FIFO's readiness a cycle ahead and reads the egress data in a cycle of its own, which took the top's placed timing from -394 ps to within the trial goal (uncontended latency 9 of 10 cycles).
* The self-checking testbench with its reference model: twelve runs pass on the RTL and on the slice's netlists; mutants and coverage pass their bars and run in CI.
* The slice: routed, finished and streamed, its views written one corner per session (`make slice-abstract`), its hand-off folder built by `make slice-handoff`, and a whole `signoff` run ending in `SIGNOFF PASS`.
* Scan at the top in its own flow: flops swapped by query (TAP and reset synchronizers kept plain, with their reasons in the configuration), 32 placement-ordered chains with lockup latches, reordered by clock leaf after the tree; scan and MBIST descriptions built by make (`make top-scan`, `make mbist-description`).
* Own checks for what `signoff` does not measure, each seen to fail on its bad case: four-state reset, SLVT share, skew across the hierarchy, flat timing, floorplan targets, IR drop, idle power, MBIST on the netlist, and the MBIST description's consistency with the interface.
* The top's core clock in three parts (specification, "Core clock tree"): a trunk of our own with taps by band and kind, the tree builder below the taps and gates only, and a balance step after it (`flow/top/clock_trunk.tcl`, `flow/top/clock_balance.tcl`). On run 016 it took the skew across the hierarchy from 510.3 to 180.4 ps at SS and the hold buffers after the tree from 8,206 to 4,916 (`runs/014`).
* Each chain takes its `core_clk` flops first, so no chain head crosses into `reg_clk` unbounded: the early sign-off run on run 016's global route passes `constrained` (40 of 40 items).

Open:

* The top is not routed. Run 016 is placed with scan, through its clock trunk and tree (setup and hold met by the flow's repair) and through global route with no overflow (845,853 um), but its detailed route did not converge in the time it had: the router's first pass took 76 minutes with 14 threads and left 33,062 violations, mostly end-of-line keep-out, shorts and spacing on M2 to M4, and its second pass was a fifth done after 28 minutes, so the run was stopped (`runs/014`). With 3,000 fewer hold buffers than run 015 the count hardly moved, so hold buffers are not the cause; where the violations lie is not yet measured, because the router writes its report only at the end. The top's GDS, hand-off views (`make top-handoff`), whole sign-off runs and every check that needs the final database are open, each with its row in `signoff/pending`.
* Core clock skew across the hierarchy is missed: 180.4 ps at SS and 165.2 ps at FF on run 016's tree (placement parasitics, the platform's clock wire estimate), against 100 ps. The balance step evens the groups out on the M5 wire estimate that the tree is built against (group means 552 to 581 ps, registers 520 to 604 ps at SS); on the platform's heavier estimate the four outer slices, whose clock runs some 130 um from the slice tap, come about 145 ps after the inner four. Which estimate the routed clock follows is settled only by extraction, and the balance is then to be redone against it.
* Weaknesses of the clock balance, found by reasoning and by run 016's reports: its 1,303 buffers sit below the taps, on branches that two registers do not share, so the 5% derates cost the paths between groups more than on a tree of common trunks (each link port input bit needs two or three hold buffers against its 0 ps budget); they toggle every cycle, so they add to the idle power, which was not measured on this tree; and the targets come from one wire estimate (above).
* Idle standard-cell power is 25.1% of the workload's on the routed slices alone, against 15%. The slices' free-running input and grant registers and their clock tree set it; gating their data bits by their own valid bits is the expected fix and needs the slice to be implemented again (specification, Power).
* The slice's fast-corner hold margin is thin (+2.8 ps); flat timing across the hierarchy, which may read it 4 to 6 ps worse, waits for the routed top.
* IR drop of the top at 1.25 x the virus load, MBIST and the scan shift simulation on the top's final netlist wait for the routed top. The bench's virus run has all four ports granting in 971 of its 1,656 cycles, so it is lighter than "all ports full".
* Two mutants survive within the bars: a term of the slice's clock-gate enable (`credit_away`), which no port-level test distinguishes, and the reset term of a lane's queue gate, which changes power only.
* Top synthesis gives 36,310 standard cells against the planned 16,000 (spine registers and 128 grant FIFO entries); `signoff`'s size check passes it.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and every own check |

The test command that CI runs is `make test`.

# Shortwing-PXA

Shortwing-PXA is the ordered pixel-export arbiter that sits in front of each die's ROPs in a four-die GPU.
Raster is spread over the dies, so the quads for one screen tile can come from any of them; the block takes export requests from the local raster and the three die-to-die links and grants them so that every tile's quads leave in API primitive order.
It is one top level, `shortwing_pxa`, with the link ports, eight 256x64 SRAMs for the pending queues, the crossbar, the grant merge and control and test, around eight copies of one hardened partition, the ordering slice `pxa_slice`.
It targets ASAP7 at 1.0 GHz.

**The design is not signed off.** The slice `pxa_slice` is signed off: a whole `signoff` run on its routed layout ends in `SIGNOFF PASS` (`runs/008`, and again on run 018's rebuild of it at 41941de). The top level is routed and streamed with its hand-off views (run 018), and a whole `signoff` run has judged it in all five modes, but its router stops after its first pass and leaves 33,062 violations, so LVS, DRC and routing fail, and timing, slew and skew miss by the figures below (`runs/015`).

The RTL is frozen at d159627 (see the specification, "RTL freeze"): from there on, an RTL change needs a reason from a report, a review finding or a failing test.

![Top level after the router's first pass, run 018, with its remaining violations as white crosses over the spine and the lanes; the picture is the routing view of the flow's final report (`make top-finish`)](doc/images/top_routed.png)

## Targets and results

Figures come from the runs named beside them; `runs/` has the records and `runs/README.rst` the table.
SS is the slow corner (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Throughput, tiles spread, batches of 16 | at least 3.95 grants per cycle | 3.961 | bench `workload` (a6f27ef) |
| Request to grant without contention | at most 10 cycles | 9, checked exactly | bench `latency` (a6f27ef) |
| Bench runs | all pass | 12 of 12 on the RTL, both levels | `signoff --only lock,design,bench` (a6f27ef) |
| Bench on netlists | all pass | 12 of 12 on the slice's synthesized and final netlists; every bench run on the top's synthesized and final netlists (`gatesim`, 24 items) | `signoff` gatesim on the slice (`runs/008`) and on run 018 (`runs/015`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` (a6f27ef) |
| Coverage | 90% of lines and branches | 568 of 568 lines, 270 of 270 branches | `signoff --only coverage` (a6f27ef) |
| Slice size | planned 25,000 cells | 25,210 synthesized at `RESIDENT_CONTEXTS` = 24 | `runs/001` (a09dfed) |
| Top size | planned 16,000 cells | 36,310 synthesized (slices and SRAMs as macros); 46,856 standard cells (7,536 um2) routed in run 018, of them 1,303 clock balance buffers and 5,155 hold buffers | `signoff --only size` passes (8c5dee1); run 018 (`runs/015`) |
| Whole block | about 216,000 cells | 256,816 standard cells routed (8 x 26,245 slice + 46,856 top) | `make slvt-share` on run 018 |
| Slice outline | 58% utilization, aspect at most 1.3 | 57.7%, 66.9 x 83.2 um, 1.24 | `runs/004` (a09dfed) |
| Block outline | aspect at most 1.5, channels at most 10 um | 307.96 x 281.34 um, 1.095; channels 9.86 um | `make floorplan-check` on run 014 (`runs/013`) |
| Top placed timing (trial goal) | WNS no worse than -50 ps at SS | +58.4 ps, TNS 0 (run 014, with the flow's setup repair run in memory); run 009 read -170.9 ps before that repair and +1.9 ps after | `make top-timing` (`runs/009`, `runs/013`) |
| Core clock 1.0 GHz, slice | setup and hold met in every mode, SS and FF, extracted | setup +86.1 ps (SS), hold +2.8 ps (FF); `SIGNOFF PASS` | `runs/008` (2746e8c) |
| Slice clock skew and slew | skew within the hierarchy's 100 ps, slew at most 60 ps | 25.0 ps skew, 24.7 ps slew, 250 ps latency | `runs/008` |
| Core clock 1.0 GHz, top | setup and hold met in every mode, SS and FF, extracted | run 018: setup -60.1 ps (SS) on the grant merge's clock gate enable (6 endpoints), output setup -60.2 ps (2 endpoints), hold -10.9 ps (FF, 2 endpoints), shift hold -314.7 ps on the register port's crossing (45 endpoints): **missed** | `signoff --only structure,crossings,slack,...` on run 018 at 0ef0dd1 (`runs/015`) |
| Core skew across the hierarchy | at most 100 ps | 134.9 ps (SS) and 121.5 ps (FF) on run 018's routed tree, extracted (run 016's tree on placement parasitics: 180.4 and 165.2 ps): **missed** | `make -f flow/checks.mk clock-skew` on run 018 (`runs/015`) |
| SLVT share | at most 32% of cells | 23.6% slice, 11.3% top, 21.3% overall | `make slvt-share` on run 018 |
| Scan chains | 32, longest within 3% of mean | 32 chains of 900 and 901 flops with 34 lockup latches (top segments ahead of the slices' 4 x 604-605); all 32 shift through the final netlists, and the broken case fails on exactly its two chains | `make top-scan-sim`, `make top-scan-broken` on run 018 |
| Four-state reset | no control output unknown after reset | none unknown, on the RTL and on the synthesized netlists | `make reset-xcheck` on run 018's netlists |
| Static IR drop | 3% per rail at 1.25 x virus load, top plus slice | VDD 17.12 mV (2.45%), VSS 22.59 mV (3.23%) at u_slice2, of which 4.23 mV inside the slice: **missed on VSS**; sign-off's own drop at the workload 1.36% | `make ir-drop` and `signoff` `ir` on run 018 |
| Idle standard-cell power | at most 15% of the workload's | 34.2% on run 018's final netlists (29.57 of 86.42 mW, typical): slices 25.0%, top 61% (13.48 of 22.13 mW): **missed** | `make idle-power` on run 018 |
| MBIST through the TAP on the netlist | passes | passes on run 018's final netlists of both levels: done 2,900 ns after the start bit, no fail flag | `make mbist-netlist` on run 018 |
| DRC, LVS, antennas | clean | slice: 0 in judged rules, LVS clean, no antenna violation; top: the router's first pass leaves 33,062 violations (run 018), LVS finds 1,601 shorts; run 019 leaves 24,523: **open** | `runs/008`; `runs/015` |

## Closed and open

Closed at this commit:

* Specification, interface and design review, with the six link rules and the takeover hold by the record of grants still away; the review table names a passing run for every serious finding.
* Murphi models of the link protocol and the slice pipeline, both on the RTL's takeover-hold rule (`make model`, about 7 minutes on one core), each shown to catch its fault variants.
* The whole RTL at full size, frozen at d159627. The grant merge registers each FIFO's readiness a cycle ahead and reads the egress data in a cycle of its own, which took the top's placed timing from -394 ps to within the trial goal (uncontended latency 9 of 10 cycles).
* The self-checking testbench with its reference model: twelve runs pass on the RTL and on both levels' netlists; mutants and coverage pass their bars at both levels and run in CI.
* The slice: routed, finished and streamed, its views written one corner per session (`make slice-abstract`), its hand-off folder built by `make slice-handoff`, and a whole `signoff` run ending in `SIGNOFF PASS`, again on the rebuild of run 018.
* Both levels build from a clean checkout to GDS with their hand-off folders (`make slice-handoff`, then `make top-dp top-cts top-grt top-route top-finish top-handoff`): run 018 took 3 hours 10 minutes on 15 cores, slice first (`runs/015`).
* A whole `signoff` run on the routed top in all five modes (run 018). `gatesim` (every bench run on the final netlist), `mutants`, `coverage`, `ir`, `power`, `placement`, `grid`, `macros`, `parasitics`, `corners`, `exceptions` and `sdc` pass, and with the settings of 0ef0dd1 so do `structure` and `crossings`.
* Scan at the top in its own flow: flops swapped by query (TAP and reset synchronizers kept plain, with their reasons in the configuration), 32 placement-ordered chains with lockup latches, reordered by clock leaf after the tree; scan and MBIST descriptions built by make; every chain shifts through the final netlists of both levels.
* Own checks for what `signoff` does not measure, each seen to fail on its bad case: four-state reset, SLVT share, skew across the hierarchy, flat timing, floorplan targets, IR drop, idle power, MBIST on the netlist, and the MBIST description's consistency with the interface.
* The top's core clock in three parts (specification, "Core clock tree"): a trunk of our own with taps by band and kind, the tree builder below the taps and gates only, and a balance step after it. Routed and extracted, it reaches all registers of the hierarchy over 134.9 ps at SS, where the stock tree had given 510 ps on placement parasitics.

Open:

* The top's detailed route. The router stops after its first pass so that every run ends with a database; run 018 left 33,062 violations, 81% of them in the spine's middle, where legalization had packed cells to 87% of the area around the grant merge and crossbar, and the spine's guides asked for every M2 and M3 track. Padding cells in global placement as in detailed placement (run 019) took the densest bin to 72% and the violations to 24,523, and is in the configuration from 82d8efc; the spine still needs more room or less logic per track before the router can converge. LVS (1,601 shorts), DRC and the routing check fail on these violations.
* Top timing, extracted: setup -60.1 ps at SS on the grant merge's clock gate enable, which is an OR over the FIFOs' state at a gate clocked some 300 ps before its registers; output setup -60.2 ps on two link outputs; hold -10.9 ps at FF on two scan inputs; and hold -314.7 ps in shift on the register port's crossing, which shift mode times as one clock. Flat timing across the hierarchy reads the same misses, so the slices add none of their own, but it does not take the at-speed exception on the slice scan inputs, which sign-off needs named as endpoints, and so also reads the lockup paths into slice 2 (-208.6 ps).
* Slew: 282 pins over 320 ps at SS (two spine-to-north nets on BUFx2 drivers, lockup latches far from the slice pins they feed) and 355 clock pins over 60 ps at TT. These want an ECO on the routed database (`make top-eco`, not yet run).
* Core clock skew across the hierarchy: 134.9 ps at SS and 121.5 ps at FF, extracted, against 100 ps. The latest sink is a lockup latch and the earliest slice 2; the top's own registers spread 129.5 ps. The balance step works on the tree builder's M5 wire estimate, and is to be redone against extracted delays.
* Weaknesses of the clock balance, found by reasoning and by run 016's reports: its 1,303 buffers sit below the taps, on branches that two registers do not share, so the 5% derates cost the paths between groups more than on a tree of common trunks; they toggle every cycle, so they add to the idle power; and the targets come from one wire estimate (above).
* The equivalence checks (`equiv`, `rtl`) find the 32 slice scan inputs rewired by the stitch, which the configuration's inserted list, made of ports, does not cover; `rtl` also leaves 7 grant merge registers undecided beside them.
* Idle standard-cell power is 34.2% of the workload's on run 018's final netlists, against 15%. In the slices (25.0%) the free-running input and grant registers and their clock tree set it; gating their data bits by their own valid bits is the expected fix and needs the slice to be implemented again (specification, Power). At the top (61%) the free-running registers, the tree and the 1,303 balance buffers keep toggling.
* The slice's fast-corner hold margin is thin (+2.8 ps), though flat timing on run 018 shows no hold miss inside the slices.
* The bench's virus run has all four ports granting in 971 of its 1,656 cycles, so it is lighter than "all ports full".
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

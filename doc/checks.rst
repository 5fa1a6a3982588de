Shortwing-PXA own checks
========================

``signoff`` judges each level on its own.
Seven targets of the specification fall outside what it measures, so we check them with short scripts of our own: the state of the outputs after reset, the SLVT share over the whole block, the core clock skew across the top and its eight slices, timing of the flat design, static IR drop at 1.25 times the power-virus load, idle power, and MBIST through the TAP on the final netlist.
Each check prints one ``PASS`` or ``FAIL`` line per result, and exits with 1 on a failure.
A check that cannot run, because a file is missing, a tool stops or a line of its output is not recognized, fails as well.
``make own-checks`` runs the first four, and ``make own-check-cases`` runs each of them on its own bad input, which it must reject.
The last three need the final netlists and databases and take longer, so they have their own targets, ``make final-checks`` and ``make final-check-cases``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Limit
     - Bad input
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.sh`` with ``tb/pxa_reset_xcheck_tb.sv``
     - the RTL, then the synthesized netlists of both levels
     - no unknown on a control output after reset
     - ``tests/cases/reset_sync_without_reset.sv``
   * - ``slvt-share``
     - ``scripts/slvt_share.py``
     - the furthest netlist or database of each level
     - at most 32% of the block's standard cells
     - ``tests/cases/slvt_share_over_limit.v``
   * - ``clock-skew``
     - ``scripts/clock_skew.tcl``
     - both levels, flat, in functional mode
     - core clock arrivals within 100 ps at SS and at FF
     - ``tests/cases/flat_late_slice_clock.v``
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - both levels, flat, in every mode of the top
     - no negative setup or hold slack at SS and at FF
     - the same netlists
   * - ``ir-drop``
     - ``scripts/ir_drop.py`` with ``scripts/ir_drop.tcl``
     - both routed databases, and the ``virus`` run on both final netlists
     - slice and top together at most 3% of 0.7 V per rail
     - ``tests/cases/ir_slice_one_power_pin.tcl``
   * - ``idle-power``
     - ``scripts/idle_power.tcl``
     - both final netlists, flat, and the ``workload`` run on them
     - idle standard-cell power at most 15% of the workload's
     - ``tests/cases/idle_slice_gates_open.tcl``
   * - ``mbist-netlist``
     - ``scripts/mbist_netlist.sh`` with ``tb/pxa_mbist_netlist_tb.sv``
     - both final netlists
     - MBIST done with no fail flag on all eight SRAMs
     - ``tests/cases/mbist_stuck_bit.sv``

Four-state reset check
----------------------

The testbench drives every input of ``shortwing_pxa`` to a known value from time zero and runs the three clocks at their functional rates.
The three resets are held low for 200 ns, which is 200 core, 40 register and 10 TCK cycles, and released together.
For 1.5 us after release every output is sampled in its own domain, half a period away from the edge that launches it, and must be 0 or 1.
Every flop starts unknown, so any control state that the resets miss shows up at the outputs.

In that window each die sends a retire mark, one request for a tile of its own slice, one request for a tile that all four dies share, and a final retire mark.
The register port reads ``ID`` and later ``STATUS``, and the TAP shifts out ``IDCODE``.
The run fails unless all eight grants arrive, ``ID`` and ``IDCODE`` read their fixed values and ``STATUS`` shows four valid watermarks, because a quiet block would leave the data paths behind the control outputs untried.

Two outputs are exempt where the interface leaves them undefined:

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
     - Reason
   * - ``lr_gnt_data``, ``dd0_gnt_data``, ``dd1_gnt_data``, ``dd2_gnt_data``
     - only in a cycle with the port's ``*_gnt_valid`` high
     - a grant word is defined only with its valid
   * - ``reg_rdata``
     - only while ``reg_ack`` is high after a read
     - read data is valid only then

``scan_out`` is checked, because it is tied low until the chains are inserted.
On a netlist with chains it would carry scan flop outputs, and this check would have to exempt it.

The RTL run uses ``tb/fakeram_256x64.sv`` for the SRAM, as every simulation does.
Icarus 13 elaborates all of the RTL.
It prints "sorry" notes for constant part-selects in ``always_comb`` (``pxa_pkg::seq_before`` and the head fields in ``pxa_slice``), which only widen a sensitivity list, so they are not failures.
The netlist run reads the synthesized netlists of the top and the slice, the same SRAM model, and the kit's Verilog cell models where they lie.
The kit has models for RVT cells only, so the LVT and SLVT cells of the netlists are renamed to their RVT twins in a copy under the build folder.
The cell models have no delays, so the run checks logic and not timing.

The bad input replaces ``pxa_reset_sync`` with a synchronizer that has lost its reset input.
The core and register logic are then never reset, and the run must fail on ``lr_req_credit``.

SLVT share
----------

The script counts the standard cells of each level by threshold voltage from the cell name suffix (``_R``, ``_L``, ``_SL``).
It reads structural Verilog, walking the top's hierarchy, or an OpenROAD database.
Taps, fill and decaps are physical-only and are left out, and so are macros.
The block total is the top's cells plus eight times the slice's, and the script checks that the top holds exactly eight slices.
Only the block total is held to the limit.
The per-level shares are printed to show where the SLVT cells sit.

``make slvt-share`` takes each level's furthest result: the final database, else the tree or placed database, else the synthesized netlist.

Flat read
---------

Clock skew and flat timing read the design the same way, in one OpenSTA session for each corner and mode.
Both netlists are read and linked at ``shortwing_pxa``, the top's SPEF is read as it is and the slice's once for each of ``u_slice0`` to ``u_slice7``.
The slow corner uses the kit's SS Liberty, the fast corner its FF Liberty, both with all three thresholds.
The SRAM has a typical view only and serves at both corners with the 10% derate that the SDC sets.

Each level is read at the furthest stage that has a clock tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Netlist
     - Parasitics
   * - routed
     - ``6_final.v``
     - ``6_final.spef``
   * - tree built, not routed
     - written from ``4_cts.odb``
     - estimated from placement, written from ``4_cts.odb``
   * - neither
     - ``1_2_yosys.v``
     - none

With a tree at both levels, clocks are propagated after the SDC is read, and ``::clock_tree_built`` is set so that the port budgets follow the tree.
When either level has no tree, the clocks are ideal, and both checks report what they can and fail.
A constraint that matches nothing in the flat netlist also fails the run, because it would leave a mode timed without its case analysis.
The synthesized top keeps its hierarchy, so the SRAM select pins that the ``func`` and ``mbist`` SDCs hold are not found there, while in a netlist written from a database they are.

The runs go side by side, ``CHECK_THREADS`` (3) at a time, and each takes one to three minutes.
Logs stay in ``build/checks/flat``.

Core clock skew
---------------

The check reads the functional mode's SDC and takes the latest arrival of the rising core clock at the clock pin of every register clocked by ``core_clk``, at the top and in all eight slices, with the SDC's late derate.
The SRAMs are macros and are left out of the spread, although flat timing covers their paths.
It prints the number of registers, the earliest and latest arrival and their spread for each level, then the spread over the whole block and the two registers that set it.
The spread must be at most 100 ps at SS and at FF.

The bad input is a small netlist of both levels in which each slice clocks its flop through sixteen buffers, about 360 ps behind the top's flop at SS and 180 ps at FF.
Its SDC is ``tests/cases/flat_late_slice_clock.sdc``.

Flat timing
-----------

The check reads each mode's SDC of the top (``func``, ``shift``, ``capture``, ``mbist`` and ``tap``) at SS and at FF, ten runs in all.
Each run prints the worst endpoints of every path group, the worst setup and hold path in full, and the setup and hold WNS and TNS in ps.
Setup and hold must both be met at both corners, although the specification asks for setup at SS alone.

The same late-clock netlists serve as its bad input, since the path from the top's flop into each slice then misses hold by about 280 ps at SS.

Activity from the bench
-----------------------

Static drop and idle power need the switching activity of the final netlists in known states of the block, and the bench's own runs give those states.
``scripts/bench_activity.py`` builds the bench in Verilator around the netlists of both levels, the SRAM model and cell models made from the kit's Liberty functions, as the scan shift simulation does.
The bench stays the top and runs unchanged.
A small module bound into it starts a VCD dump at the window's start and stops it at the window's end.
The window comes from the same run on the RTL, which prints its start and end as ``FIGURE`` lines.
The run on the netlists must pass and print every figure exactly as on the RTL, so both runs see the same cycles.
The dump keeps the netlist's instance names, so ``read_vcd`` finds every cell pin in it directly.
On the routed slice it annotates all 92,483 pins, and in the flat read of both levels every pin but the 1,112 of the SRAM macros, whose model is left out of the dump.
Both checks fail when fewer than 95% of the pins take their activity from the dump, the share that sign-off asks of its own power run.

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - Start
     - End
     - Cycles
   * - ``virus``
     - ``virus``
     - ``virus_start_ns``
     - ``virus_end_ns``
     - 1,656
   * - ``workload``
     - ``workload``
     - ``window_start_ns``
     - 1,000 cycles later
     - 1,000
   * - ``idle``
     - ``workload``
     - ``idle_start_ns``
     - ``idle_end_ns``
     - 500

The workload's window is cut to its first 1,000 cycles to keep the dump below 200 MB, since the block is then already at its full rate.
Verilator 5.046 stops with an internal error in V3Localize on the bench's clock loop once tracing is on, and crashes later with that pass alone turned off, so the netlist model is built with V3Localize and V3Gate off.
The build takes about half an hour at two threads and is made again only when a netlist or the bench changes.
Each run then takes about a minute.

The ``virus`` run holds the requests of three dies behind the fourth die's watermark and then lets all four stream at once.
In its window all four ports grant in 971 of the 1,656 cycles.
That is the bench's virus load, and it is the one we scale, so the drop is that of this run and not of a block in which every port grants in every cycle.

Static IR drop
--------------

The limit is 3% of 0.7 V, 21 mV, on each rail at 1.25 times the power-virus load, with 1.5 mW for each SRAM.
A slice hangs from the top's straps, so the drops of the two levels add.
``scripts/ir_drop.py`` measures both and adds them slice by slice:

1. Each of the eight copies of the routed slice is loaded with its own activity from the ``virus`` window, read with the slice's extracted parasitics at the typical corner, and fed by PDNSim at the slice's M6 power pins. This gives each copy's power and its own worst drop on VDD and on VSS.
2. The routed top is loaded with its own cells' activity, 1.5 mW in each SRAM and each slice's power from step 1, and fed at the bump points of its sign-off configuration (``power.sources``, on M9: every 2 um along each strap of the rail under each bump's 16 um pad, as ``flow/top/bumps.py`` writes them). PDNSim writes the voltage at every supply pin, so we take the worst one at each slice's pins.
3. For each slice and rail, the top's drop at the slice's pins and the slice's own drop are added. The block's drop is the largest of these sums and the top's own worst drop.
4. PDNSim turns each cell's power into a current at the nominal supply and solves a linear network, so the drop at 1.25 times the load is exactly 1.25 times the drop at the load. The script scales the drops by 1.25 and compares them with 21 mV.

The grid uses the platform's layer resistances, and 8.4e-3 and 8.9e-3 for M8 and M9, the values of the kit's extraction rules, because the platform gives those two layers none.
The macros get no Liberty in this session, so that the power we set for each of them is all that PDNSim counts there.
The pins of the SRAMs and slices then add no load to the top's nets that drive them, which lowers the top's switching power by a little.
The SRAM figure is the specification's and rests on no model of the macro.

``signoff`` judges each level alone at the workload's activity.
This check adds the levels and loads them with the virus run.
The specification shares the 3% as 0.75% for a slice and 2.25% for the top, and the script prints each level's part, but only the sum is judged.
Each slice's own drop is also judged on its own against the whole 21 mV, so a broken slice fails even before the top is routed.

.. list-table:: Virus load at 1.25 times, typical corner, routed slice
   :header-rows: 1

   * - Level
     - Power
     - VDD drop
     - VSS drop
   * - each slice, own
     - 9.60 to 9.72 mW
     - 4.81 to 4.84 mV (0.69%)
     - 4.21 to 4.23 mV (0.60%)
   * - top at the slices' pins
     - not measured
     - not measured
     - not measured

The top has no routed database yet, so the check reports the slices and fails.

The bad input keeps only the lowest M6 strap of each of the slice's power pins, as if the top fed the slice from one edge.
The grid inside the slice is unchanged.
The check must reject the slice on its own drop, and it does, at 214 mV on VDD and 215 mV on VSS.

Idle power
----------

With the clock running and no requests, standard-cell power must stay at or below 15% of its value in the sustained workload.
Standard cells here are every cell of both levels except the eight SRAM macros, and each slice counts with its own activity.
``scripts/idle_power.tcl`` reads both final netlists flat, with their extracted parasitics, and the functional constraints.
It takes the ``workload`` window and then the ``idle`` window from the bench, and compares the standard-cell power of the two.
The specification's power section names no corner, so we use the typical one (0.7 V, 25 C), at which sign-off takes its own power figure and at which the IR limit is set.
Leakage is about seven times larger at SS, so the idle share would be somewhat higher there.

The share is judged only on the routed top, because much of the idle power sits in the top's clock tree, which does not exist before.
Until then the check reports the share with the top's synthesized netlist and fails.

.. list-table:: Standard-cell power at the typical corner, routed slices and synthesized top
   :header-rows: 1

   * - Window
     - Slices
     - Top, without its clock tree
     - Block
   * - ``workload``
     - 63.79 mW
     - 7.16 mW
     - 70.94 mW
   * - ``idle``
     - 16.02 mW
     - 3.79 mW
     - 19.80 mW
   * - share
     - 25.1%
     - 
     - 27.9%

The slices alone are already above 15%.
In the idle window half of the power is in flops and most of the rest in the clock tree, so what remains is the clock of the flops that run free (the boundary registers, credit counters and watermark inputs, about a third of a slice's flops) and the tree that feeds them.

The bad input holds every slice's clock gate open in the idle window, as a gate stuck on would, so that the gated tree and the clock pins behind it toggle with the free clock while the data stays still.
The check must reach all eight gates and reject the idle power.
It reaches 1,969 clock pins in each slice, and the idle share rises from 27.9% to 74.9%.
While the design itself fails, that rise is what shows the case at work.

MBIST on the netlist
--------------------

``tb/pxa_mbist_netlist_tb.sv`` drives the block as a tester would, through the TAP and the register port alone, with the links quiet and ``scan_en`` at 0.
After the three resets it reads ``IDCODE``, checks that ``MBIST_STATUS`` is clear, shifts a 1 into ``MBIST_CTRL`` and polls ``MBIST_STATUS`` until done is set, at most 40 times.
It passes when MBIST was seen running, done is set with all eight fail flags clear, the ``STATUS`` register shows done and the links closed, and no credit or grant has left the block since the start.
``scripts/mbist_netlist.sh`` runs it in Icarus on the final netlists of both levels, with ``tb/fakeram_256x64.sv`` for the SRAM and the kit's Verilog cell models where they lie.
As in the reset check, LVT and SLVT cells are renamed to their RVT twins, and the models have no delays.

Until the top is routed, the run uses the synthesized netlists of both levels, reports its result, and the check fails because it has not seen the final netlist.
On the synthesized netlists MBIST is done 2,900 ns after the start bit is updated, at the ninth poll, with ``MBIST_STATUS`` 0x002 and ``STATUS`` 0x000000A0.
The run takes about three minutes.

The bad input is an SRAM model with bit 37 of word 0x5A stuck at 1 in bank 0 of every pending queue, which stands in for ``tb/fakeram_256x64.sv``.
MBIST must then flag exactly SRAMs 0, 2, 4 and 6, and it does, with fail flags 0x55 and ``STATUS`` 0x000055E0.
The model's own fault package cannot serve here, because vvp 13 crashes when an automatic function reads that package's queue.

Sign-off run
------------

``make signoff``, in ``flow/signoff.mk``, builds every level to GDS and then judges it.
From a clean checkout it builds everything, and in a working tree it builds what is out of date.
It runs these steps in order, each with its log in ``build/signoff_runs``, and carries on past a failure, so that one run lists everything that is still open:

.. list-table::
   :header-rows: 1

   * - Step
     - Make targets or command
   * - ``build-pxa_slice``
     - ``slice-finish``, then ``slice-handoff``
   * - ``build-shortwing_pxa``
     - ``top-finish``, then ``top-handoff``
   * - ``pxa_slice``
     - ``signoff run signoff/pxa_slice.toml --record``
   * - ``shortwing_pxa``
     - ``signoff run signoff/shortwing_pxa.toml --record``
   * - own checks
     - ``reset-xcheck``, ``slvt-share``, ``clock-skew``, ``flat-timing``, ``ir-drop``, ``idle-power``, ``mbist-netlist``, ``scan``, ``floorplan-check``
   * - bad inputs
     - ``own-check-cases``, ``final-check-cases``

A sign-off step passes only when its run's last line begins ``SIGNOFF PASS`` (followed by the level and its counts).
``SIGNOFF OPEN`` still has rows of the pending list standing, so it counts as not passed here.
Each step's verdict goes to ``build/signoff_runs/verdicts.txt``, and the run exits with 1 unless every step passed.
The whole run takes hours, so it runs outside CI. From an empty build folder, with 12 threads for the layout and 8 jobs for sign-off, the build steps took 3 h 15 min and the sign-off and own-check steps 1 h 56 min (runs 042 and 043).

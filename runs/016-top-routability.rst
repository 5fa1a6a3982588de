Top level: the merge's clock gates, and room for the router
===========================================================

Runs 020 to 024 share one synthesis of the top at 84c3414, after the grant merge's clock gate was split (specification, "RTL freeze"), and each ran in a folder of its own with 4 threads per stage.
Each changes one thing over the run before it, and each was judged after the clock tree or at global route, as the router's first pass on the old floorplan took 69 to 96 minutes (record 015).

The merge's clock gates
-----------------------

Run 018's sign-off and run 019's global route missed setup on the one gate over all eight slices' FIFO control (``u_grant_merge/u_gate/u_icg/ENA``, -60.1 ps extracted and -26.8 ps at global route), whose enable ORs every slice's grant valids and FIFO counts across the spine, at a gate clocked some 300 ps before its registers.
84c3414 gives each slice's FIFO control a gate of its own beside its FIFOs and the pick state one that opens on any ready head.
On the bench the twelve runs pass with the same figures (3.961 grants per cycle, latency 9 cycles), coverage passes and the mutants leave the same two survivors.
Run 020 (cd28baf, the old floorplan) then met setup after the tree, and at global route its worst path was a lane's queue gate (``g_lane[3].u_queue/u_gate/u_icg/ENA``, -9.6 ps), with no merge gate among the misses.

cd28baf also moves each lockup latch beside the flop whose clock leaf the scan reorder gives it (``scan reorder: 34 runs, ... 34 lockup latches moved to their new clock leaf``), runs design repair with 20% slew and load margins, and drops hold checks in shift on the register port's crossings into D pins.

Layer budgets at global route
-----------------------------

Before the floorplan changed, global route was run again on run 019's tree (a probe script, not committed) with the M2 and M3 budgets cut, so that the guides would leave more of those layers to pin access:

.. list-table::
   :header-rows: 1

   * - Layer adjustments
     - Result
   * - 0.25 on every layer (the platform's)
     - 0 overflow after 6 extra iterations, 834,861 um, about 5 minutes
   * - M2 0.6, M3 0.4, others 0.25
     - still iterating after 14 extra iterations in 25 minutes, stopped at the probe's 30-minute time-out
   * - M2 0.7, M3 0.55, M4 0.35, others 0.25
     - stopped after 12 extra iterations

So the 50 um spine had no spare horizontal room once M2 was held back for pin access.

Floorplan, density and tree buffers
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change over the run before
     - Hold buffers after the tree
     - Setup at global route (ps)
     - Wire at global route (um)
     - Densest 10 um bin, spine
     - Cells (area, um2) at global route
   * - 020
     - merge gates split (old floorplan: spine 50 um, north band 50 um, density 0.50)
     - 5,028
     - -9.6
     - 797,985
     - 75.9%
     - 47,398 (7,597)
   * - 021
     - spine 70 um, north band 60 um
     - 2,434
     - +0.047
     - 893,191
     - 72.7%
     - 47,358 (7,691)
   * - 022
     - egress port registers in the north band
     - 3,804
     - not run (tree only)
     -
     - 70.0% after the tree
     - 46,129 after the tree
   * - 023
     - tree buffers BUFx4 and BUFx8 instead of the builder's choice
     - 3,851
     - +0.320
     - 915,740
     - 62.5% (north band 66.4%)
     - 47,860 (7,437)
   * - 024
     - placement density 0.35
     - 3,709
     - +1.007
     - 887,639
     - 52.8% (north band 58.6%)
     - 47,228 (7,329)

The taller bands alone (run 021) left the spine's densest bin where it was, because global placement fills each bin to its target density and no further; the extra room stayed empty.
The cell probe of run 022's tree found the tree builder, left to choose, had used ``BUFx24`` throughout: 1,145 of them, 956 in the spine, about 418 um2, up to 19% of the densest bins' area.
With ``CTS_BUF_LIST`` set to ``BUFx4`` and ``BUFx8`` (run 023) the spine's tree buffers take 174 um2.
Run 023's router, with 10 threads, was stopped at 60% of its first pass in favour of run 024: it had 11,625 violations after 22 minutes 49 seconds, where run 019 had 12,876 after 34 minutes 41 seconds with 8 threads.

e16c3ff commits run 024's settings: spine 70.20 um, north band 60.21 um (block 307.96 by 311.31 um, aspect 1.011), density 0.35, the egress port registers in the north band region, the two tree buffers and up to 30 router passes.
The floorplan check passes on the new outline and the bump list that ``flow/top/bumps.py`` writes is unchanged.

Detailed route of run 024
-------------------------

The first route of run 024 was started with up to 30 passes and 14 threads::

    Completing 60% with 10256 violations.   elapsed time = 00:17:03
    Completing 90% with 12900 violations.   elapsed time = 00:36:35
    Completing 100% with 15065 violations.  elapsed time = 00:43:57
    [INFO DRT-0199]   Number of violations = 19869.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 16203 violations.   elapsed time = 00:13:54

The first pass was a fifth fewer violations than run 019's (24,523) in under half the time (44 against 96 minutes, with 14 threads against 8), but at the second pass's rate the router would not have converged within the session with time left to sign off, so it was stopped there and the stage was run again to its first pass alone (1c0fed2), which gives the database that is finished, streamed and signed off below.

The first pass took 45 minutes again and left the same 19,869 violations (the router is repeatable at a fixed thread count), and ``make top-finish`` then filled, reported and streamed it.
Mapped by band (the probe script of record 015), 15,592 of them lie in the spine, 3,922 in the north band, 343 in the south band and 12 over the upper slice row; by layer M2 holds 10,071 (4,578 end-of-line keep-outs), M3 4,510 and M4 3,131.
Across the spine's height they spread evenly, not along the slice edges, and most involve the grant merge's nets and the clock nets of its FIFO entries' gates.
So the lower density shortened the first pass but the spine's M2 and M3 remain the router's problem there; the layout picture (``doc/images/top_routed.png``) shows the crosses over the spine and over the lanes' logic between their SRAMs.

Sign-off of run 024
-------------------

``signoff run signoff/shortwing_pxa.toml --only lock,design,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals`` with 8 jobs on run 024's final database at a2c0f11, 24 minutes.
Left out: ``drc``, the deck's check, which took 1 hour 52 minutes on run 018 and cannot pass with the router's violations, and ``bench``, ``coverage`` and ``mutants``, which ran on the same RTL at 84c3414 (record above), so ``goals`` has no bench figures to judge in this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 018
     - Run 024
   * - setup, SS, at-speed modes
     - -60.1 ps, merge gate enable (after 0ef0dd1)
     - -80.9 ps, 14 endpoints: the crossbar's credit counters in the north band (``u_request_xbar/credits[81]`` to ``credits[70]``, a path of four long-wire buffer chains)
   * - output setup, SS
     - -60.2 ps, ``dd0_gnt_data[7]``
     - -0.4 ps, ``dd0_req_credit`` from the core reset synchronizer
   * - hold, FF, at-speed modes
     - -10.9 ps, 2 endpoints
     - met
   * - hold in shift
     - -314.7 ps, 45 endpoints (the register port's crossing)
     - -19.6 ps at SS, 2 endpoints (``scan_in[19]`` to ``u_csr/error_sticky[2][2]`` SI)
   * - electrical (slew over 320 ps)
     - 282 pins at SS, worst 742 ps
     - 75 pins at SS (2 at TT, 1 at FF), worst ``u_csr/_3365_/B`` 413.9 ps
   * - clocks (clock-pin slew over 60 ps at TT)
     - 355 of 9,597 pins, worst 248 ps on a lockup latch
     - 568 of 9,597 pins, worst 177.4 ps in the grant merge's FIFO entries
   * - lvs
     - 1,601 shorts
     - 1,229 shorts
   * - gatesim, structure, crossings, ir, power, corners, parasitics, sdc, constrained, exceptions
     - pass (structure, crossings with 0ef0dd1)
     - pass (gatesim 24 of 24 on the split merge gates; power 74.0 mW)

``equiv`` and ``rtl`` did not run in that pass: the check refused the ``[[inserted]]`` entry of 1c0fed2 that named the slices' scan inputs (``u_slice*/scan_in* matches no port of the final netlist``), so the entry is dropped again.
Run alone in a worktree with the entry of before, ``equiv`` proves every item but the 32 rewired slice scan inputs, with the cloned entry gates and the lockup latches as registers without a partner, and ``rtl`` leaves the same 32 inputs and 6 of 10,148 registers (``head_ready_q``) undecided.
``levels`` failed because the slice's whole run predates the merge's RTL change, which its bench reads; the slice's whole run is repeated below.

``signoff run signoff/pxa_slice.toml --record`` was then run again on the slice's unchanged layout at the new RTL and ends in ``SIGNOFF PASS pxa_slice: 26 passed``, with the figures of run 008 (setup +86.1 ps SS, hold +2.8 ps FF), so the top's ``levels`` check has a current slice run to read next time.
The floorplan-stage files of run 024's folder were once written again by an unintended ``make`` from the same committed inputs while its later databases stood; the later databases were not touched, and the checks below read them.

Own checks on run 024
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-skew``
     - spread 123.9 ps at SS (fail, limit 100) and 93.0 ps at FF (pass) over 28,781 registers; earliest a lane's queue (511.4 ps), latest slice 7 (635.3 ps); the top's registers spread 75.4 ps, each slice's 28.2 ps, and the slices' earliest registers differ by 65 ps among themselves
   * - ``make flat-timing``
     - setup -80.9 ps at SS in func, capture, mbist and tap (the credit counters, as in sign-off); hold -2.5 ps at FF inside slices 7, 0, 3 and 4 (``req_first_q[59]`` scan inputs) and on a ``req_credit`` scan input of slice 7; shift passes at SS and FF; the lockup paths into slice 2 that run 018 read (-208.6 ps) are gone
   * - ``make slvt-share``
     - 21.4% of 257,188 cells (top 11.6%, slice 23.6%)
   * - ``make reset-xcheck``
     - passes on the RTL and the synthesized netlists
   * - ``make top-scan-sim``, ``make top-scan-broken``
     - 32 chains of 900 and 901 with 34 lockup latches shift through the final netlists (1,029 shift cycles, none failing); the broken case fails on exactly chains 1 and 2
   * - ``make mbist-netlist``
     - passes on the final netlists of both levels (status done 2,900 ns after the start bit, no fail flag)
   * - ``scripts/check_floorplan.py`` on the final database
     - read 28 of 32 chains until 545884e (the trace took an output port's buffer after an egress port register); with it, 32 chains on runs 024 and 018 and 31 on a copy with one scan input cut
   * - ``make ir-drop``
     - at 1.25 x the virus load, VDD 16.95 mV (2.42%) and VSS 21.68 mV (3.10%, over 21 mV) at ``u_slice2``, of which 4.23 mV inside the slice (run 018: 17.12 and 22.59 mV)
   * - ``make idle-power``
     - idle is 34.2% of the workload's standard-cell power (29.18 of 85.28 mW, typical): slices 16.11 of 64.28 mW, top 13.07 of 21.00 mW (run 018: 13.48 of 22.13 mW at the top)

The skew, flat-timing, IR-drop and idle-power checks fail as listed in the pending list; the ECO stage was not run.

Top level routed, streamed and signed off in every mode
=======================================================

Run 018 is the first top to reach GDS.
It was built at commit 41941de on a new machine, from the checkout alone: ``make slice-handoff`` with 14 threads (52 minutes, synthesis to views), then ``make top-dp``, ``top-cts`` and ``top-grt`` with 8 threads, ``make top-route`` with 14, ``make top-finish`` and ``make top-handoff``.
Run 017, the same route started at 41941de on the machine before, was lost with that machine and left nothing.

Placement, the clock tree and global route came out identical to run 016 (record 014): 1,300 balance buffers, 4,916 hold buffers after the tree, 239 at global route, 845,853 um of global route with no overflow.
The slice's whole sign-off run on its rebuilt layout again ends in ``SIGNOFF PASS`` with the same figures as run 008 (setup +86.1 ps SS, hold +2.8 ps FF).

Detailed route
--------------

The router stops after its first pass (``DETAILED_ROUTE_END_ITERATION = 0``), so the run ends with a database, a violation report and a GDS however many violations remain::

    Completing 80% with 21724 violations.   elapsed time = 00:38:38
    Completing 100% with 26143 violations.  elapsed time = 01:09:01
    [INFO DRT-0199]   Number of violations = 33062.

The report holds 32,157 markers. Mapped by band and 10 um bin (a probe script, not committed), 80.7% of them lie in the spine, and 20,110 of those over its inner two slice columns (x = 82 to 226 um):

.. list-table::
   :header-rows: 1

   * - Band
     - Markers
   * - spine
     - 25,941
   * - north band
     - 5,912
   * - south band
     - 285
   * - upper slice row
     - 19

The upper slice row holds 19 markers and its channels none, so the channels that global routing had filled are not the cause.
The same probe on the global-routed database read the cell area and the route guides per 10 um bin.
The spine's densest bins hold 87% cell area (logic 67%, clock tree 14%, balance and hold buffers 6%), and the route guides there, summed as lengths over the bin's size, ask for 278 M2 and 289 M3 tracks where a bin has 278 of each.
Global placement ran without padding at a target density of 0.5, while detailed placement pads every cell by a site on each side, so the legalizer packed the spine's middle well past the density that global placement had planned.

Run 019: padding in global placement too
----------------------------------------

Run 019 is run 018 with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1`` on the command line, from the same synthesis, in a folder of its own, with 2 threads to global route and 8 to route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - densest spine bin after detailed placement
     - 67.7%
     - 54.0%
   * - densest spine bin at global route
     - 86.9%
     - 71.9%
   * - M2 / M3 guide tracks in the busiest bin
     - 278 / 289
     - 237 / 236
   * - global route: extra iterations, time, wirelength
     - 11, 9 min 54 s, 845,853 um
     - 6, 4 min 35 s, 833,963 um
   * - hold buffers after the tree, at global route
     - 4,916, 239
     - 5,199, 503
   * - setup after the tree's repair, at global route (flow SDC)
     - -18.0 ps, +0.010 ps
     - -73.1 ps, -26.8 ps
   * - router's first pass at 80%
     - 21,724
     - 16,588
   * - router's first pass, end
     - 33,062 in 69 min (14 threads)
     - 24,523 in 96 min (8 threads)
   * - markers in the spine, north band
     - 25,941, 5,912
     - 19,578, 4,570

Run 019's setup miss is the grant merge's clock gate enable (``u_grant_merge/u_gate/u_icg/ENA``).
Its enable is an OR over the slices' ``gnt_valid`` outputs, which reach it 877 ps into the cycle at SS, while the gate sits high in the tree and is clocked about 300 ps before the registers behind it::

    408.7 ^ u_slice7/core_clk (pxa_slice)
    877.1 v u_slice7/gnt_valid[1] (pxa_slice)
   1296.2 v u_grant_merge/u_gate/u_icg/ENA (ICGx2_ASAP7_75t_R)
   1305.7 ^ u_grant_merge/u_gate/u_icg/CLK
    -60.3   slack (VIOLATED)   (placement parasitics, after the tree)

Spreading the spine stretched that OR tree.

Run 019 cuts the router's first-pass violations by a quarter, and they still lie mostly in the spine, now spread over all four slice columns.
The padding goes into the top's configuration at the commit after this record, so the next top run starts from run 019's placement, and the merge gate's enable has to be met there: its terms come from the slices' boundary registers, and the gate is clocked some 300 ps before the registers behind it.
Run 019 was finished and streamed but not signed off.

Sign-off of run 018
-------------------

``signoff run signoff/shortwing_pxa.toml --record`` on run 018's final database, with 5 jobs, ran every check in all five modes.
The failures by class, with the figures that the pending list carries:

- Routing and layout: the router's remaining violations show in ``routing``, ``drc`` (3,032 markers in 20 of the deck's rules, most on M4 and V4 to V6) and ``lvs`` (1,601 shorts, among them VDD to VSS).
- Timing (extracted, SS and FF): setup -121.5 ps in func, capture and mbist on 15 endpoints, the worst five of them lockup latches into the scan inputs of slices 2 and 0, which only shift uses; output setup -60.2 ps (``dd0_gnt_data[7]``, 2 endpoints); hold -10.9 ps at FF on 2 endpoints, the worst a scan input in lane 0; hold -314.7 ps in shift on 45 endpoints, the worst of them the register port's crossing into ``u_csr`` (``access_wdata`` to ``wdata``, ``access_request`` to its synchronizer), which shift mode times as one clock with core_clk some 300 ps behind reg_clk.
- Clocks: clock-pin slew up to 248 ps at TT (limit 60) on 355 of 9,597 pins, the worst on a lockup latch.
- Electrical: 282 pins over the 320 ps slew limit at SS. The worst are two nets from the spine to the north band, each driven by a ``BUFx2`` over 120 um, which the router stretched to 245 um.
- Logic: the reg_clk lockup latches into two slices and the byte address's bits 1:0 were not listed; ``equiv`` and ``rtl`` find the slices' scan inputs rewired by the stitch; the reset entry for the core-ready synchronizer matched nothing, since the final netlist's reset crossing from ``core_rst_n`` already covers it.

``gatesim`` (every bench run on the final netlist), ``bench``, ``mutants``, ``coverage``, ``ir`` (1.36% at the workload), ``power`` (75.0 mW), ``parasitics``, ``corners``, ``macros``, ``grid``, ``placement``, ``exceptions`` and ``sdc`` pass, and the run took 1 hour 52 minutes with 5 jobs, most of it in ``drc``.
The verdict line reads ``SIGNOFF FAIL``, because the pending list of run 016 still held rows for checks that now pass; the list is rewritten to this run's misses.
Commit 0ef0dd1 lists the lockups and the address bits, drops the reset entry and times the slice scan inputs for setup in shift alone, as the flow's constraints already did; each has its reason in the configuration or the constraints.
The whole run read the constraints as each check started, so its last checks (``exceptions``, ``constrained``, ``sdc``) saw that first exception, which also cut the two reg_clk lockups' crossing bound in tap mode.
db1b577 limits the exception to paths from ``core_clk``. 82d8efc named the pins as a through point so that flat timing takes it too, but ``signoff run --only exceptions`` then found that exception matching no path in any mode (``fail paths: 1 of 23 exceptions match no path``), so 9c627db names them as endpoints again, on which ``signoff run --only exceptions`` passes (3 of 3 items), and flat timing in func reads the lockup paths (-208.6 ps at SS).

``signoff run --only structure,crossings,slack,constrained,exceptions,sdc`` at db1b577 on the same database then passed ``structure`` and ``crossings`` (each failing only on its stale pending row), and ``slack`` showed what the lockup paths had hidden::

    fail setup/func/SS: -0.060112 ns (at least 0), u_grant_merge/g_fifo[4].g_die[0].other_read[6]$_SDFF_PN0_/QN
        to u_grant_merge/u_gate/u_icg/ENA; 6 of 21707 endpoints miss, by 0.09997 ns in all

That is the grant merge's clock gate enable again, the path that run 019 stretched.

Own checks on run 018
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make -f flow/checks.mk clock-skew``
     - spread 134.9 ps at SS and 121.5 ps at FF over 28,781 registers (limit 100); run 016's tree read 180.4 and 165.2 ps on placement parasitics
   * - ``make slvt-share``
     - 21.3% of 256,816 cells (top 11.3%, slice 23.6%)
   * - ``make top-scan-sim``, ``make top-scan-broken``
     - 32 chains of 900 and 901 shift through the final netlists; the broken case fails on exactly chains 1 and 2
   * - ``make slice-scan-sim``, ``make slice-scan-broken``
     - 4 chains of 604 and 605 shift; the case fails on chains 1 and 2
   * - ``make reset-xcheck``
     - passes on the RTL and the synthesized netlists

   * - ``make -f flow/checks.mk flat-timing``
     - with the slice pins as a through point (82d8efc): setup -60.1 ps at SS in func, capture, mbist and tap, hold -10.9 ps at FF, shift hold -314.7 ps at SS, the top's own misses, none added inside the slices; with them as endpoints (db1b577, and again at HEAD), func reads -208.6 ps on the lockups into slice 2
   * - ``make -f flow/checks.mk ir-drop``
     - at 1.25 x the virus load, VDD 17.12 mV (2.45%) and VSS 22.59 mV (3.23%, over 21 mV) at ``u_slice2``, of which 4.23 mV inside the slice
   * - ``make -f flow/checks.mk idle-power``
     - idle is 34.2% of the workload's standard-cell power (29.57 of 86.42 mW, typical): slices 16.08 of 64.29 mW, top 13.48 of 22.13 mW

The skew's latest register is a lockup latch (``scan_lockup_25``, 628.7 ps at SS) and its earliest are in slice 2 (493.8 ps); the top's own registers spread 129.5 ps.

``make -f flow/checks.mk mbist-netlist`` passes on the final netlists of both levels (MBIST status done 2,900 ns after the start bit, no fail flag).
The ECO stage (``make top-eco``) was not run.

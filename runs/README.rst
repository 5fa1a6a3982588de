Runs
====

One row per run that decided something, failed ones included.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty unless the row says otherwise.
Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - a09dfed
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,880
     - ``001-slice-first-synthesis``
   * - 002
     - a701430
     - top (bench)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``002-bench-takeover-hold``
   * - 003
     - 59902e1
     - top (mutants)
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``003-mutants-first``
   * - 004
     - a09dfed
     - slice
     - global route (detailed route stopped)
     - +122 placed, +94 after CTS
     - 0
     - +10 after CTS
     - 
     - 1,206 after 3 passes
     - 3,006 placed
     - ``004-slice-placement``
   * - 005
     - e071815
     - top
     - global placement
     - -394
     - -94,911
     - 
     - 
     - 
     - 5,387 standard cells
     - ``005-top-placement``
   * - 006
     - e071815
     - slice
     - detailed route
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - ``006-slice-route``
   * - 007
     - 34e28d3
     - slice
     - routed, signoff timing and layout groups
     - +86.1 (SS, extracted)
     - 0
     - +2.8 (FF)
     - 0
     - 0 (router)
     - 3,231
     - ``007-slice-routed-timing``
   * - 008
     - 2746e8c
     - slice
     - whole sign-off run: ``SIGNOFF PASS``
     - +86.1 (SS, extracted)
     - 0
     - +2.8 (FF)
     - 0
     - 0 in judged rules
     - 3,231
     - ``008-slice-signoff``
   * - 009
     - d159627
     - top
     - global placement with scan; detailed placement failed (``DPL-0017``)
     - -170.9 placed, +1.9 after in-memory setup repair
     - -7,601
     - -5.8 (ideal clock)
     - 18,957 (placed estimate)
     - 
     - 6,165 standard cells
     - ``009-top-scan-flow-placement``
   * - 010, 011
     - d159627
     - top
     - detailed placement failed (``DPL-0017``): band regions act as fences
     - 
     - 
     - 
     - 
     - 
     - 
     - ``010-top-band-regions``
   * - 012, 013
     - d159627
     - top
     - global route stopped (overflow 11,717 at iteration 10 of 30)
     - +0.005 after the tree
     - 
     - -124.0 after the tree
     - 11,717
     - 
     - 
     - ``011-top-clock-tree-hold``, ``012-top-spine-congestion``
   * - 014, 015
     - d159627
     - top
     - global route, 0 overflow; detailed route stopped after its first pass (32,627 violations)
     - +58.4 placed, +0.125 after the tree, +0.144 at global route
     - 0
     - -144.9 after the tree
     - 0
     - 32,627 (router, first pass)
     - 7,835 standard cells (51,204 cells) at global route
     - ``013-top-route``
   * - 016
     - 48f4d8e (route: 6e36663)
     - top
     - global route, 0 overflow; detailed route stopped in its second pass (first pass 33,062 violations)
     - +0.010 at global route
     - 0
     - met with its 10 ps margin at global route (flow SDC)
     - 0
     - 33,062 (router, first pass)
     - 7,536 standard cells (46,856 cells) at global route
     - ``014-top-clock-trunk``
   * - 018
     - 41941de (sign-off settings: 0ef0dd1)
     - top
     - routed (router's first pass only), streamed, hand-off views, whole sign-off run in all five modes
     - -121.5 (sign-off, func, extracted)
     - -793.9
     - -10.9 (FF, func); -314.7 (SS, shift)
     - 0
     - 33,062 (router, first pass)
     - 7,536 standard cells (46,856 cells)
     - ``015-top-routed-signoff``
   * - 019
     - 41941de with ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``
     - top
     - routed (router's first pass only), streamed; not signed off
     - -26.8 at global route (flow SDC)
     - -26.8
     - met with its 10 ps margin at global route (flow SDC)
     - 0
     - 24,523 (router, first pass)
     - 7,609 standard cells (47,315 cells) at global route
     - ``015-top-routed-signoff``
   * - 020
     - cd28baf (synthesis at 84c3414)
     - top
     - global route, 0 overflow
     - -9.6 at global route (flow SDC)
     - -9.6
     - met with its 10 ps margin at global route (flow SDC)
     - 0
     - 
     - 7,597 standard cells (47,398 cells) at global route
     - ``016-top-routability``
   * - 021
     - cd28baf with spine 70 um, north band 60 um
     - top
     - global route, 0 overflow
     - +0.047 at global route (flow SDC)
     - 0
     - met with its 10 ps margin at global route (flow SDC)
     - 0
     - 
     - 7,691 standard cells (47,358 cells) at global route
     - ``016-top-routability``
   * - 022
     - 021 with the egress port registers in the north band
     - top
     - clock tree (global route stopped)
     - +0.985 after the tree's repair (flow SDC)
     - 0
     - met with its 10 ps margin after the tree (flow SDC)
     - 
     - 
     - 7,452 standard cells (46,129 cells) after the tree
     - ``016-top-routability``
   * - 023
     - 022 with tree buffers BUFx4 and BUFx8
     - top
     - global route, 0 overflow; router stopped at 60% of its first pass (11,625 violations)
     - +0.320 at global route (flow SDC)
     - 0
     - met with its 10 ps margin at global route (flow SDC)
     - 0
     - 
     - 7,437 standard cells (47,860 cells) at global route
     - ``016-top-routability``
   * - 024
     - e16c3ff (023 with placement density 0.35; route stage at 1c0fed2; sign-off settings a2c0f11)
     - top
     - routed (router's first pass; a second pass was stopped at a fifth of the block), streamed, hand-off views, sign-off in all five modes without the DRC deck
     - -80.9 (sign-off, func, extracted); +1.007 at global route (flow SDC)
     - -407.1 (sign-off, func)
     - met at FF in func; -19.6 (SS, shift)
     - 0
     - 19,869 (router, first pass)
     - 7,329 standard cells (47,228 cells) at global route
     - ``016-top-routability``
   * - 025
     - 024's global route at e16c3ff, routed with the flow at 6fadce2 and the router's passes to convergence (12 threads); sign-off at ca0ac60
     - top
     - routed to 0 violations in eight passes (3 h 23 min), finished, streamed, hand-off views, sign-off in all five modes
     - -83.1 (sign-off, func, extracted)
     - -459 (sign-off, func)
     - met at FF in func; -18.8 (SS, shift)
     - 0
     - 0 (router); 0 judged DRC markers on the 199 of 992 windows sign-off drew
     - 7,329 standard cells (47,228 cells) at global route
     - ``017-top-route-eco``
   * - 026
     - 025 with the ECO's clock step at c208f20 (6 threads)
     - top
     - ECO clock step legalized (132 cells, 216 nets to route again); its router stopped for the session's time, the second time at a fifth of its first pass with 1,953 violations (10 threads)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``017-top-route-eco``
   * - 027
     - 025 with the ECO's clock step at eb16216 (14 threads)
     - top
     - ECO clock step: 132 cells legalized, 216 nets with changed pins and 1,122 over changed cells to route again; router passes 12,600 and 3,043 violations, then stopped in the third pass with DRT-1231 (a scan enable pin without access point), no database
     - 
     - 
     - 
     - 
     - 
     - 
     - ``018-top-eco-clock-route``
   * - 028
     - rebuild from the checkout at 6c5dbcd on a new machine (15 threads); the ECO's clock corrections tried at the clock-tree stage
     - both
     - slice to hand-off views and top to detailed placement; the clock-tree stage stopped twice (a Tcl scope error, then EST-0104 after the corrections), no tree database
     - 
     - 
     - 
     - 
     - 
     - 
     - ``019-top-rebuild-cts-corrections``
   * - 029
     - 3d63203 on a new machine (15 threads): slice hold margin 20 ps; the clock corrections in the top's tree stage; top setup margin 80 ps, slew margin 40%
     - both
     - slice: SIGNOFF PASS (setup +1.3 ps SS, hold +14.4 ps FF); top: tree (balance 1,503 buffers, 3,520 hold buffers) and global route (no overflow, setup +28.3 ps at the estimate); detailed route to 0 violations in nine passes (4 h 15 min), finished and streamed; not signed off
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``020-top-tree-corrections-route``
   * - 029 (sign-off)
     - run 029's top as built at 3d63203, judged at ad043d8 (DRC deck in a run of its own)
     - top
     - ``signoff`` in all five modes: lvs, routing, drc, equiv, rtl, gatesim, ir, crossings, power (76.4 mW) and the constraint checks pass; slack, clocks (19 clock pins over 60 ps at TT, worst 72.4) and electrical (1 pin at 321.6 ps) open
     - -20.5 (7 output ports)
     - -59.2
     - -13.9 (FF, 216 input-port paths)
     - 0
     - 0 in judged rules (199 of 992 windows)
     - 7,869
     - ``021-top-signoff-eco``
   * - 030
     - 0fea7f6, then bc728e4: the routed ECO's timing step from run 029's final database against its sign-off parasitics, mending the slow clock nets itself
     - top
     - ECO: 625 hold buffers, 17 resized, 4 leaves split, 6 sized, 1 SRAM gate moved; first try (no padding) stopped after two router passes (4,351, 3,402 violations, 2,074 of them M1 spacing that did not move); second try with the flow's padding stopped after its first pass (4,893 violations, the same 2,074 on M1); no routed result
     - +0.2 (the ECO's own view)
     - 
     - 
     - 
     - 
     - 
     - ``021-top-signoff-eco``
   * - 031
     - 8b923fa, a7e96ac (clock gating), 148cbc1 (top flow)
     - slice and top
     - slice: routed, streamed, views; ``signoff`` passes every check but electrical (16 scan-enable pins over 320 ps at FF); top: global route on its views, no overflow, 4,019 hold buffers and 1,251 balance buffers at the tree stage
     - slice +42.6 (extracted); top +46.5 (estimate)
     - 
     - slice +17.6 (FF, extracted); top +10.0 (FF, estimate)
     - 0
     - 0 (slice)
     - 3,278 (slice)
     - ``022-clock-gating``
   * - 032
     - 66d2a1f (slice slew margin 20)
     - slice, then top
     - slice: routed, streamed, views; ``signoff`` passes every check but electrical (21 to 22 scan-enable pins over 320 ps, worst 360 ps at FF); top: global route on its views, no overflow, 17 leaves split, 1,459 balance and 4,180 hold buffers; then routed (0 violations, 7 passes, 4 h 24 min), finished, hand-off; ``signoff`` without drc: lvs and macros fail (the top holds an earlier slice abstract), clocks and setup pass
     - slice +39.4 (extracted); top +57.8 (extracted)
     - 0 (top)
     - slice +16.1 (FF, extracted); top -3.6 (SS, shift), -1.1 (FF)
     - 0
     - 0 (slice); top: router 0, deck not run
     - 3,267 (slice); 7,472 (top)
     - ``022-clock-gating``, ``023-scan-enable-split-top-route``
   * - 033
     - f241ce2 (scan-enable split)
     - slice
     - detailed route again from run 032's global route, finished, streamed, views, hand-off; ``signoff`` ends in ``SIGNOFF PASS``
     - +41.5 (extracted)
     - 0
     - +15.9 (FF, extracted)
     - 0
     - 0
     - 3,269
     - ``023-scan-enable-split-top-route``
   * - 034
     - cf74122 (top rebuilt from synthesis on run 033's slice; slew repaired again ahead of the detailed route; hold margin 15 ps)
     - top
     - global route from synthesis (1 h 15 min, 12 threads), no overflow; the slew step inserted 34 buffers (worst estimated slew 320.5 to 216.7 ps); routed to 0 violations with 14 threads (7 passes, 4 h 18 min, 879,743 um), finished and streamed; not yet judged by ``signoff``
     - +16.6 (estimate)
     - 0 (estimate)
     - +10.7 (FF, estimate)
     - 0
     - router 0; deck not run
     - 
     - ``024-top-rebuild-slew-repair``
   * - 035
     - 55c8843 (flow inputs of run 033)
     - slice
     - built again from synthesis on a new machine (34 minutes with 12 threads), routed in the same eight passes as run 033, views, hand-off; ``signoff`` ends in ``SIGNOFF PASS`` with every figure equal to run 033's
     - +41.5 (extracted)
     - 0
     - +15.9 (FF, extracted)
     - 0
     - 0
     - 3,269
     - ``025-rebuild-new-machine-eco-ndr``
   * - 036
     - 55c8843 (flow inputs of run 034)
     - top
     - built again from synthesis on run 035's slice: global route equal to run 034's, routed in the same seven passes (2 h 01 min with 12 threads), finished, hand-off; ``signoff`` without drc: lvs, macros and slack pass; 1 pin over the slew limit (330.3 ps); own checks pass but skew (105.7 ps at SS)
     - +3.5 (extracted)
     - 0
     - +6.6 (FF, extracted)
     - 0
     - router 0; DRC deck stopped after 70 of 199 windows, to give run 037 the cores
     - 7,907
     - ``025-rebuild-new-machine-eco-ndr``
   * - 037
     - 7cc5368 (``make top-eco-slew``, margin 20)
     - top (ECO on run 036)
     - slew step against sign-off's parasitics: 50 nets, 37 buffers, 74 nets routed again (1,884, 87, 11, 0 in four passes); whole ``signoff``: 28 passed (DRC included), electrical failed: port_data[89] mended, but 2 pins over on the new buffer's net (344.5 ps)
     - +3.6 (extracted)
     - 0
     - +6.5 (FF, extracted)
     - 0
     - 0 (router and deck)
     - 7,910
     - ``025-rebuild-new-machine-eco-ndr``
   * - 038
     - 7cc5368 (``make top-eco-slew``, second round, margin 30)
     - top (ECO on run 037)
     - slew step against run 037's parasitics: 179 slew violations, 78 buffers, 5 resized, 156 nets routed again (4,959, 72, 32, 0); whole ``signoff``: ``SIGNOFF OPEN``, 28 passed (DRC included), open: electrical, 1 pin over (325.8 ps) behind two of the step's own BUFx2
     - +8.0 (extracted)
     - 0
     - +7.1 (FF, extracted)
     - 0
     - 0 (router and deck)
     - 7,916
     - ``025-rebuild-new-machine-eco-ndr``
   * - 039
     - fecf861 (``make top-eco-slew``, third round, margin 30, no BUFx2)
     - top (ECO on run 038)
     - slew step against run 038's parasitics: 127 slew violations, 36 buffers, 4 resized, 76 nets routed again (2,332, 27, 10, 0); whole ``signoff``: ``SIGNOFF PASS``, 29 passed, DRC included; no pin over the slew limit (worst 299.0 ps at SS)
     - +7.9 (extracted)
     - 0
     - +7.1 (FF, extracted)
     - 0
     - 0 (router and deck)
     - 7,919
     - ``025-rebuild-new-machine-eco-ndr``
   * - 040
     - 6111b51 (slice inputs), 0ba6ece (views), judged at 2b93ca5
     - slice
     - built again from an empty build folder, views written in ``shift`` with the ``scan_en`` arcs; whole ``signoff``: ``SIGNOFF PASS``, 26 passed, every recorded figure equal to run 035's
     - +41.5 (extracted)
     - 0
     - +15.9 (FF, extracted)
     - 0
     - 0 (router and deck)
     - 3,269
     - ``026-reset-crossing-tap-edge-scan-enable``
   * - 041
     - 0ba6ece (register-port core-reset synchronizer, TAP falling-edge updates, ``scan_en`` timed in ``shift``), judged at 51a5600
     - top
     - from synthesis on run 040's views; no overflow; detailed route in five passes (19,631, 2,400, 1,337, 28, 0), 861,151 um; whole ``signoff``: ``SIGNOFF PASS``, 29 passed, DRC included, no ECO round; skew across the hierarchy 78.6 ps at SS
     - +25.2 (extracted)
     - 0
     - +3.4 (shift, SS, extracted)
     - 0
     - 0 (router and deck)
     - 7,919
     - ``026-reset-crossing-tap-edge-scan-enable``
   * - 042
     - 9bcf9e6 (the RTL, flow and constraints of runs 040 and 041), judged at 9274809
     - slice
     - ``make signoff`` from an empty build folder, RTL to GDS and hand-off in 35 minutes; whole ``signoff``: ``SIGNOFF PASS``, 26 passed, every recorded figure equal to run 040's
     - +41.5 (extracted)
     - 0
     - +15.9 (FF, extracted)
     - 0
     - 0 (router and deck)
     - 3,269
     - ``027-make-signoff-empty-build``
   * - 043
     - 9bcf9e6, judged at 9274809
     - top
     - ``make signoff`` from synthesis on run 042's views, to hand-off in 2 h 40 min; no overflow; detailed route in five passes (19,631, 2,400, 1,337, 28, 0) and 1 h 39 min, 861,151 um; whole ``signoff``: ``SIGNOFF PASS``, 29 passed, DRC included, every recorded figure equal to run 041's
     - +25.2 (extracted)
     - 0
     - +3.4 (shift, SS, extracted)
     - 0
     - 0 (router and deck)
     - 7,919
     - ``027-make-signoff-empty-build``

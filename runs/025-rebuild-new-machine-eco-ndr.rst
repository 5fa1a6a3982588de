Runs 035 and 036: both levels built again from the checkout on a new machine; the ECO's standing markers
=======================================================================================================

Why
---

The machine was replaced, so the build folder started empty and run 034's top had to be built again before
anything could judge it. Both levels were built from 55c8843, whose flow inputs are those of run 033's slice
(f241ce2) and run 034's top (cf74122); the later commits changed records and documents only.

Run 035: the slice (55c8843)
----------------------------

``make slice-handoff SLICE_THREADS=12`` from synthesis, 34 minutes (00:53 to 01:27). The detailed route took
18 min 50 s in the same eight passes as run 033 (9,708, 1,730, 1,633, 55, 11, 10, 10, 0), and the abstract is
again 66.768 x 82.96 um. ``signoff run signoff/pxa_slice.toml --record`` (3 jobs, 21 minutes, beside the top's
placement):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 410 s
   PASS  slack        45 of 45 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1178 s
   figures: ... synth_cells=25043 ... cell_area_um2=3268.8 wire_length_um=1.6285e+05 power_mw=4.9852 period_ns=1 setup_slack_ns=0.041457 hold_slack_ns=0.015864 timed_endpoints=17462 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pxa_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure equals run 033's, and the recorded figures in ``signoff.csv`` came out unchanged, so the slice's
flow repeats from the checkout.

Run 036: the top (55c8843)
--------------------------

``make top-grt TOP_THREADS=12`` from synthesis, 45 minutes (01:27 to 02:12), beside the slice's sign-off. Its
figures equal run 034's: 977,851 um of global-route wire with no overflow; the stage's design repair found
1,099 slew violations and inserted 1,590 buffers, its hold repair 189 buffers (``RSZ-0064`` again); the slew step
at the detailed route's start read the same 320.5 ps before and 216.7 ps after, with 34 buffers, and setup
+16.6 ps and hold +10.7 ps by the estimate.

``make top-route TOP_ROUTE_THREADS=12`` (02:13 to 04:16) converged in the same seven passes as run 034 (20,827,
2,572, 1,506, 44, 1, 1, 0) to the same 879,743 um of wire, in 2 h 01 min against run 034's 4 h 18 min with 14
threads; the first pass took 25 min 43 s (run 034: 64 minutes), with only 3 threads of side runs beside it.
``make top-finish`` took 5 minutes, ``make top-handoff`` 4 more.

``signoff run signoff/shortwing_pxa.toml --record`` with every check but ``drc`` (``--only``, 8 jobs, 22
minutes), with the pending list as it stood (rows for ``lvs``, ``macros``, ``slack`` and ``electrical`` from
run 032):

.. code-block:: text

   OPEN  electrical   26 of 31 items passed, 415 s
           fail slew/func/SS: 1 pins over; worst u_grant_merge/port_data[89]$_DFF_P_/D 0.3303 ns (at most 0.32) [open: ...]
   FAIL  slack        105 of 106 items passed, 427 s
           fail pending/*: nothing fails under the pending row shortwing_pxa:slack: remove the row
   FAIL  lvs          7 of 8 items passed, 484 s
           fail pending/*: nothing fails under the pending row shortwing_pxa:lvs: remove the row
   FAIL  macros       11 of 12 items passed, 574 s
           fail pending/*: nothing fails under the pending row shortwing_pxa:macros: remove the row
   PASS  clocks       55 of 55 items passed, 1221 s
   figures: ... synth_cells=36214 die_area_um2=95487 core_area_um2=94157 cell_area_um2=7906.9 wire_length_um=8.7974e+05 power_mw=65.399 period_ns=1 setup_slack_ns=0.003525 hold_slack_ns=0.006648 ...
   SIGNOFF FAIL shortwing_pxa (not signed off): 24 passed; failed: macros, lvs, slack; open: electrical; not applicable: antenna, record; not run: frozen, drc, rebuilt, faults

So the top built from synthesis on the slice's own views passes ``lvs`` and ``macros``, and ``slack`` in every
mode: setup +3.5 ps at SS, on the path that the estimate had named (+16.6 ps), from lane 3's queue head through
the request crossbar into ``g_lane[3].u_queue/g_prefetch[2].u_slot_gate/u_icg/ENA``; hold +6.6 ps at FF, from
``u_grant_merge/g_fifo[3].g_die[1].entry_mark[2]`` to ``u_grant_merge/gnt_credit[29]``. Every other check passed,
``routing``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``power`` (65.4 mW) and ``ir`` among them. What is left
is one pin over the slew limit: ``u_grant_merge/port_data[89]$_DFF_P_/D`` at 330.3 ps at SS, the only load of a
XNOR2x2 100 um away (36.1 fF of wire), whose estimate before the route had been under the step's 192 ps.

The project's own checks on it (``make own-checks``, ``make final-checks``, ``make top-scan-sim``):

.. code-block:: text

   PASS reset_xcheck rtl
   PASS reset_xcheck netlist
   PASS slvt_share: 17.9% of 266989 cells are SLVT (at most 32%)
   clock_skew slow (routed): 28781 registers, core_clk arrives from 475.6 ps (g_lane[3].u_queue/g_prefetch[0].request_q[13]$_DFF_P_/CLK) to 581.4 ps (u_slice0/req_valid_q[1]$_SDFF_PN0_/CLK), spread 105.7 ps
   FAIL clock_skew slow (routed): spread 105.7 ps is over 100 ps
   PASS clock_skew fast (routed)
   PASS flat_timing func slow (routed)
   ... (every mode at both corners passes)
   PASS ir_drop VDD: 11.73 mV (1.68%) at u_slice2, limit 21.0 mV
   PASS ir_drop VSS: 12.03 mV (1.72%) at u_slice2, limit 21.0 mV
   PASS idle_power typical (routed): idle is 12.7% of the workload's standard-cell power, limit 15%
   PASS mbist_netlist

Flat timing, which had missed hold by 1.1 ps on run 032, passes in every mode (hold +6.6 ps at FF). The skew
across the hierarchy misses at SS: the top's registers span 475.6 to 563.1 ps and the slices' 556.3 to 581.4 ps.
All 135 registers under 482 ps (the spread's 100 ps below the latest slice register) are lane 3's prefetch slots
(``g_lane[3].u_queue/g_prefetch[0..2]``, ``request_q`` and ``slice_q``, behind their slot gates), which the clock
balance after the tree had put with every other register at 563.0 to 592.9 ps by its estimate. Why its estimate
for these gates is about 90 ps late is still to be found; run 032's top read 76.2 ps. The scan shift simulation
passes through all 32 chains.

The ECO's standing markers
--------------------------

Run 030's ECO route (``runs/021``) kept 2,074 spacing markers on M1 through every pass, whatever its placement
did. ``make slice-eco-probe`` (``flow/common/eco_route_probe.tcl``) runs the ECO's routing steps
(``remove_fillers``, ``global_route -start_incremental`` and ``-end_incremental``, ``detailed_route``) on run
035's final slice database, with 3 threads beside the top's route. A first form of the probe, kept outside the
project, found the cause; the committed probe then gave the figures below. With no edit at all and the rules as
they stand, the router's first pass ended with 52 markers, and the next two passes left all 52:

.. code-block:: text

   [INFO FLW-0941] eco probe: 0 buffers added
   [INFO FLW-0942] eco probe: non-default rule set aside on 0 nets whose wires stand
   [INFO DRT-0199]   Number of violations = 52.
   Viol/Layer          M1     M2
   Metal Spacing        8     44
   (the same 52 after the second and the third pass)

Every one of them names a clock root net that has a non-default rule (the tree's double spacing), such as
``clknet_0_queue_clk``, ``clknet_0_g_input[0].u_req_gate.gated_clk`` or ``delaynet_9_core_clk``, against VDD, VSS
or a neighbouring signal. The router reads such a standing wire against its rule, finds it too close, and does
not rip it up. In the first form of the probe, with the rule taken off the 27 routed nets that have one
(``setNonDefaultRule NULL``), the same first pass with no edit ended with no violation. The committed probe's
second case puts 40 buffers in front of flop data inputs, legalizes only them, sets the rule aside on the same
27 nets and routes:

.. code-block:: text

   [INFO FLW-0941] eco probe: 40 buffers added
   [INFO FLW-0942] eco probe: non-default rule set aside on 27 nets whose wires stand
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:29:58, elapsed time = 00:10:28, memory = 7422.97 (MB), peak = 8277.88 (MB)

Sign-off's ``routing`` and ``drc`` pass on the same slice, so the 52 markers are the router's reading of its own
rule on standing wires, not faults in the layout.

``flow/top/eco.tcl`` now sets the rule aside on every net whose wires stand, for the route only, and puts it
back afterwards, so the database keeps it; nets that the ECO routes again keep theirs. Run 030's 2,074 markers
look like the same kind, but they were not read by net, so that is not yet shown on the top.

Run 037: the slew step on run 036 (7cc5368)
-------------------------------------------

Run 036 meets setup and hold, so the ECO's timing step, which repairs hold to its 15 ps margin against the
extracted layout, would put in far more than the one pin needs. ``flow/top/eco.tcl`` has a third step for this
case (``ECO_STEP=slew``, ``make top-eco-slew``): ``repair_design`` alone against sign-off's parasitics, with
``ECO_SLEW_MARGIN`` percent to spare, then the ECO's legalization of the changed cells only and its route of the
changed nets, with the non-default rules set aside as above. From run 036's final database, with sign-off's
SPEF and a margin of 20%:

.. code-block:: text

   u_grant_merge/port_data[89]$_DFF_P_/D  320.00  330.27  -10.27 (VIOLATED)
   [INFO RSZ-0034] Found 50 slew violations.
   [INFO RSZ-0038] Inserted 37 buffers in 50 nets.
   [INFO FLW-0952] eco: 37 new, resized or moved cells to legalize
   [INFO FLW-0950] eco: 74 nets with changed pins and 0 nets over changed cells to route again
   [INFO FLW-0954] eco: non-default rule set aside on 762 nets whose wires stand

The router converged in four passes (1,884, 87, 11, 0), about 40 minutes with 10 threads, and the standing
clock wires gave no marker. The ECO's own session read hold at -6.4 ps where sign-off reads +6.6 ps: it loads
both corners at once and finds no parasitics for the tree's cloned gate nets (``STA-1650``, the names with a
``/`` noted in the README), so its hold figure is not sign-off's; the slew step does not act on hold.

``signoff run ... -D top_results=.../eco_slew --record`` (8 jobs): ``slack`` passes in every mode (setup +3.6 ps
at SS, hold +6.5 ps at FF), and ``port_data[89]`` is mended, but ``electrical`` finds two pins over the limit on
one of the step's own nets:

.. code-block:: text

   FAIL  electrical   26 of 31 items passed, 600 s
           fail slew/func/SS: 2 pins over; worst u_request_xbar/_5108_/A 0.3445 ns (at most 0.32), u_csr/_3451_/A 0.3404 ns (at most 0.32)

Both pins are the loads of ``net20798``, behind ``wire20799`` (a BUFx2 that the step put on ``watermark[11]``).
The step sized it by the placement estimate of a net that was not yet routed, and the routed net came out at
least 1.34 times slower (344.5 ps against at most 256 ps by the estimate). A second round (run 038) starts from
run 037's database against the parasitics that sign-off extracted from it, with 30% to spare, so that a new net
that comes out 1.34 times slower stays at about 300 ps.

The same sign-off run went on to its end, with the DRC deck (8 jobs in all, beside run 038's ECO; 49 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 2936 s
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
           note: 121964 markers lie in 19 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=7909.6 wire_length_um=8.7971e+05 power_mw=65.391 period_ns=1 setup_slack_ns=0.003582 hold_slack_ns=0.006549 ...
   SIGNOFF FAIL shortwing_pxa (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

So on run 037 every check passes but ``electrical``, the DRC deck and ``routing`` included: the ECO's route left
no marker in the judged rules. (The pending row for ``electrical`` was written while the run went on, so the run
reports the miss as failed, not open.)

Run 038: the slew step's second round (7cc5368)
-----------------------------------------------

``make top-eco-slew TOP_ECO_SLEW_BASE=.../eco_slew/6_final.odb TOP_ECO_SLEW_VARIANT=eco_slew2
ECO_SLEW_MARGIN=30 ECO_SPEF_DIR=<run 037's sign-off parasitics>``:

.. code-block:: text

   u_request_xbar/_5108_/A               320.00  344.46  -24.46 (VIOLATED)
   u_csr/_3451_/A                        320.00  340.37  -20.37 (VIOLATED)
   [INFO RSZ-0034] Found 179 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 78 buffers in 177 nets.
   [INFO FLW-0952] eco: 83 new, resized or moved cells to legalize
   [INFO FLW-0950] eco: 156 nets with changed pins and 0 nets over changed cells to route again

The router converged in four passes (4,959, 72, 32, 0), 33 minutes with 10 threads beside run 037's sign-off.

``signoff run ... -D top_results=.../eco_slew2 --record`` (10 jobs) with every check; the pending row for
``electrical`` was in place:

.. code-block:: text

   OPEN  electrical   26 of 31 items passed, 392 s
           fail slew/func/SS: 1 pins over; worst u_request_xbar/_3810_/A 0.3258 ns (at most 0.32) [open: ...]
   PASS  slack        105 of 105 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 594 s
   PASS  routing      6 of 6 items passed, 1000 s

Setup is +8.0 ps at SS and hold +7.1 ps at FF, in every mode. The two pins of run 037 are mended, and one more
is over by 5.8 ps: ``u_request_xbar/_3810_/A``, an INVx4 at the end of a chain of two of the step's own
BUFx2_ASAP7_75t_L (``wire20795`` from run 037, ``wire20850`` from this round). At FF and TT the worst slew is
260.1 and 277.9 ps. Both rounds thus left their only misses behind the step's own weakest buffers, sized on
the estimate of a net not yet routed. The step now keeps BUFx2 out of its repair (``ECO_SLEW_DONT_USE``), and a
third round (run 039) starts from run 038 against run 038's own extracted parasitics, with 30% to spare.

The own checks on run 038 (``make clock-skew flat-timing`` with ``TOP_RESULTS`` on the variant): flat timing
passes in every mode at both corners, and the skew across the hierarchy reads 106.0 ps at SS (475.5 to 581.4
ps), the same lane 3 prefetch registers as on run 036.

Run 038's sign-off went on to its end, with the DRC deck (43 minutes in all, beside run 039's ECO):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1000 s
   PASS  clocks       55 of 55 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  drc          3 of 3 items passed, 2594 s
           note: 121957 markers lie in 19 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=7915.6 wire_length_um=8.7992e+05 power_mw=65.387 period_ns=1 setup_slack_ns=0.007994 hold_slack_ns=0.007128 ...
   SIGNOFF OPEN shortwing_pxa (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Run 038 is the best judged top so far: every check passes but the one slew pin on its pending row.

Run 039: the slew step's third round, without BUFx2 (fecf861)
--------------------------------------------------------------

``make top-eco-slew TOP_ECO_SLEW_BASE=.../eco_slew2/6_final.odb TOP_ECO_SLEW_VARIANT=eco_slew3
ECO_SLEW_MARGIN=30 ECO_SPEF_DIR=<run 038's sign-off parasitics>``, with BUFx2 kept out of the repair:

.. code-block:: text

   u_request_xbar/_3810_/A               320.00  325.80   -5.80 (VIOLATED)
   [INFO RSZ-0034] Found 127 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 125 nets.
   [INFO FLW-0952] eco: 40 new, resized or moved cells to legalize
   [INFO FLW-0950] eco: 76 nets with changed pins and 0 nets over changed cells to route again

The router converged in four passes (2,332, 27, 10, 0). ``signoff run ... -D top_results=.../eco_slew3 --only``
with every layout and timing check but ``drc`` (14 jobs, 10 minutes), with the pending row for ``electrical``
still in place:

.. code-block:: text

   FAIL  electrical   31 of 32 items passed, 262 s
           fail pending/*: nothing fails under the pending row shortwing_pxa:electrical: remove the row
   PASS  slack        105 of 105 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 372 s
   PASS  routing      6 of 6 items passed, 557 s
   figures: ... cell_area_um2=7918.8 wire_length_um=8.7994e+05 power_mw=65.392 period_ns=1 setup_slack_ns=0.007902 hold_slack_ns=0.007132 ...

No pin is over the slew limit at any corner any more: the worst is ``u_request_xbar/_3810_/A`` at 299.0 ps at SS,
252.9 ps at FF and 261.1 ps at TT. Setup is +7.9 ps at SS and hold +7.1 ps at FF. (``goals`` reported an error in
this run because its ``--only`` list left out ``bench``, whose figures the goals read; that is the run's
selection, not a miss.) The pending row for ``electrical`` is removed, and a whole ``signoff`` run on run 039
was started.

The whole run on run 039 (``signoff run signoff/shortwing_pxa.toml --record -D top_results=.../eco_slew3``, 14
jobs, 29 minutes), with only the own check ``clock_skew`` on the pending list:

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 469 s
   PASS  slack        105 of 105 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  routing      6 of 6 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1716 s
   figures: ... cell_area_um2=7918.8 wire_length_um=8.7994e+05 power_mw=65.392 period_ns=1 setup_slack_ns=0.007902 hold_slack_ns=0.007132 ...
   SIGNOFF PASS shortwing_pxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off by ``signoff`` on run 039 (fecf861), with the slice signed off on run 035. The project's
own checks were not run on run 039 for lack of time: flat timing, skew, IR drop, idle power, MBIST and the scan
shift were last read on run 036 (and flat timing and skew on run 038), and the skew across the hierarchy misses
there (105.7 and 106.0 ps at SS against 100 ps), so the design as a whole is not closed. The hand-off folder
(``make top-handoff TOP_HANDOFF_VARIANT=eco_slew3``) has not been written from run 039 yet.

After the sign-off, ``make clock-skew flat-timing`` with ``TOP_RESULTS`` on run 039: flat timing passes in every
mode at both corners, and the skew across the hierarchy reads 106.1 ps at SS (475.3 to 581.4 ps, the same lane 3
prefetch registers), a miss, and passes at FF. ``make top-handoff TOP_HANDOFF_VARIANT=eco_slew3`` then wrote the
hand-off folder from run 039 (GDS, LEF, Liberty at SS, TT and FF one corner per session, netlist, SPEF, SDC and
scan description). IR drop, idle power, MBIST and the scan shift were not run on run 039.

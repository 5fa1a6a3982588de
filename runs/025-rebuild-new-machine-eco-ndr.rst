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
+16.6 ps and hold +10.7 ps by the estimate. ``make top-route TOP_ROUTE_THREADS=12`` started at 02:13; its first
pass ended with the same 20,827 violations in 25 min 43 s (run 034: 64 minutes with 14 threads).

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

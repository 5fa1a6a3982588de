Run 029 signed off at the top, and run 030: the routed ECO against its misses
============================================================================

The databases of run 029 (``runs/020``) were still on the machine at the session's start, so its routed and
streamed top (hand-off views built at 3d63203) was judged first, and a routed ECO (run 030) was then made
from it against what sign-off found.

Run 029: the top's sign-off
---------------------------

``signoff run signoff/shortwing_pxa.toml --only`` every group but the DRC deck, bench, coverage and mutants
(10 jobs, 21 minutes, at ad043d8):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 628 s
   PASS  ir           2 of 2 items passed, 704 s
   PASS  routing      6 of 6 items passed, 844 s
   PASS  exceptions   3 of 3 items passed, 1228 s
   OPEN  clocks       50 of 55 items passed, 1229 s
   OPEN  slack        96 of 105 items passed, 469 s
           fail output_setup/func/SS: -0.02051 ns (at least 0), u_grant_merge/port_data[123]$_DFFE_PP_/QN to dd2_gnt_data[27]; 7 of 170 endpoints miss, by 0.0592 ns in all
           fail hold/func/FF: -0.01389 ns (at least 0), lr_req_data[35] to g_lane[0].u_ingress/port_data[35]$_DFF_P_/D; 216 of 21735 endpoints miss, by 1.128 ns in all
   OPEN  electrical   26 of 31 items passed, 464 s
           fail slew/func/SS: 1 pins over; worst u_request_xbar/_3750_/A 0.3216 ns (at most 0.32)
           fail slew/func/TT: 72.419 ps (at most 60), u_grant_merge/g_fifo[0].g_die[2].entry_grant[28]$_DFF_P_/CLK; 19 of 9599 pins over
   figures: ... cell_area_um2=7869.4 wire_length_um=9.0994e+05 power_mw=76.401 period_ns=1 setup_slack_ns=-0.02051 hold_slack_ns=-0.01389

Every other group that ran passed (lock, design, placement, size, structure, grid, equiv, macros, crossings,
parasitics, corners, power, rtl, gatesim, constrained, sdc, levels); ``goals`` had no bench figures, since
the bench did not run. Against run 025's sign-off (``runs/017``) this is the first top with LVS and routing
passing on a converged route, and the misses shrank to:

- setup -20.5 ps at SS on 7 of 170 output ports (``dd2_gnt_data[27]`` and others of the die-to-die grant
  data), all in func, capture, mbist and tap (run 025: -83.1 ps on the crossbar's credit counters, which now
  pass);
- hold -13.9 ps at FF on 216 input-port paths into the north band's ingress registers (``lr_req_data[35]`` to
  ``g_lane[0].u_ingress/port_data[35]``). The port budget refers to the register nearest the mean arrival,
  ``u_grant_merge/g_fifo[2].g_die[2].entry_grant[107]`` at 278 ps at FF; the ingress registers stand at
  about 353 ps, so the input path needs about 88 ps with the 8 ps hold uncertainty, and has 75 ps
  (five hold buffers from the flow, whose estimate had other arrivals);
- one pin at 321.6 ps against the 320 ps slew limit at SS (run 025: 78 pins, worst 411.1 ps);
- 19 of 9,599 clock pins over 60 ps at TT, the worst at 72.4 ps (run 025: 486, worst 171.6 ps), on three
  leaves under the grant merge's FIFO entry gates and one SRAM's clock pin (61.2 ps).

Sign-off's own figures: 219,641 cells over both levels, 76.4 mW, static IR drop 0.80% at the workload,
clock skew 70.2 ps, port skew 42.4 ps.

Flat timing and the slices' scan inputs
---------------------------------------

Run 029's flat timing (``runs/020``) read -135.8 ps in func at SS from the top's ``scan_lockup_7`` into
``u_slice0``'s first scan flop. The at-speed constraints declare that path's setup false, with the slice's own
``rtl`` proof behind it (specification, "Scan"), but they name the slices' scan input pins as the endpoint,
which in the flat read of both netlists are hierarchical pins; the timer dropped the exception with a warning
(``Warning 1551 ... 'u_slice0/scan_in[3]' is not a valid endpoint``) and the check passed over that warning,
since it failed only on constraints that match nothing. Two changes:

- The at-speed exception names the pins with ``-through`` when the flat check sets ``::flat_read``, and with
  ``-to`` otherwise, so sign-off reads the same line as before. A first form that named the lockups' outputs
  instead (``-from core_clk -through scan_lockup_*/Q -to core_clk``) worked in the flat read but matched no path
  in sign-off (``fail paths: 1 of 25 exceptions match no path in any mode``), and was dropped.
- The flat check now fails on any constraint that names a pin the flat read does not take as a start or end
  point; its bad case (an exception ending on a slice's input pin, ``tests/cases/flat_hier_endpoint.sdc``) is
  rejected.

On run 029's netlists, func at SS then reads setup -0.7 ps TNS -0.7 ps (``dd2_gnt_data[27]``, the same output as
sign-off's), hold +9.7 ps.

The DRC deck ran in a sign-off run of its own (``--only drc``, 2 jobs beside the ECO's router, 2 h 35 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9282 s
           note: the deck ran on 199 of the die's 992 windows; --seed draws others
           note: 122802 markers lie in 18 rules that stock blocks break too, and are not judged

Own checks on run 029
---------------------

On both levels' final netlists, databases and the flow's SPEFs, at 539e0b7 (flat timing with the exception
above) and bc728e4:

- ``make flat-timing``: func, capture, mbist and tap at SS setup -0.7 ps (``dd2_gnt_data[27]``), hold +9.7 ps;
  at FF setup +92.6 ps, hold +0.6 ps; shift +489.0/+9.7 ps at SS and +700.5/+6.0 ps at FF. FAIL on the 0.7 ps.
- ``make clock-skew`` (again, with the new verdict): 77.7 ps at SS, 65.6 ps at FF. PASS.
- ``make slvt-share``: 22.6% slice, 12.5% top, 20.7% of 269,521 cells. PASS.
- ``make ir-drop``: VDD 11.75 mV (1.68%), VSS 12.01 mV (1.72%) at u_slice2, limit 21.0 mV. PASS.
- ``make idle-power``: workload 88.24 mW of standard cells (slices 64.89, top 23.35), idle 30.34 mW (slices
  16.04, top 14.29), 34.4%. FAIL, as on runs 024 and 025 (34.2%). The top's idle power alone is 16.2% of the
  workload's, so the block cannot reach 15% without RTL gating at both levels and a new implementation.
- ``make mbist-netlist``: ``STATUS register 0x000000a0``, ``PASS mbist_netlist``.
- ``make top-scan-sim`` on the scan description that run 029's hand-off built: ``scan sim shortwing_pxa: 32 chains,
  1029 shift cycles, 0 failing``. The broken-chain case was not run again (it ran on run 024).

Run 030: the routed ECO against run 029's misses
------------------------------------------------

``make top-eco TOP_ECO_BASE=<run 029's final database> ECO_SPEF_DIR=<sign-off's parasitics of it>`` (10
threads, flow at 0fea7f6, then bc728e4; the second try's parasitics came from ``signoff run --only parasitics``
on the same database, identical but for the date line). The timing step was changed for it:

- It mends the clock nets over 60 ps at SS itself (``clock_eco_mend_slow_nets``, now in
  ``flow/top/clock_eco_routed.tcl``), by splitting, sizing and moving only, so that one route follows: a leaf
  whose registers lie in two groups more than 60 um apart gets a second buffer of its master at the second
  group's centroid, a compact leaf is sized up to BUFx12f, and an SRAM's gate further than 10 um from the
  macro's clock pin moves beside it.
- It reads sign-off's parasitics before the constraints, so that the port budgets refer to the register that
  the extracted arrivals put nearest the mean, as sign-off does.
- It keeps the wires of nets over the changed cells, as run 026 did (run 027, which took them, had more
  violations).

Its view before the repair, with the flow's constraints on sign-off's parasitics, and what it did:

.. code-block:: text

   worst slack max -18.03
   worst slack min -14.71
   [INFO FLW-0984] clock eco: of 18 clock nets over the slew, 4 leaves split, 6 sized up, 1 SRAM gates moved to their pins, 7 left
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0046] Found 371 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 625 hold buffers.
   [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0951] eco: 0 delay cells in front of hold endpoints
   [INFO FLW-0952] eco: 653 new, resized or moved cells to legalize
   [INFO FLW-0950] eco: 1282 nets with changed pins and 0 nets over changed cells to route again

The setup repair ended at +0.245 ps on its 6 endpoints (``dd1_gnt_data[1]`` last). The 7 nets left by the
clock step are those whose driver is neither a buffer that drives registers only nor a gate that drives an
SRAM, or an SRAM gate already within 10 um of its pin; the step does not list them, and they were not read.

First try. Legalized without padding (largest move 9.6 um), the router's first two passes ended with 4,351 and
3,402 violations, 1 h 19 min each, and 2,074 spacing markers on M1 after both, where no net is routed:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     M4     V4     V5
   Metal Spacing     2074   1247      0      4      1      0      0
   Short                0     34      2      7      3      0      0

Markers that no pass moves, on a layer that carries only the cells' own pins, point at the placement; run
027's 1,530 M1 markers after its second pass read the same way. The flow's own detailed placement pads every
cell by a site on each side (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), and the ECO's legalization did not, so the
first try was stopped and the step now sets the same padding before it legalizes (bc728e4).

Second try. The same repair, legalized with the padding (largest move 12.2 um, no failure), 1,288 nets to route
again. Its first pass took 1 h 22 min and ended with more violations, not fewer, and the same M1 count:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4893.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing     2074   1266      0     82      0     40      0     16      0      7      0      0
   Short                0    196     16    199      1     94     12    101      0     42      0     21

So the padding is not the cause. The router's own check (``drt::check_drc``, 12 threads, an OpenROAD probe not
committed) on run 029's unchanged final database, the ECO's starting point, finds no M1 marker, so the ECO's
steps make them (the cells' removal of fillers, the wires it takes off 1,282 nets, or the incremental global
route), which is still to be found. The same check finds 589 markers elsewhere on that database, where the
route's last pass had reported 0 on its own (the fill-cell and finish steps run after it): 308 on M2, 203 on
M3, 32 on M4, 41 on M5 and 5 on M6, of them 381 end-of-line keep-outs, 90 spacings, 57 corner spacings, 47
end-of-line spacings and 14 minimum widths, all a few nanometres across. Sign-off's ``routing`` and ``drc``
pass on that database; the markers are listed here as a finding that neither explains. The second try was stopped after its first pass, since the
session could not hold the rest of its route and a sign-off; the ECO has no routed result, and the top's
figures stay run 029's.

What stands for the next ECO: the repair itself looks sound in its own view (hold and the outputs' setup met
with 642 changed cells), but every routed ECO so far (runs 026, 027 and 030) has spent over an hour a pass on
the whole die without converging, and the fixed M1 markers would stop any of them. A route of the whole block
again from the global route, with the port hold margin raised so that the flow itself meets the input hold that
sign-off reads, is the other way (4 h 15 min for run 029's route).

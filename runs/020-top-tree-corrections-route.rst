Run 029: the whole block rebuilt with the clock corrections in the tree stage
==============================================================================

The machine again had none of the earlier databases, so both levels were rebuilt from the checkout, with the
flow at 3d63203. Every stage ran with 15 threads, one stage at a time, except the slice's sign-off, which ran
with 4 jobs beside the top's placement.

What changed in the flow, and why
---------------------------------

- The slice keeps 20 ps of hold margin instead of 10. Run 025's flat timing read -1.6 ps of hold at FF inside
  the slices (``req_first_q[59]`` scan inputs) where the slice's own sign-off read +2.8 ps, so hold inside a
  slice reads about 4.4 ps worse in the hierarchy than alone.
- The top's clock corrections (``flow/top/clock_eco.tcl``) now run in the after-tree step, ahead of the
  balance, instead of as an ECO on the routed database, whose route failed in runs 026 and 027: the slices'
  branch is rebuilt as two BUFx24 stages with a BUFx12f at each slice's pin, the eight SRAM gates are sized to
  ICGx4, and every tree leaf further than 10 um from its registers' centroid moves onto it. The estimate is
  made again after these edits, which mends run 028's EST-0104. The settings are global, since the flow
  sources its hooks inside a procedure.
- Setup is repaired with 80 ps to spare after the tree and at global route (run 024: +1.0 ps at global route
  against -80.9 ps extracted on the crossbar's credit counters), and slew with 40% instead of 20% (run 025:
  78 pins over 320 ps at SS after routing with 20%).
- The balance counts a slice's registers 210 ps behind its clock pin (was 214): on this run's extracted slice
  with an ideal edge at its pin, the slice's 2,418 registers see the clock 197.7 to 222.9 ps after it at SS
  (an OpenSTA probe on the hand-off netlist and SPEF, not committed).

Slice
-----

``make slice-handoff SLICE_THREADS=15``: synthesis to hand-off views in 48 minutes. The tree stage's hold
repair put in 1,455 buffers at the 20 ps margin, and the router ended with 0 violations.

``signoff run signoff/pxa_slice.toml --record`` (4 jobs, 28 minutes):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1593 s
   SIGNOFF PASS pxa_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +1.3 ps at SS (``req_first[0]`` to ``req_first_q[0]``, an input port's path, whose
budget the hold buffers on the slice's inputs now share; run 008 read +86.1 ps on a register path), hold
+14.4 ps at FF (was +2.8 ps), 3,316.1 um2 of cells (was 3,231.2), 6.03 mW.

Top: tree stage
---------------

``make top-dp`` and ``make top-cts`` with 15 threads (the tree stage in 18 minutes). The corrections reported:

.. code-block:: text

   [INFO FLW-0977] clock eco: 8 SRAM clock gates sized up to ICGx4_ASAP7_75t_R
   [INFO FLW-0974] clock eco: leaf clkbuf_1_0_0_clk_tap_slices_net (4 slices) to 80.75 131.50 as BUFx24_ASAP7_75t_L
   [INFO FLW-0974] clock eco: leaf clkbuf_1_1_0_clk_tap_slices_net (4 slices) to 234.35 131.50 as BUFx24_ASAP7_75t_L
   [INFO FLW-0975] clock eco: branch buffer clkbuf_0_clk_tap_slices_net to 157.55 131.50 as BUFx24_ASAP7_75t_L
   [INFO FLW-0983] clock eco: 289 of 1009 leaves moved onto their registers, the farthest 99.6 um away
   [INFO FLW-0943] clock balance: round 1, group means 357.8 to 555.1 ps, registers 357.8 to 555.1 ps, 1010 groups
   [INFO FLW-0945] clock balance: 1503 buffers, group means 535.7 to 561.4 ps, registers 533.0 to 563.4 ps

The repair after it (setup margin 80 ps) left 9 endpoints under the margin with the worst at +59.1 ps (a lane
queue's prefetch gate enable), resized 944 cells, and put in 3,520 hold buffers (run 024: 3,904).
Legalization moved cells by at most 40.3 um.

The own skew check on this tree database (placement parasitics with the platform's clock wire estimate, and
the slices' extracted netlists) read 81.8 ps at SS and 100.6 ps at FF: the eight slices now reach their
registers within 3.6 ps of each other (609.3 to 639.3 ps at SS), and the spread is the top's own registers,
from ``u_request_xbar/wm_seq[373]`` (558.5 ps) to ``g_lane[1].u_ingress/port_data[40]`` (640.3 ps). The
balance itself had read 30.4 ps on its M5 wire estimate; the extraction after routing decides.

Top: global route
-----------------

``make top-grt TOP_THREADS=15`` (33 minutes): no overflow (22.4% of the resources used, 1,008,135 um of wire).
Slew repair at the 40% margin found 1,181 nets and put in 1,687 buffers (20 minutes); setup repair left 6
endpoints under the 80 ps margin with the worst at +28.3 ps, and hold repair put in 219 buffers (+10.0 ps).
50,217 cells in all.

Top: detailed route
-------------------

``make top-route TOP_ROUTE_THREADS=15`` from this global route converged: 0 violations after nine passes in
4 hours 15 minutes (22,501, 2,685, 1,580, 35, 3, 2, 1, 1, 0), 909,938 um of wire. The first pass left more
than run 025's (19,869), and the last five passes, each on a few tiles, ran mostly on one thread for 8 to 15
minutes apiece. ``make top-finish`` then filled, reported and streamed it (20 minutes); the flow's own
report skips its timing metrics (``SKIP_REPORT_METRICS``), so it gives no slack.

Own checks on the routed top
----------------------------

``make clock-skew`` (both levels' final netlists and the flow's SPEFs) passes at both corners: 77.7 ps at SS
(the top's registers 479.7 to 547.2 ps, the slices' 518.3 to 557.3 ps, from a lane SRAM's ``mbist_fail`` to
``u_slice5/entry_tile[0][30]``) and 65.6 ps at FF (run 025: 120.3 and 88.8 ps). The eight slices' registers
now begin within 12.6 ps of each other at SS, where run 025's slice pins alone differed by about 60 ps.

``make flat-timing`` (not finished when the session ended; func, shift, capture and mbist read at both corners): func at FF
passes (setup +92.6 ps, hold +0.6 ps), shift passes at both corners (hold +9.7 ps SS, +6.0 ps FF, where
run 025's sign-off read -18.8 ps at SS), and func at SS fails on three endpoints:

.. code-block:: text

   u_slice0/req_tile_q[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1441.47 1577.30 -135.83 (VIOLATED)
   u_slice3/gnt_issued[18]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L) 1436.55 1438.99   -2.44 (VIOLATED)
   dd2_gnt_data[27] (output)            1001.46 1002.17   -0.71 (VIOLATED)

The first is a half-cycle path from the top's lockup latch ``scan_lockup_7`` (launched at the falling edge)
through three long-wire buffers into ``u_slice0``'s scan input, where the slice's hold repair at its new
20 ps margin put four hold buffers (``u_slice0/hold4984`` and others, about 180 ps in all). The crossbar's
credit counters, run 025's worst setup path, no longer appear among the misses. Capture and mbist read the
same figures as func at both corners (setup -135.8 ps and TNS -139.0 ps at SS; hold +0.6 ps at FF); tap was not
read before the session's end. Nothing was changed for these paths yet.

Not done on run 029 in this session: ``make top-handoff`` had started, and no ``signoff`` run, IR drop, idle
power, MBIST or scan simulation ran on the routed top. The README keeps run 025's sign-off figures for the top.

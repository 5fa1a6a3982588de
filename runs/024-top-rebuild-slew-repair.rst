Run 034: the top built again from synthesis on run 033's slice, with slew repaired ahead of the detailed route
===============================================================================================================

Why
---

Run 032's top had been rebuilt from placement only, so it held the slice master of an earlier slice abstract
(66.938 x 83.173 um against run 033's 66.768 x 82.96 um), and sign-off's ``lvs`` and ``macros`` failed on it
(``runs/023``). ``top.mk`` now builds the top from synthesis when the slice's abstract changes in content
(627615b); run 034 is that build, on run 033's slice views, with the top's hold margin at 15 ps (627615b).

The slew step (cf74122)
-----------------------

Run 032's extraction had 4 pins over the 320 ps limit at SS, worst ``u_request_xbar/_3732_/A`` at 347.3 ps. A
session on run 032's own global-route database (``estimate_parasitics -global_routing``, slow corner) read:

.. code-block:: text

   Net net9081
    Wire capacitance: 26.07 ...
   Driver pins
    place9082/Y output (BUFx2_ASAP7_75t_L) (185, 254)
   Load pins
    u_request_xbar/_3732_/A input (INVx4_ASAP7_75t_R) 1.56-2.17 (182, 157)
   u_request_xbar/_3732_/A slew slow 286.594360 258.988403
   net9081 guides M1 2 M2 9 M3 3

So the estimate already had the pin at 286.6 ps, inside the limit but far outside the two-fifths margin that the
stage's design repair keeps; the stage's setup and hold repair, which run after it and keep no slew margin, left
it there, on a 97 um net whose guides lie on M1 to M3 only. ``flow/top/slew_repair.tcl`` (the detailed route's
PRE hook) runs the flow's ``repair_design`` once more, with the same margins, on the global route's last
estimate, legalizes only the cells it adds or resizes, and routes only the changed nets again in the global
router. On run 032's global route alone it inserted 21 buffers and took those two pins to 35.6 and 90.1 ps, and
the estimate's worst setup and hold slack stayed at +67.0 and +6.9 ps.

Global route
------------

``make top-grt TOP_THREADS=12`` from synthesis (18:33 to 19:48, 1 h 15 min): synthesis, floorplan to global
placement and scan stitching, design repair, the tree and its corrections, then global route with its repairs
(the stage's design repair found 1,099 slew violations and inserted 1,590 buffers; its timing repair left
setup at +17.4 ps and hold at +10.7 ps by its estimate, and 189 hold buffers).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1313071        324818           24.74%             0 /  0 /  0
   M3             1654293        525853           31.79%             0 /  0 /  0
   M4             1256802        306014           24.35%             0 /  0 /  0
   M5             1248598        225720           18.08%             0 /  0 /  0
   M6              861290        136106           15.80%             0 /  0 /  0
   M7              861710         29605            3.44%             0 /  0 /  0
   Total          7195764       1548116           21.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 977851 um

No overflow. The slew step at the start of the detailed route (``make top-route TOP_ROUTE_THREADS=14``):

.. code-block:: text

   [INFO FLW-0995] slew repair before: worst slew 320.5 ps (limit 320.0, with the margin 192.0), 1 pins over their limits; setup WNS 16.6 ps, hold WNS 10.7 ps
   [INFO RSZ-0034] Found 130 slew violations.
   [INFO RSZ-0038] Inserted 34 buffers in 130 nets.
   [INFO FLW-0996] slew repair: 50890 cells held, 35 added or resized
   [INFO FLW-0995] slew repair after: worst slew 216.7 ps (limit 320.0, with the margin 192.0), 0 pins over their limits; setup WNS 16.6 ps, hold WNS 10.7 ps

The stage's last estimate thus had one pin over the limit itself. A session on the step's database
(``5_1_grt_slew.odb``, global-route parasitics) gave the worst setup path at SS: +16.6 ps into lane 3's prefetch
slot gate (``g_lane[3].u_queue/g_prefetch[2].u_slot_gate/u_icg/ENA``), from the lane's queue head through the
request crossbar and back, over two chains of long-wire buffers; the gate's clock pin sits 167 ps earlier in the
tree than the launching register. The worst hold at FF is +10.7 ps on lane 2's ingress port data (input-port
paths), and at SS +22.9 ps.

Detailed route
--------------

``make top-route TOP_THREADS=12 TOP_ROUTE_THREADS=14``, started at 19:54 from the global route above, with no
other run beside it:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 20827.
   [INFO DRT-0267] cpu time = 12:10:05, elapsed time = 01:04:14, memory = 21479.30 (MB), peak = 25443.26 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2572.
   [INFO DRT-0267] cpu time = 18:20:57, elapsed time = 01:30:08, memory = 22759.74 (MB), peak = 27392.19 (MB)

It converged: 0 violations after seven passes (20,827, 2,572, 1,506, 44, 1, 1, 0) in 4 h 18 min, 879,743 um of
wire (``5_2_route.json``). The first two passes follow run 032's (19,823 and 2,749 with 12 threads, 56 and 91
minutes), so 14 threads did not shorten them. ``make top-finish`` then wrote the final database and the GDS
(00:17 to 00:24). The hand-off views were being written when the session's time ran out, and no ``signoff`` run,
own check or scan simulation has read this layout yet; every figure above is the flow's own.

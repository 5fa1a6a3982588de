Top level: the ECO's clock step routed on run 025
=================================================

Run 027 runs the ECO's clock step (``make top-eco-clock``, ``flow/top/eco.tcl`` at eb16216 with ``ECO_STEP=clock``) on run 025's final database, against the SS and FF parasitics that run 025's sign-off run extracted, with 14 threads (``TOP_THREADS=14``) and the cores to itself.
It differs from the stopped attempts of run 026 in three things: the nets whose M1 or M2 guides cross a new, resized or moved cell lose their wires as well as the nets whose pins changed, the flow's routing layers are set before the incremental global route (the platform's ``fastroute.tcl``), and the router takes the flow's iteration count.

What the step changed
---------------------

From the step's log (``6_eco_clock.log``):

- timing read before the step, with sign-off's parasitics: setup -83.13 ps, hold -19.18 ps, setup TNS -461.91 ps;
- the slices' branch: the balance buffer ``clk_balance_111611857`` taken out, the two leaves moved to the middle of their four slices' pins (80.75 and 234.35 um, 131.50 um) and the root to the middle of the leaves (157.55, 131.50 um), all as BUFx24, and a BUFx12f at each slice's pin; no delay buffer ahead of the branch (``clock_eco_slice_delay`` 0);
- the eight SRAM clock gates sized up to ICGx4;
- of 123 clock nets with a pin over 60 ps at SS, 110 leaves moved onto their registers' centroid, 3 sized up, 10 left (not a buffer's leaf net);
- 132 cells legalized, none failed, 43.2 um of displacement in all and 2.3 um at most;
- 216 nets with changed pins and 1,122 nets over changed cells lost their wires.

The router's passes
-------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (14 threads)
     - Largest kinds
   * - 0
     - 12,600
     - 58 min 55 s
     - Metal Spacing 1,535 on M1 and 1,251 on M2; Short 1,128 on M2, 1,264 on M3 and 1,086 on M4
   * - 1
     - 3,043
     - 1 h 2 min 28 s
     - Metal Spacing 1,530 on M1 and 1,041 on M2; every other kind under 100 a layer
   * - 2
     - stopped at 40% (2,963), 13 min 29 s in
     - 
     - ``[ERROR DRT-1231] Pin g_lane\[3\].u_ingress/port_data\[55\]$_DFF_P_/SE does not have access point``

The run ended there, 2 hours 24 minutes after the router started, with no database written.

What it shows
-------------

- Taking the wires of the nets over the changed cells did not help the first pass: at a fifth of it run 027 had 3,266 violations where run 026 (which kept them) had 1,953, and the first pass ended with 12,600, against 19,869 for the whole block's first pass in run 025 and in 1.4 times its time.
  In the router's first three passes a net that still has wires is kept as an obstacle, so each net routed again among them adds violations that those passes cannot remove by ripping up the others.
- The M1 and M2 spacing markers stayed almost unchanged from the first pass to the second (1,535 to 1,530 on M1, where no net is routed, and 1,251 to 1,041 on M2): they lie where only the nets that kept their wires could move, which the passes from the fourth on do.
- The stop is the router's known refusal of a pin it cannot reach after the changes (DRT-1231). The pin's own flop is not one that the step changed; its scan enable net may be one of the nets over changed cells.

Next
----

- Route the clock step again with the wires of the stopped pin's net taken too, or with every wire taken and the guides kept (a full route of the block from its guides, 3 h 23 min in run 025), and compare the two at the first pass.
- Keep the selection of nets over changed cells only if a run shows it helping; on run 027's figures it does not.

Shift hold at the scan input, in the flow's constraints
--------------------------------------------------------

Sign-off's shift mode on run 025 misses hold from ``scan_in[19]`` to ``u_csr/error_sticky[2][2]``'s scan input by 18.8 ps at SS.
An OpenSTA session on run 025's final database with the flow's constraints and sign-off's SS parasitics reads the same path 19.18 ps short (``report_checks -path_delay min``: the input at 526.7 ps through ``scan_in_buffer_19``, the flop's clock at 572.0 ps), and the step's own log opens with the same -19.18 ps: the flop is on core_clk, so the flow's constraints time this path, and the timing step's hold repair sees it without a constraint of its own.

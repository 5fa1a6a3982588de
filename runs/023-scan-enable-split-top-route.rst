Runs 032 and 033: the slice's scan-enable nets split by place (slice signed off), the top routed on run 032's slice
===================================================================================================================

Run 033's slice (f241ce2)
-------------------------

Run 032's slice missed only ``electrical`` (``runs/022``): 22 pins over the 320 ps slew limit at FF, worst 360.0
ps, all on one scan-enable net and the buffer that design repair hung on it. A session on run 032's final
database with sign-off's FF parasitics (``report_net``, ``report_checks -through``) showed where the time was:

.. code-block:: text

   Net net2736
    Pin capacitance: 64.14-79.33
    Wire capacitance: 16.88-16.88
    Number of loads: 63
   Driver pins
    load_slew2741/Y output (BUFx10_ASAP7_75t_SL) (46, 45)
     63   96.20   15.95   23.74  421.24 v load_slew2741/Y (BUFx10_ASAP7_75t_SL)
      8    7.45   24.63  163.16  584.39 v load_slew2713/Y (BUFx12f_ASAP7_75t_SL)

The driver's own slew is 16 ps; the 360 ps is in the routed wire to the far loads, 22 by 20 um away (6.4 kOhm of
extracted resistance in the net). In the same extraction the tree's nets of 8 to 11 loads read 21 to 28 ps at
their loads, and the one of 30 loads 77 ps. The flow's estimate had no slew violator on any of them, so a margin
on the estimate (run 032's fifth to spare) could not reach the net.

The fix (``flow/slice/scan_enable_split.tcl``, the detailed route's ``PRE_DETAIL_ROUTE_TCL`` hook): every net of
the scan-enable tree with more than 16 loads has its loads cut by place (the largest group halved across its
wider spread at the median) into groups of at most 16, each behind its own BUFx6f at its centroid on the net's
driver. Only the new buffers are legalized and only the changed nets are routed again by the global router, so
the global route's database (``5_1_grt.odb``) stands and the split database is written beside it
(``5_1_grt_se.odb``). Scan enable is held at 0 in the functional and capture modes, so the extra buffer is timed
only in shift and in the flow's own mode.

``make slice-finish SLICE_THREADS=3`` then ``make slice-handoff`` on run 032's global route (the hook's first
form read its settings at file level, which ORFS's hook call, inside a procedure, does not see; it stopped with
``can't read "scan_enable_buffer"`` and was fixed before this run):

.. code-block:: text

   [INFO FLW-0992] scan enable split: net3502 (41 loads) into 4 groups of 10 10 10 11
   [INFO FLW-0992] scan enable split: net2629 (30 loads) into 2 groups of 15 15
   [INFO FLW-0992] scan enable split: net2736 (63 loads) into 4 groups of 15 16 16 16
   [INFO FLW-0992] scan enable split: net2565 (19 loads) into 2 groups of 9 10
   [INFO FLW-0992] scan enable split: net2741 (20 loads) into 2 groups of 10 10
   [INFO FLW-0993] scan enable split: 371 nets in the tree, 14 buffers added

Legalization moved the 14 buffers 34.7 um in all (at most 10.0 um). Detailed route in eight passes, 2 h 17 min
with 3 threads beside the top's route (9,708, 1,730, 1,633, 55, 11, 10, 10, 0). The scan flops are unchanged, so
the slice's scan description came out the same (``scan.json: unchanged``) and the top's placement, which reads
it, was not built again.

``signoff run signoff/pxa_slice.toml --record`` (3 jobs, 42 minutes). A first run with the pending row still in
place failed only on that row (``fail pending/*: nothing fails under the pending row pxa_slice:electrical:
remove the row``); the row was removed and the run repeated:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1650 s
   PASS  slack        45 of 45 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 2410 s
   figures: ... synth_cells=25043 ... cell_area_um2=3268.8 wire_length_um=1.6285e+05 power_mw=4.9852 period_ns=1 setup_slack_ns=0.041457 hold_slack_ns=0.015864
   SIGNOFF PASS pxa_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +41.5 ps at SS, hold +15.9 ps at FF; the worst slew is now a logic pin (``_45776_/A2``, 283.2 ps at TT,
276.7 ps at FF). Read with the same session on sign-off's FF parasitics, the scan-enable tree's worst load is at
151.6 ps (a 14-load net), and the split nets' loads at 23 to 48 ps.

Run 032's top, routed (148cbc1)
-------------------------------

``make top-route TOP_ROUTE_THREADS=12`` from run 032's global route (``runs/022``), beside the slice's route:
0 violations after seven passes, 4 h 24 min (19,823, 2,749, 1,688, 54, 9, 9, 0), 771,029 um of wire. Then
``make top-finish top-handoff TOP_THREADS=12`` (13 minutes), and ``signoff run signoff/shortwing_pxa.toml
--record`` with every check but ``drc`` (``--only``, 8 jobs, 31 minutes; the DRC deck alone took 2 h 35 min on
run 029 and is left for the rebuilt top):

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 533 s
           fail gds/cells: 8 cells differ between the GDS and the database: u_slice0 (pxa_slice) is not at its place in the GDS, ...
           error run: the connections were not traced, since the cells differ
   FAIL  macros       10 of 11 items passed, 729 s
           fail lef/pxa_slice: 459 differences from the LEF that the layout was made with: the size, the obstructions on LVTN, ...
   OPEN  electrical   26 of 31 items passed, 852 s
           fail slew/func/SS: 4 pins over; worst u_request_xbar/_3732_/A 0.3473 ns (at most 0.32), u_request_xbar/_4610_/A 0.3365 ns (at most 0.32)
   OPEN  slack        99 of 105 items passed, 859 s
           fail hold/func/FF: -0.001097 ns (at least 0), u_grant_merge/g_fifo[0].g_die[1].entry_grant[12]$_DFF_P_/QN to u_grant_merge/g_fifo[1].g_die[1].entry_grant[108]$_DFF_P_/SI; 1 of 21749 endpoints miss
           fail hold/shift/SS: -0.003629 ns (at least 0), scan_in[19] to u_grant_merge/g_fifo[5].g_die[0].entry_grant[6]$_DFF_P_/SI; 1 of 21969 endpoints miss
   FAIL  clocks       55 of 56 items passed, 1747 s
           fail pending/*: nothing fails under the pending row shortwing_pxa:clocks: remove the row
   figures: synth_cells=36214 ... cell_area_um2=7472.2 wire_length_um=7.7103e+05 power_mw=64.108 period_ns=1 setup_slack_ns=0.057793 hold_slack_ns=-0.003629 ...
   SIGNOFF FAIL shortwing_pxa (not signed off): 23 passed; failed: macros, lvs, clocks; open: slack, electrical; ...

What this run closed, on the clock-gated RTL:

- ``clocks`` passes but for its pending row, which is removed: the tree stage's corrections (148cbc1; 17 wide
  leaves split, 2 SRAM gates moved, 1,459 balance buffers) left no clock pin over the slew limit, where run 029
  had 19 at TT;
- setup is met in every mode at every corner, +57.8 ps at SS: the egress registers kept to their lanes removed
  run 029's -20.5 ps on the die-to-die outputs;
- the link inputs' hold at FF (run 029: -13.9 ps on 216 paths) is met;
- ``routing``, ``equiv``, ``rtl``, ``gatesim`` (24 items), ``bench`` (17), ``coverage``, ``mutants``,
  ``crossings``, ``power`` (64.1 mW; run 029: 76.4 mW), ``ir``, ``grid``, ``parasitics``, ``corners``, ``sdc``,
  ``constrained``, ``exceptions``, ``levels`` (the slice's whole run passes on this GDS and RTL) and ``goals``
  pass.

What it did not:

- ``lvs`` and ``macros``: the top was rebuilt from placement only (``runs/022``), and ORFS keeps the slice
  master that its synthesis database read when it read the LEFs; that was an earlier slice abstract, 66.938 x
  83.173 um, where run 032's and run 033's slices are 66.768 x 82.96 um (read from the final database's master
  and the slice's LEF). Every slice of this layout stands in an outline that is not the slice's. ``top.mk`` now
  keeps a copy of the abstract that the top's synthesis took and builds the top again from synthesis when its
  content changes (627615b). The other figures of this run are of a top whose slices' pins sit where the older
  abstract put them, so they are a read of the top's own logic and tree, not a sign-off.
- ``electrical``: 4 pins over 320 ps at SS, on two nets from the spine to the north band that placement's repair
  drove with small buffers (a session on the final database with sign-off's SS parasitics):

  .. code-block:: text

     Net net9081
      Wire capacitance: 29.26-29.26
     Driver pins
      place9082/Y output (BUFx2_ASAP7_75t_L) (185, 254)
     Load pins
      u_request_xbar/_3732_/A input (INVx4_ASAP7_75t_R) 1.56-2.17 (182, 157)
     Net u_request_xbar/net8838
      Wire capacitance: 31.02
     Driver pins
      u_request_xbar/place8839/Y output (BUFx3_ASAP7_75t_L) (89, 164)

  The flow repairs slew with two fifths to spare, so its estimate had these at most 192 ps. Not yet fixed.
- ``slack``: hold -1.1 ps at FF on one scan-input endpoint in the grant merge, in every mode, and -3.6 ps at SS
  in shift from ``scan_in[19]``; the global route's estimate had read +10.0 ps at FF. The top's hold margin goes
  from 10 to 15 ps (627615b).
- ``drc`` was not run.

Own checks on run 032's top and run 033's slices
------------------------------------------------

``make final-checks FINAL_THREADS=4`` and ``make own-checks`` on the final netlists, SPEFs and databases of both
(the top's layout holds the earlier slice master, as above; these checks read the netlists, the parasitics and
each level's own database):

.. code-block:: text

   idle_power workload total   80.270 mW, SRAMs   1.031 mW, standard cells   79.239 mW (slices   58.273, top   20.965)
   idle_power idle     slices registers   0.357, clock gates   0.014, clock tree   1.016, other cells   1.769 mW
   idle_power idle     top    registers   1.501, clock gates   0.063, clock tree   4.596, other cells   1.278 mW
   idle_power idle     total   11.624 mW, SRAMs   1.031 mW, standard cells   10.592 mW (slices    3.156, top    7.436)
   PASS idle_power typical (routed): idle is 13.4% of the workload's standard-cell power, limit 15%
   PASS ir_drop VDD: 11.77 mV (1.68%) at u_slice2, limit 21.0 mV
   PASS ir_drop VSS: 12.00 mV (1.71%) at u_slice2, limit 21.0 mV
   PASS mbist_netlist
   PASS slvt_share: 17.8% of 264224 cells are SLVT (at most 32%)
   clock_skew slow (routed): 28781 registers, core_clk arrives from 523.3 ps (...) to 599.5 ps (u_slice5/req_valid_q[1]$_SDFF_PN0_/CLK), spread 76.2 ps
   clock_skew fast (routed): 28781 registers, core_clk arrives from 319.7 ps (...) to 383.8 ps (u_slice5/req_valid_q[1]$_SDFF_PN0_/CLK), spread 64.2
   flat_timing func slow (routed): setup WNS 31.7 TNS 0.0, hold WNS 16.1 TNS 0.0
   flat_timing func fast (routed): setup WNS 195.4 TNS 0.0, hold WNS -1.1 TNS -1.1
   FAIL flat_timing func fast (routed): hold misses by 1.1 ps
   flat_timing shift slow (routed): setup WNS 554.4 TNS 0.0, hold WNS 28.7 TNS 0.0
   flat_timing shift fast (routed): setup WNS 732.5 TNS 0.0, hold WNS 8.6 TNS 0.0

Capture, mbist and tap read as func. The idle target is met with the clock gating: the slices' idle power fell
from 16.04 mW (run 029) to 3.16 mW and the top's idle logic from 6.55 to 1.28 mW; the top's tree, 4.60 mW, is now
the largest part. The figure is to be read again on the rebuilt top.

Next
----

Build the top again from synthesis on run 033's slice (``make top-finish``, which the abstract's copy now
triggers), with the 15 ps hold margin; fix the two long spine-to-north nets' slew, read from the extraction;
then a whole ``signoff`` with the DRC deck.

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


Top level: a clock trunk of our own, and the chains' first clock
================================================================

Run 016, commit 48f4d8e (the route stage at 6e36663): ``make top-dp`` (placement with scan, detailed placement padded by a site each side), ``make top-cts``, ``make top-grt`` with 8 threads, then ``make top-route`` with 14.

Why the tree changed
--------------------

Run 014's tree (records 011 and 013) left the top's registers 487.7 ps apart.
A probe of that tree (placement parasitics, SS) traced the latest leaves::

    core_clk_regs          <- clkbuf_regs_0_core_clk  @428  (133, 231)   north band
    clknet_0_core_clk_regs <- clkbuf_0_core_clk_regs  @458  (148, 231)   net 10 x 89 um, down to the spine
    clknet_1_1_0_...       <- clkbuf_1_1_0_...         @519  (158, 143)
    clknet_2_3_0_...       <- clkbuf_2_3_0_...         @550  (158, 144)   net 8 x 88 um
    clknet_3_6_0_...       <- clkbuf_3_6_0_...         @584  (152, 143)   net 52 x 134 um, 17 leaf buffers
    clknet_leaf_13_...     <- clkbuf_leaf_13_...       @788  (118, 276)   north band again

The tree builder's H-tree over all of core_clk's sinks splits the die where the slices stand, so its branch nets cross the 83 um slice rows back and forth between the north band and the spine, and the register tree sat behind a chain of nine ``BUFx24`` that it had added to balance itself against the slices.
No setting of the builder changes where an H-tree over this sink cloud puts its branch points, so the tree is now built in three parts (specification, "Core clock tree"):

- ``flow/top/clock_trunk.tcl`` (before the tree): a trunk of three ``BUFx24`` on the clock pin's column (south band, spine, north band) and five taps, one per band and kind::

      [INFO FLW-0940] clock trunk: tap clk_tap_north_free with 890 sinks at (146.8, 247.3)
      [INFO FLW-0940] clock trunk: tap clk_tap_spine_free with 599 sinks at (105.6, 120.4)
      [INFO FLW-0940] clock trunk: tap clk_tap_slices with 8 sinks at (120.3, 121.5)
      [INFO FLW-0940] clock trunk: tap clk_tap_spine_gated with 137 sinks at (156.0, 120.4)
      [INFO FLW-0940] clock trunk: tap clk_tap_north_gated with 16 sinks at (154.2, 248.3)
      [INFO FLW-0948] clock trunk: 8 clock gates of at most 8 sinks drive them directly
      [INFO FLW-0941] clock trunk: 3 trunk buffers, 5 taps, trees on 160 nets

  The tree builder then builds only below the taps and the clock gates (``-clk_nets``).
- ``flow/top/clock_balance.tcl`` (after the tree): every group of registers is brought to the latest group's mean arrival by ``BUFx4`` buffers ahead of its tap, gate or leaf buffer.

Trials on copies of the placed database, before the committed version, showed what each part of the balance step needs:

.. list-table::
   :header-rows: 1

   * - Balance step
     - Group means after (ps)
     - Registers after (ps)
     - Buffers
   * - taps and gates, target chasing the latest group each round
     - 600.0 to 777.8
     - 598.4 to 817.1
     - 1,356
   * - taps and gates, target fixed at the first round's latest
     - 546.0 to 675.1
     - 516.1 to 694.6
     - 898
   * - taps, gates and leaf buffers
     - 552.9 to 684.9
     - 548.2 to 718.5
     - 1,221
   * - as above, registers that share a net with tree cells split off first (committed)
     - 552.2 to 580.5
     - 519.8 to 604.3
     - 1,300

(SS, placement parasitics with the M5 clock wire estimate that the tree was built against.)
The latest groups are the eight SRAMs, 531 to 572 ps before any buffer, because each sits behind two gates (its lane's and its own); the spine's free-running registers were the earliest at 296 ps.
The first version counted what a tap was asked to take even where it took no whole buffer, and a buffer was first taken to be 18 ps when it is 25.6 to 26.0 ps; both made groups pass the target, and the target then moved up with them.

Results
-------

After the tree and the balance step, the chains were ordered by leaf again and the flow's repair ran::

    [INFO FLW-0945] clock balance: 1300 buffers, group means 552.2 to 580.5 ps, registers 519.8 to 604.3 ps
    [INFO FLW-0961] scan reorder: 34 runs, leaf changes 6515 before and 1997 after, 66 idle buffers removed
    final |  0 |  114 |  1 |  0 |  3 | +0.0% |  -17.955 | -4171.7 | -18.0 |  1 | u_grant_merge/u_gate/u_icg/ENA
    [INFO RSZ-0046] Found 2291 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4916 hold buffers.

Run 014's repair had 5,819 hold misses, inserted 8,206 buffers and still left -144.9 ps.
The hold misses before repair (``4_hold_before_repair.rpt``, core_clk group, SS) were mostly shift paths in the grant merge and the lanes' port inputs:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Misses
     - Worst (ps)
   * - ``u_grant_merge`` scan inputs
     - 757
     - -45.7
   * - ``g_lane[*].u_ingress`` data inputs from the link ports
     - 260
     - -77.5
   * - ``u_request_xbar`` data and scan inputs
     - 49
     - -30.8
   * - slice inputs, SRAM inputs, CSR, MBIST and queue scan inputs
     - the rest of 1,427
     - -28.7

A port input is timed from the register that at_mean_arrival picks as its reference, and with 5% derates on about 570 ps of clock path on each side the budget of 0 ps loses some 57 ps at SS before any wire, so each port input bit needs two or three hold buffers whatever the tree.
The only setup miss after the tree is the merge's own clock gate enable (-18.0 ps): the gate takes its clock at its tap, before its subtree and the balance buffers, while the registers that compute its enable take theirs at the balanced arrival.
Global route's repair met it (+0.010 ps).

Skew across the hierarchy (``make -f flow/checks.mk clock-skew``, the tree's netlist with placement parasitics at the platform's clock wire estimate of 51 ohm/um, the routed slices' own SPEF)::

    top               9437        585.1        714.7        129.5
    u_slice0          2418        693.6        721.8         28.2
    u_slice1          2418        574.7        602.9         28.2
    u_slice4          2418        724.4        752.7         28.2
    FAIL clock_skew slow (cts): spread 180.4 ps is over 100 ps
    FAIL clock_skew fast (cts): spread 165.2 ps is over 100 ps

Run 014's tree read 510.3 and 479.8 ps on the same check.
The outer slices (0, 3, 4 and 7) read about 145 ps after the inner ones here, though the balance step, on the M5 estimate the tree was built against, had them within its tolerance: their clock runs some 130 um from the slice tap, so the two wire estimates part most there.
Which estimate the routed clock follows is settled only by extraction.

Global routing needed 11 of its extra iterations and then had no overflow (845,853 um); a probe with two iterations had shown 49,456 overflow, nearly all vertical on M3 and M5 in the channels between the upper slices.
The router's repair added 239 hold buffers, and hold met its 10 ps margin.

An early sign-off run on this global-routed database (``signoff run signoff/shortwing_pxa.toml --early .../5_1_grt.odb``) passed lock, placement (taps), exceptions, constrained (40 of 40 items) and sdc.
The at-speed modes' unbounded ``core_clk`` to ``reg_clk`` crossing at the chain heads (record 013) is gone, since the stitch now takes each chain's ``core_clk`` flops first (``DFT_FIRST_CLOCK``)::

    [INFO FLW-0934] scan: 9478 flops in 32 chains, 32 stitched, segment lengths 295 296 297, 34 lockup latches, 0 flops left out
    PASS  constrained  40 of 40 items passed, 702 s

The slice's chains hold ``core_clk`` flops only (its scan description: 2,418 flops on one clock, no lockup latch), so the change cannot reorder them.

Detailed route
--------------

A first attempt at 48f4d8e (12 threads, up to 24 passes) was stopped at 60% of its first pass (16,438 violations after 27 minutes, the pace of run 015), so that the run would end with a database. ``make top-route`` with 14 threads at 6e36663, which bounds the router to its passes 0 and 1 (``DETAILED_ROUTE_END_ITERATION = 1``; the value is the last pass's index). The router's first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.       elapsed time = 00:02:01
        Completing 30% with 8859 violations.    elapsed time = 00:06:08 (14 threads)
        Completing 60% with 16438 violations.   elapsed time = 00:23:23
        Completing 80% with 21724 violations.   elapsed time = 00:41:32
        Completing 90% with 21724 violations.   elapsed time = 00:59:29
        Completing 100% with 26143 violations.  elapsed time = 01:15:49, memory = 21273.27 (MB)
    [INFO DRT-0199]   Number of violations = 33062.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    760      0    502      0     87      0     26      0
    EOL                  0   1255      0    596      0    547      0     52      0     12      0      1
    Metal Spacing       45    799      0   2525      0   1446      0    255      0     58      0      7
    Recheck             17   3054      0   2465      0    959      0    308      0    104      0     12
    Short                0   2820    166   1327     34   1296     35    254     25    285      7     16
    eolKeepOut           0   6087      0   1933      0   2535      0    279      0     68      0      3

Run 015's first pass had 32,627 with 8,206 hold buffers; this one has 5,155 hold buffers (4,916 after the tree and 239 at global route) and padded cells, and the count and its kinds hardly moved, so the hold buffers were not what held the router back.
The second pass reached 20% in 27 minutes 55 seconds (its 10% to 20% step alone took 22 minutes, against 4 in the first pass), which put its end some hours out, and the run was stopped there.
A first pass writes nothing, so neither a routed database nor the router's violation report exists from this run.

What the first pass shows, and what is not yet known:

- The violations are short-range (end-of-line keep-out, shorts and spacing on M2 to M4), which is the mark of crowded pin access rather than of too few tracks; global routing had no overflow.
- 733 nets run between the north band and the spine or the south band, across the upper slice row, through three 10 um channels and the 4 um side margins, or over the slices on M7, which global routing used for 3.4% of its capacity. The probe with two congestion iterations had put its vertical overflow in those channels.
- Where on the die the 33,062 violations lie was not measured: the router writes its report only at the end of a run.

Not reached in this run: a routed database, fill, GDS, the final report, the hand-off views, the whole sign-off runs of the top and every own check that needs the routed top.

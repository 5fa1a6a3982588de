Run 031: clock gating for idle power, the slice rebuilt and signed off but for slew, the top to global route
==========================================================================================================

Run 029's own idle power check had failed (``make idle-power``, ``runs/021``):

.. code-block:: text

   idle_power idle     total   31.366 mW, SRAMs   1.031 mW, standard cells   30.335 mW (slices   16.040, top   14.294)
   FAIL idle_power typical (routed): idle is 34.4% of the workload's standard-cell power, over 15%

Where the idle power went
-------------------------

The check now splits each level's power into registers, clock gates, clock-tree buffers and other cells. On run
029's final netlists and SPEFs (the check as committed at af32cb8, run on run 029's databases and its activity
dumps):

.. code-block:: text

   idle_power workload slices registers  24.688, clock gates   0.020, clock tree  25.162, other cells  15.023 mW
   idle_power workload top    registers   5.930, clock gates   0.106, clock tree   5.363, other cells  11.961 mW
   idle_power idle     slices registers   7.478, clock gates   0.003, clock tree   7.584, other cells   0.976 mW
   idle_power idle     top    registers   2.986, clock gates   0.059, clock tree   4.705, other cells   6.545 mW

Read by instance (the same power call per cell, grouped by register name), the slices' 7.5 mW of idle register
power came from their free-running registers: the record of grants away (2,048 flops over the eight slices,
2.6 mW), the request fields and watermark inputs (2,624 flops, 2.5 mW) and the grant register's fields (1,024
flops, 1.3 mW); the clock tree that reached them ran too. At the top, the 6.5 mW of other cells toggled in the
idle window because the bench drives random data on a die's data pins while its valid bit is low, and the
lanes' free port registers took it every cycle into the lanes' decode, queues' bypass and crossbar. The top's
trunk, taps and balance buffers (4.7 mW) run whatever the registers do.

The change (8b923fa, a7e96ac)
-----------------------------

In the slice, every register on a gated clock either holds its value while its gate is closed, or is read only
with a valid bit that the gate's opening brought (specification, "Clock gating"):

- each die's request fields are clocked through a gate of their own, enabled by that die's ``req_valid`` pin;
- the grant register's fields, the issued counts and the record of grants away run on the queue clock, whose
  gate now opens on a returning grant credit too;
- the watermark inputs run on the queue clock, which the top's ``req_wake`` opens at the edge that takes a
  request in; the crossbar drives ``req_wake`` a cycle ahead of ``req_valid`` by construction.

At the top, the lanes' 64 port data bits are clocked through a gate enabled by the lane's ``req_valid`` pin, and
the egress port data through a gate on the pick register's valid bit. Only valid, wake and credit bits and the
grant credit counters still run free in the slices.

A first form gated each die's watermark register on a change of value (``wm_seq`` pins against the register).
At the slice's global route its enable missed setup:

.. code-block:: text

   Startpoint: wm_seq[28] (input port clocked by core_clk)
   Endpoint: g_input[1].u_wm_gate.u_icg
     ... 1099.3   data arrival time
     ... 1176.1 ^ g_input[1].u_wm_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
     ...  -51.5 1094.6   library setup time
                              -4.7   slack (VIOLATED)

The input starts from the registers' mean arrival (285.9 ps), the gate's clock arrives 110 ps earlier, and
the gate's setup is 51.5 ps, which leaves 208 ps for a port buffer, a hold buffer and the 20-bit compare. That
form was dropped for the queue clock (a7e96ac), before the slice's detailed route.

On the RTL at a7e96ac (``signoff run ... --only lock,design,bench,coverage`` on the top, ``lock,design,bench``
on the slice, ``--only mutants`` on the top):

- bench: 12 of 12 runs pass on both levels; the figures are unchanged (3.961 grants per cycle, uncontended
  latency 9 cycles);
- coverage: 573 of 573 lines and 270 of 270 branches;
- mutants: 29 of 30, and 19 of 20 in control, with the same two survivors as before: ``credit_away[2]`` stuck
  at 0 in the slice's gate enable, which with the returning credit now in the enable changes no register that
  a port can see, and the reset term of a lane's queue gate.

Run 031's slice (a7e96ac)
-------------------------

``make slice-handoff SLICE_THREADS=12``: 25,043 cells synthesized (2,865 um2; run 029: 25,210 and 2,881),
5 clock gates. Setup at global route -116.9 ps before repair, on the scan enable's pins, which the flow times
at the functional clock; +1.0 ps after it (the flow's view, which includes those pins). Detailed route in seven
passes and 37 minutes (9,807, 1,594, 1,332, 45, 5, 5, 0).

``signoff run signoff/pxa_slice.toml --record`` (3 jobs, 29 minutes):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1031 s
           fail slew/func/TT: 5 pins over; worst load_slew2678/A 0.3207 ns (at most 0.32), entry_order[1][107]$_DFF_P_/SE 0.3207 ns (at most 0.32)
           fail slew/func/FF: 16 pins over; worst load_slew2678/A 0.3354 ns (at most 0.32), entry_order[1][107]$_DFF_P_/SE 0.3354 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 1032 s
   figures: ... synth_cells=25043 ... cell_area_um2=3278.2 wire_length_um=1.6244e+05 power_mw=4.9769 period_ns=1 setup_slack_ns=0.04256 hold_slack_ns=0.017646
   SIGNOFF FAIL pxa_slice (not signed off): 25 passed; failed: electrical; ...

Every other check passed, among them lvs, drc, equiv, rtl, gatesim (24 items), bench, coverage, crossings,
clocks and slack: setup +42.6 ps at SS (run 029: +1.3 ps) and hold +17.6 ps at FF. The slew misses are the
scan-enable pins of one 60-load net behind a BUFx12f (``wire2702``), where the flow's estimate saw none; the
slice's design repair now keeps a fifth of the slew limit to spare, as the top's keeps two fifths (66d2a1f),
and the slice is built again from that commit.

Idle power on the new slices and the top's synthesized netlist
--------------------------------------------------------------

``make idle-power`` with the top's synthesized netlist of 148cbc1 (no tree, no parasitics) and run 031's final
slice netlists and SPEFs (activity dumps from a gate-level run of both, 2 threads):

.. code-block:: text

   idle_power workload slices registers  23.295, clock gates   0.048, clock tree  23.338, other cells  11.498 mW
   idle_power workload top    registers   5.211, clock gates   0.656, clock tree   0.000, other cells   1.966 mW
   idle_power workload total   67.037 mW, SRAMs   1.031 mW, standard cells   66.006 mW (slices   58.179, top    7.827)
   idle_power idle     slices registers   0.363, clock gates   0.015, clock tree   1.021, other cells   1.779 mW
   idle_power idle     top    registers   1.452, clock gates   0.064, clock tree   0.000, other cells   0.111 mW
   idle_power idle     total    5.836 mW, SRAMs   1.031 mW, standard cells    4.805 mW (slices    3.178, top    1.626)
   FAIL idle_power typical (synthesized): idle is 7.3% of the workload's standard-cell power, not judged without the top's clock tree

The slices' idle power fell from 16.04 to 3.18 mW, and the top's idle logic from 6.55 to 0.11 mW. The figure is
not the target's: the top has no tree or wires in this read, and run 029's top tree alone drew 4.7 mW idle and
5.4 mW in the workload. With run 029's top tree added to both windows, and its wires' share of the workload, the estimate is 12 to 13%;
that is an estimate, and the check judges only the routed top.

Run 031's top to global route (148cbc1, on run 031's slice views)
-----------------------------------------------------------------

``make top-grt TOP_THREADS=12`` (1 h 25 min from synthesis). The top synthesizes to 36,230 cells (run 029:
36,332). The flow changes of 148cbc1 were judged here, each from run 029's sign-off paths:

- the egress port registers and their gate keep to the lane under their own die's pins (33 instances in each
  of the four regions);
- the link inputs' hold is repaired against an input 30 ps earlier than the budget's minimum. The tree stage's
  hold repair started from -103.9 ps on ``g_lane[1].u_ingress/port_data[0]`` and put in 4,019 hold buffers
  (run 029: 3,520), ending at +5.7 ps in its own view; global route's repair added 166;
- the tree stage splits wide leaves and moves far SRAM gates (``FLW-0984``: 4 leaves split, 1 SRAM gate moved;
  the message's wording, "over the slew", is the routed ECO's, and in the tree stage the nets are chosen by
  place). The balance put in 1,251 buffers (run 029: 1,503), group means 569.3 to 596.3 ps.

Global route: no overflow, 22.05% of the resources, 992,527 um of wire. Timing on the global route's estimate
with the functional constraints (a side run on ``5_1_grt.odb``):

.. code-block:: text

   max_delay/setup group core_clk (slow)
   dd1_gnt_data[4] (output)             1072.17 1025.66   46.51 (MET)
   g_lane[3].u_ingress/port_data[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1459.85 1386.02   73.83 (MET)
   min_delay/hold group core_clk (fast)
   u_grant_merge/g_fifo[2].g_die[1].entry_grant[93]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  352.89  362.91   10.01 (MET)
   max slew
   wire10172/A                           320.00  358.49  -38.49 (VIOLATED)
   clone19920/A                          320.00  354.49  -34.49 (VIOLATED)

The die-to-die outputs, -20.5 ps on run 029's extraction, read +46.5 ps here; the two slew pins are read
without the flow's 40% margin and were left by its repair. This top was built on the views of run 031's slice,
which is built again for slew (66d2a1f, run 032), so it was not routed; the top is built again to global route
on run 032's slice views.

Run 032's slice (66d2a1f, slew repaired with a fifth to spare)
--------------------------------------------------------------

``make slice-handoff SLICE_THREADS=6`` from synthesis, then ``signoff run signoff/pxa_slice.toml --record``:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 1078 s
           fail slew/func/SS: 21 pins over; worst load_slew2713/A 0.3454 ns (at most 0.32), entry_order[1][103]$_DFF_P_/SE 0.3449 ns (at most 0.32)
           fail slew/func/FF: 22 pins over; worst load_slew2713/A 0.36 ns (at most 0.32), entry_order[1][103]$_DFF_P_/SE 0.3593 ns (at most 0.32)
   figures: ... cell_area_um2=3266.7 ... power_mw=4.9847 ... setup_slack_ns=0.039361 hold_slack_ns=0.016134

Every other check passed again (setup +39.4 ps at SS, hold +16.1 ps at FF). The margin did not reach the
scan-enable net: the misses are again the SE pins of one net and the buffer that design repair hung on it,
now at every corner. The flow's estimate does not see this net's extracted slew, so a margin on the estimate is
not the fix; the net's route and load split, read from the extraction, are next. The slice is not signed off.

Run 032's top to global route (148cbc1, on run 032's slice views)
-----------------------------------------------------------------

``make top-grt TOP_THREADS=10`` from placement, since the slice's scan description was written again (55
minutes). The tree stage split 17 wide leaves and moved 2 SRAM gates (``FLW-0984``), the balance put in 1,459
buffers (group means 576.5 to 602.2 ps), and hold repair 4,034 buffers, then 146 at global route. Global
route: no overflow, 18.95% of the resources, 864,595 um of wire. On its estimate with the functional
constraints (the same side run):

.. code-block:: text

   max_delay/setup group core_clk (slow)
   g_lane[2].u_ingress/port_data[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1499.83 1432.64   67.19 (MET)
   min_delay/hold group core_clk (fast)
   u_grant_merge/g_fifo[1].g_die[3].entry_grant[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  362.15  372.15   10.01 (MET)

No pin over the slew or capacitance limits in that read. This global route is where the top's detailed route
starts next; its figures are estimates until the route is extracted and signed off.

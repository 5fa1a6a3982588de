Runs 040 and 041: register-port reset crossing, TAP update edge, scan-enable timing and mode constraints
======================================================================================================

Why
---

Four faults were found in the signed-off design (run 039), two in the RTL, one in the constraints and one in
the hand-off:

* ``pxa_reg_port`` used ``core_ready``, a ``reg_clk`` reset synchronizer on the raw ``core_rst_n`` pin, as the
  load enable of ``access_request``, ``reg_ack`` and the 32 ``reg_rdata`` flops. Its asynchronous fall could
  land in their setup window and leave them split: an ack with the request still set (the access repeated
  after the release and a later access acknowledged with old data) or a mix of old and new read data. The
  sign-off waiver named ``core_rst_n`` a reset released in its own domain, which covered this crossing too.
* ``pxa_tap`` loaded the instruction (Update-IR, Test-Logic-Reset) and the MBIST start bit (Update-DR) on the
  rising edge of TCK that leaves those states, where IEEE 1149.1 uses the falling edge in them. A ``trst_n``
  between the two edges lost the start.
* Every top mode held ``scan_en`` by case analysis, and the slice's views had no ``scan_en`` arcs, so nothing
  timed the scan-enable tree against its 4 ns budget.
* ``make top-handoff`` wrote the ``func`` constraints only.

Changes
-------

* c438c1e: ``core_ready`` is a plain two-flop ``pxa_sync`` of the core's synchronized reset, so it changes on a
  ``reg_clk`` edge, its fall included. Each raw reset's ``[[crossing]]`` entry now names the only registers it
  may reach (its own reset synchronizer), and the new ``core_clk`` to ``reg_clk`` crossing is listed as a
  synchronizer. The TAP's instruction and start-bit flops load on the falling edge of TCK.
  No other place was found where one domain's reset reaches another domain's logic as a load enable: the TAP's
  flag and start bit reach the core through ``pxa_sync``, and the register-port and core handshakes through
  theirs (read from the RTL, and by sign-off's crossing check below).
* 0ba6ece: the top's ``shift`` mode leaves ``scan_en`` free with input delays of 0 and 4 ns; the slice's Liberty
  views are written in its ``shift`` mode, which keeps the ``scan_en`` arcs; both hand-off targets write one
  SDC per mode.
* d5901d4: ``scripts/top_eco_slew_rounds.sh`` chains the ECO's slew rounds while ``electrical`` fails, and the
  top's placement rule now finds the slice's scan description in an empty build folder (the first
  ``make top-finish`` of this round stopped there). d5901d4 also put the rounds into ``make signoff``; since run
  041 needs none, 1a46535 takes them out again and leaves the script in the tree.
* 2b93ca5: the testbench cases ``tap_update`` and ``reg_reset_phase``, and handshake checks in every test.

Failing before, passing after
-----------------------------

Crossings, on the synthesized top of each RTL with the narrowed entries (``signoff run ... --only crossings``
with ``-D top_results`` on a folder whose ``6_final.odb`` is the synthesis database):

.. code-block:: text

   6111b51 RTL:  fail unlisted/func: 34 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                 u_reg_port.u_core_ready_sync.rst_out_n (reg_clk), ...
                 fail unlisted/shift: 2 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                 u_reg_port.u_core_ready_sync.rst_out_n (reg_clk)
   c438c1e RTL:  pass unlisted/shift: 0 crossings with no [[crossing]] entry
                 pass synchroniser/u_core_reset_sync/rst_out_n*: 1 crossings
                 pass reset/core_rst_n: 2 crossings;  pass reset/reg_rst_n: 2 crossings

Both synthesized netlists also fail on ``scan_in`` reaching the slices' scan inputs and on the lockup entry
matching nothing: the chains are stitched at placement, so those items exist only on a placed netlist, and the
whole runs below judge them on the final one.

The TAP case (``+test=tap,tap_update``) fails on the TAP of 6111b51 in every one of its five cases, for
example ``register STATUS once the start bit is updated, trst_n 6.0 ns after the falling edge in Update-DR
(0x04) read 0x00000000, expected 0x00000090``, and passes on c438c1e. ``reg_reset_phase`` passes on both RTLs:
a zero-delay simulation cannot show the metastable split, so the crossing check is the test that fails before
the change. Two scratch mutants were tried on it: a core whose done level a core reset does not clear is
caught (``SCRATCH read 0x00000000 ... expected 0xbf059883``); ``core_ready`` tied to 1 passes every run,
because its last ack in reset comes on the third ``reg_clk`` edge after the fall, which the bound allows.

Measured in simulation on c438c1e (Verilator, 1 GHz, 200 MHz and 50 MHz): every access took exactly 4
``reg_clk`` edges from ``reg_req`` rising to ``reg_ack`` rising and 3 from its fall to the ack's (1,637
accesses, 300 of them at random clock phase); no ack rose in reset from the third edge after ``core_rst_n``
fell (540 cut accesses); MBIST set done on the 2,568th core edge after the falling TCK edge in Update-DR, and no
credit left from the fourth edge and no grant from the fifth.

Slice views
-----------

On run 040's slice, the slow view written in ``func`` and the one written in ``shift`` differ only in the two
``scan_en`` arcs (setup 641.6 ps and hold 108.2 ps against ``core_clk`` at SS) and by 1 fs on one arc.

Run 040: the slice (0ba6ece)
----------------------------

The slice's RTL did not change, and its layout was built again from the checkout on an empty build folder
(``make slice-finish SLICE_THREADS=12``, 35 minutes) with its views. ``signoff run signoff/pxa_slice.toml
--record`` (4 jobs, 24 minutes) on the new testbench:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 650 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  mutants      2 of 2 items passed, 1121 s
   SIGNOFF PASS pxa_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every recorded figure equals run 035's (``runs/signoff.csv`` unchanged): setup +41.5 ps at SS, hold +15.9 ps
at FF, 4.99 mW. A first sign-off run during the testbench's work read a half-written bench and failed
``bench``, ``gatesim`` and ``mutants`` on ``resets``; it was discarded and run again on the committed bench.

Run 041: the top (0ba6ece, judged at 51a5600)
--------------------------------------------

``make top-finish TOP_THREADS=10 TOP_ROUTE_THREADS=12`` from synthesis on run 040's views: global route ended
about an hour after synthesis began (the first attempt stopped at placement for the slice's scan description,
and placement was started again 10 minutes later), with no overflow, 957,507 um of global-route wire, and setup +41.8 ps and
hold +14.9 ps by the estimate before the slew step (worst estimated slew 275.2 ps, then 219.1 ps after 21 cells
were added or resized). The detailed route converged in five passes (19,631, 2,400, 1,337, 28, 0) and 2 h 00 min,
to 861,151 um of wire. ``signoff run signoff/shortwing_pxa.toml --record`` (8 jobs, 39 minutes, DRC included):

.. code-block:: text

   PASS  crossings    21 of 21 items passed, 477 s
   PASS  electrical   31 of 31 items passed, 574 s
   PASS  slack        105 of 105 items passed, 581 s
   PASS  drc          3 of 3 items passed, 2353 s
   figures: ... synth_cells=36220 ... cell_area_um2=7919.3 wire_length_um=8.6115e+05 power_mw=65.2 period_ns=1 setup_slack_ns=0.025171 hold_slack_ns=0.00338 ...
   SIGNOFF PASS shortwing_pxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 039 (ECO round on run 036)
     - Run 041
   * - setup, SS
     - +7.9 ps
     - +25.2 ps (``dd1_gnt_data[6]``)
   * - hold
     - +7.1 ps (FF)
     - +3.4 ps (``shift`` at SS, from ``scan_en``); +4.2 ps at FF
   * - worst slew, SS
     - 299.0 ps
     - 311 ps (``u_grant_merge/port_data[33]`` D), limit 320 ps
   * - ECO rounds
     - three
     - none
   * - power (workload, TT)
     - 
     - 65.2 mW
   * - skew across the hierarchy, SS / FF
     - 106.1 ps (missed) / 
     - 78.6 / 60.6 ps

In ``shift``, which now times ``scan_en``, the worst ``scan_en`` setup path has +3.91 ns at SS
(``u_grant_merge/port_data[0]``), and the worst hold path of the mode is a ``scan_en`` path at +3.4 ps (SS).
``electrical`` passes on the flow's own layout, so no ECO round was run.

Own checks on run 041 with run 040's slices: flat timing passes in every mode at both corners (func: setup
+33.3 ps at SS, hold +4.2 ps at FF; shift: +489.7 ps and +4.2 ps); the skew across the hierarchy is 78.6 ps at SS
(494.3 to 573.0 ps) and 60.6 ps at FF, so the miss of runs 036 to 039 is gone on this tree, whose earliest
register is again one of lane 3's prefetch slots; SLVT share 17.9% of 267,068 cells; four-state reset passes on
the RTL and the netlists; all 32 chains shift through the final netlists (1,029 cycles, 0 failing); IR drop at
1.25 times the virus load 11.70 mV (1.67%) on VDD and 12.00 mV (1.71%) on VSS.
Idle power is 12.9% of the workload's standard-cell power (10.47 of 80.95 mW, typical), and MBIST passes through
the TAP on the final netlists.

An accident in the build folder
-------------------------------

The first ``make top-handoff`` on run 041 found ``designs/shortwing_pxa.json``, an input of the top's synthesis
rule, newer than the synthesis (its bench list had changed at 2b93ca5) and began to build the top again. It was
stopped during global placement; by then it had written synthesis, floorplan and global placement again, and
the stages from ``3_4_place_resized`` to ``6_final`` stood. A second synthesis in a scratch folder gave a
``1_2_yosys.v`` equal byte for byte to the rewritten one, and sign-off's ``equiv`` and ``rtl`` checks pass on the
final netlist against it and the RTL. The later stages' files were then touched in stage order, so that make
takes the routed database as current, and the hand-off was written from it.

Not run
-------

* ``scripts/top_eco_slew_rounds.sh``: no layout has needed it, so it has not been run.
* ``make signoff`` as a whole on an empty build folder: the stages were run one by one as above.
* The DRC deck ran on 199 of the 992 windows that sign-off draws (121,239 markers lie in rules that sign-off
  leaves unjudged).

Runs 042 and 043: make signoff on an empty build folder
=======================================================

Why
---

``make signoff`` had never been run as one command: runs 040 and 041 were built and judged stage by stage.
The build folder was also empty at the start of this round, so the run shows again that both levels come
back from the checkout alone.

First invocation, at 9bcf9e6
----------------------------

``make signoff SLICE_THREADS=12 TOP_THREADS=10 TOP_ROUTE_THREADS=12 SIGNOFF_JOBS=8`` in a clean worktree at
9bcf9e6, with ``build/`` linked to an empty folder:

* The slice (run 042) went from RTL to GDS with its views and hand-off folder in 35 minutes.
* The top (run 043) went from synthesis to its hand-off folder in 2 h 40 min. Global route ended at 0:48, with
  no overflow. The detailed route ran in five passes and 1 h 39 min (19,631, 2,400, 1,337, 28, 0), to
  861,151 um of wire.
* The slice's sign-off ended in ``SIGNOFF PASS pxa_slice: 26 passed; ...``, but the verdict list recorded
  ``pxa_slice FAIL (SIGNOFF PASS pxa_slice: 26 passed; ...)``. The rule compared the whole last line with
  ``SIGNOFF PASS``, and ``signoff`` follows those words with the level and its counts.

The run was stopped during the top's sign-off. 9274809 makes the rule match ``SIGNOFF PASS`` followed by a
space.

Second invocation, at 9274809
-----------------------------

Between the two commits, only the README, the interface document, the testbench, its model and
``flow/signoff.mk`` changed. None of them is an input of a layout stage. ``make signoff`` with the same
settings, in the same worktree checked out at 9274809, did the following:

* It found both levels up to date (``Nothing to be done for 'slice-finish'``, and no stage of the top ran
  again).
* It wrote the top's hand-off views again, since ``top-handoff`` always writes them.
* It then ran both sign-offs and every own check.

.. code-block:: text

   build-pxa_slice          PASS
   build-shortwing_pxa      PASS
   SIGNOFF PASS pxa_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   pxa_slice                PASS
   figures: ... synth_cells=36220 ... cell_area_um2=7919.3 wire_length_um=8.6115e+05 power_mw=65.2 period_ns=1 setup_slack_ns=0.025171 hold_slack_ns=0.00338 ...
   SIGNOFF PASS shortwing_pxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   shortwing_pxa            PASS
   reset-xcheck             PASS
   slvt-share               PASS
   clock-skew               PASS
   flat-timing              PASS
   ir-drop                  PASS
   idle-power               PASS
   mbist-netlist            PASS
   scan                     PASS
   floorplan-check          PASS
   own-check-cases          PASS
   final-check-cases        PASS
   signoff: 15 of 15 steps passed; logs in build/signoff_runs
   signoff: every level and every own check passed

Every recorded figure of both sign-offs equals those of runs 040 and 041, and ``--record`` left
``runs/signoff.csv`` unchanged. The top reads setup +25.2 ps at SS, hold +3.4 ps (``shift`` at SS), a worst slew
of 311 ps (``u_grant_merge/port_data[33]`` D, limit 320 ps), 65.2 mW and 7,919 um2 of cells. The DRC deck again
ran on 199 of the 992 windows and found no marker in its judged rules. The 121,239 markers in the 19 rules that
sign-off leaves unjudged are again present. No ECO round was needed.

The own checks give run 041's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 042 and 043
   * - flat timing, func
     - setup +33.3 ps at SS, hold +4.2 ps at FF; all ten mode and corner reads pass
   * - skew across the hierarchy
     - 78.6 ps at SS (494.3 to 573.0 ps), 60.6 ps at FF
   * - SLVT share
     - 17.9% of 267,068 cells
   * - IR drop at 1.25 times the virus load
     - VDD 11.70 mV (1.67%), VSS 12.00 mV (1.71%), at ``u_slice2``
   * - idle power
     - 12.9% of the workload's standard-cell power (10.466 mW idle, typical)
   * - MBIST through the TAP, final netlists
     - ``MBIST_STATUS`` 0x002 after 9 polls, 2,900 ns after the start
   * - scan shift
     - 32 chains, 1,029 shift cycles, 0 failing; the broken-chain case fails chains 1 and 2, as it must
   * - four-state reset
     - passes on the RTL and the netlists

Timing: the first invocation took 35 minutes for the slice and 2 h 40 min for the top. The second took 1 h 56 min
in all: 7 minutes for the top's hand-off views, 8 for the slice's sign-off and about 35 for the top's (8 jobs
each), and 66 for the own checks, most of that in the netlist simulations at two threads.

Not run or not judged
---------------------

* The two invocations ran as one ``make signoff`` would, but they are not one command: the first built both
  levels and the slice's sign-off, and the second, at the fixed commit, found the layouts current and judged
  them.
* The floorplan check reads the top at global placement, before the chains are stitched, so its scan-chain
  item stays pending there (``check_floorplan top: PASS (0 failed, 1 pending)``). The chains are judged by
  ``scan`` on the final netlists.
* The DRC deck covers only the windows that sign-off draws (199 of 992).
* Both levels' sign-offs in the second invocation ran the testbench of c4ff5e8, with its credit-cycle and
  bit-16 checks. The slice's bench is the same top-level testbench. ``bench`` passed 15 and 17 items and
  ``gatesim`` 24 and 24 on the slice and the top. The first invocation's slice sign-off had run the earlier
  testbench.

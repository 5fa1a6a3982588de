Run 028: rebuild on a new machine, and the clock corrections tried at the clock-tree stage
========================================================================================

The machine had none of the earlier runs' databases, so the session rebuilt from the checkout at 6c5dbcd:
``make slice-handoff SLICE_THREADS=15`` (synthesis to hand-off views; the slice's router ended with 0
violations), then ``make top-dp TOP_THREADS=15`` (the top's synthesis, floorplan and placement).
Both completed; no figure of them is quoted here beyond that, since neither changed from run 018's inputs.

The change tried
----------------

The ECO's clock corrections (the slices' branch rebuilt symmetric with a buffer at each slice's pin, the
eight SRAM gates sized to ICGx4, far leaves moved onto their registers) were called from the top's
after-tree step, ahead of the balance step, so that the balance and the router would start from the corrected
tree instead of an ECO on the routed database, whose routing failed in runs 026 and 027. The leaf correction
was by place alone (every tree leaf further than 10 um from its registers' centroid), since no extracted slew
exists at that stage.

Two tries of ``make top-cts TOP_THREADS=15`` on run 028's placement:

- The first stopped at once: ``can't read "clock_eco_branch_buffer": no such variable``. The flow sources a
  step's Tcl inside a procedure, so the script's top-level settings were local to it and the procedures'
  ``global`` did not see them. Naming them in the global namespace mends it.
- The second ran the corrections: the eight slice-pin buffers were placed 3 um outside the slices' edges
  (``clk_slice_u_slice0`` to ``u_slice7``), 8 SRAM gates were sized to ICGx4, and 289 of 997 tree leaves
  moved onto their registers (the farthest had stood 102.8 um from them). The balance step's first parasitic
  estimate then stopped the stage with ``[ERROR EST-0104] inconsistent parasitics state``: the corrections
  edit the database directly, and the estimator, which had estimated the tree before them, refused to
  estimate again.

No clock-tree database came out of run 028, so the change is not in the flow at this commit; the flow still
builds the tree as in runs 024 and 025. The next try clears or re-reads the estimator's state after the edits
(or makes the edits through the tools' own commands) before the balance step, and is judged at global route.

Not done in this session: a routed top, any sign-off run, any own check. The figures in the README stay those
of run 025.

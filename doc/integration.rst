Shortwing-PXA integration notes
===============================

Shortwing-PXA is one hard block per die, ``shortwing_pxa``, 307.96 by 311.31 um in ASAP7 at 1.0 GHz.
It holds eight copies of the hardened ordering slice ``pxa_slice`` and eight ``fakeram_256x64`` SRAMs, and it is delivered as a routed block with the views below.
Its ports and registers are defined in *Shortwing-PXA interface*, and its structure, floorplan and budgets in *Shortwing-PXA specification*.

Hand-off views
--------------

``make slice-handoff`` writes the slice's views from its routed database into ``build/pxa_slice/handoff/``, and ``make top-handoff`` writes the block's into ``build/shortwing_pxa/handoff/``.
The slice's views are built first, because the top's flow places the slice as a macro from them.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the top with the eight slices merged in, and ``fakeram_256x64`` as an empty cell
     - 
   * - LEF
     - abstract with the signal pins on their edges, routing obstructions on M1 to M9, and the VDD and VSS pins on the M9 straps
     - 
   * - Liberty
     - timing model of the block, each corner written in a session of its own so that the fast view does not get the slow corner's clock-to-output
     - slow (SS), typical (TT), fast (FF)
   * - netlist
     - final Verilog, with ``pxa_slice`` as a module, ``fakeram_256x64`` as a cell and the scan chains inserted
     - 
   * - SPEF
     - parasitics of the top and of the slice, to be read for each instance ``u_slice0`` to ``u_slice7``
     - slow with max RC, typical, fast with min RC
   * - SDC
     - constraints by clock and interface, one file for each mode (``shortwing_pxa_MODE.sdc``), written on the routed layout
     - ``func``, ``shift``, ``capture``, ``mbist``, ``tap``
   * - scan description
     - chain lengths and order for each ``scan_in`` bit, from the scan stitching
     - 

The MBIST access is described in the interface's "TAP and MBIST" section and needs no file of its own.

The kit's ``fakeram_256x64`` has a typical Liberty view only and no layout.
The chip team must put the real macro, with the same name, pins and outline, into the GDS and rerun timing and power with its views.
Every timing and power figure of ours that rests on the macro is an estimate.

Power
-----

The block has one supply, VDD and VSS, with no power domains.
The top carries power on M8 and M9 only, and its straps take the bumps directly.
Bumps sit on a 50 um array over the block, starting 25 um in from its lower-left corner, with VDD and VSS alternating as a checkerboard, which gives 36 bumps, 18 for each rail, on the block's outline.
The chip's bump array must keep that pitch and phase over the block, because the block's static drop is budgeted from those bumps inward (see the specification, "Layers and power grid").
The budget takes each bump's pad as 16 um square, meeting the block's M9 straps under it along its whole height, so the chip's pads over the block must be at least that large.
Drop from the package to the bumps is the chip's own.

Power at the workload, idle power and the drop are recorded in the README once measured.

Clocks and resets
-----------------

``core_clk`` enters at the centre of the south edge and ``reg_clk`` and ``tck`` on the same edge.
The three clocks are asynchronous to each other, and the block synchronizes every crossing inside.
The block's clock insertion delay is in its Liberty view, so the chip balances its own core clock tree against that latency.
In scan shift, ``core_clk`` and ``reg_clk`` must come from one tester edge at 100 MHz.

Each clock has its own active-low reset, and each may be asserted alone.
A reset may be asserted asynchronously, but its clock must run while it is low, for the number of cycles that the specification gives in "Resets", because the flops behind the synchronizers reset synchronously.
``trst_n`` needs no clock.
After core reset the dies must follow link rule 5 before sending requests, and after an MBIST run the core must be reset before traffic.

Port budgets for the die links, the register port, scan and the TAP are given in the specification's "Clocks, resets and modes".
The die-to-die budget assumes that the adapter sits across the die, and the local raster's assumes a short route from the west edge.

Die links
---------

The ``dd0_``, ``dd1_`` and ``dd2_`` pins are on the north edge in the adapter's lane order from west to east, and the ``lr_`` pins are on the upper half of the west edge.
Every die, local or remote, must keep the six link rules and the credit protocol of the interface, sections "Link rules" and "Credits".
For the chip team the rules that need care are these:

* The raster deals batches of at most 16 export requests per die for this block (rule 6). Larger batches keep the order but drop the block below four grants per cycle.
* A die with nothing to export still sends a retire mark within 64 cycles of its watermark moving (rule 3). Without it, the other dies' grants wait.
* After each core reset of the block, every die sends a retire mark with its current watermark as its first word (rule 5).
* A die must take a grant in any cycle, because grants have no flow control.

Breaches that the block can see are counted in the ``ERROR_d`` registers.

Test access
-----------

Scan has 32 chains on ``scan_in`` and ``scan_out`` at the south edge, with ``scan_en`` held at 0 in functional operation.
Chains invert, because the kit's scan flops have only an inverted output, and the lockup latches between clocks and between the top and the slices are inside the block.

The TAP is a full IEEE 1149.1 controller with a 4-bit instruction register and IDCODE 0x1505_A0B3.
The chip places it on its own test access path, for example in a daisy chain with other TAPs, where BYPASS keeps it to one bit.
``trst_n`` must be driven, since the TAP's flops rely on it to reach Test-Logic-Reset with TCK parked.

MBIST tests all eight SRAMs with March C- at 1.0 GHz and is started and read through the TAP.
It closes the links from its start until the next core reset.

Still open
----------

Sign-off results, and any miss still open, are recorded in the README.
Until the README says that every level is signed off, the views are for floorplanning and early timing only.

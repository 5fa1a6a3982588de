Shortwing-PXA specification
===========================

Shortwing-PXA sits in front of the ROPs on each die of a four-die GPU.
Raster is spread over the four dies, so the quads of one screen tile can come from any of them, and the ROPs must still receive them in API primitive order.
Each die asks the block for permission to export its quads for a tile, and the block grants the requests of each tile in primitive order across the dies.
The block is built in ASAP7 for 1.0 GHz from a top level, ``shortwing_pxa``, and eight copies of one hardened partition, the ordering slice ``pxa_slice``.

What the ports show is defined in *Shortwing-PXA interface*.
This page describes how the block does it, and derives its main sizes and margins.

Normal operation
----------------

Take an example.
The local raster has four quads to export for tile (x 5, y 3), from primitives 1000 to 1003.
It sends an export request on the ``lr_`` link.
Ingress registers the word, moves die 0's watermark to 1000, and hands the request to the die's pending queue, or past it when the queue is empty.
The crossbar sends the request to slice 5 xor 3 = 6 as soon as that slice has room for die 0.
Slice 6 writes it into die 0's queue, computes its order bits against the other dies' entries for the tile, and grants it once no other die holds an earlier request for the tile and the other three dies' watermarks are past 1000.
The grant goes back through the merge to ``lr_gnt_data``, nine cycles after the request arrived.

Tiles are spread over the eight slices by ``slice = x[2:0] ^ y[2:0]``.
Each slice queues requests per die and can grant the head of each die's queue in the same cycle, so with tiles spread over the slices the block takes four requests and returns four grants per cycle, one on each die port.
A slice can grant the same tile on consecutive cycles, to the same die or to another, so one die can stream requests for one tile at one grant per cycle.

Link contract
-------------

Each die link moves one 64-bit word per cycle under credits.
A word is an export request (tile, first and last sequence, quad count) or a retire mark (a watermark).
Grants of 32 bits go back on the die's port, with no flow control, because the die already holds the quads.
Word and grant formats, credits, registers and error handling are given in *Shortwing-PXA interface*, sections "Link words", "Credits", "Grants" and "Errors".

Sequences are 20 bits and wrap.
Sequence a is before b when (b - a) mod 2^20 lies in [1, 2^19). Every watermark and the first sequence of every ungranted request lie within 2^19 of the oldest of them, so ``pxa_pkg::seq_before`` is exact.

The dies keep six link rules, given here as the interface states them:

1. A die sends its export requests in non-decreasing order of first sequence. Two dies never share a sequence.
2. A retire mark W says that the die has sent every request whose first sequence is before W. An export request with first sequence f says the same for f, so it moves the die's watermark to f.
3. A die with nothing to export sends a retire mark within 64 cycles of its watermark moving.
4. A request's first and last sequence lie within one batch of its die, so no other die's sequence lies between them.
5. After the block's core reset ends, every die sends a retire mark with its current watermark as its first word, whether or not it has anything to export. Until then the block holds that die's watermark as not valid, past no sequence.
6. A batch, the run of sequences dealt to one die at a time, holds at most 16 export requests for this block.

Rules 1 to 5 make the order correct.
Rule 6 sets the throughput only (see Throughput).

Ordering rule
-------------

Request R from die d for tile T, with first sequence f, is granted only when no other die has a pending request for T with an earlier first sequence, and every other die's effective watermark is valid and past f.

The slices compare against each die's effective watermark, which is held back to the first sequence of the die's oldest request still waiting in the top.
It travels to the slices in step with the requests (see Pipeline).

The slice keeps the order between requests as bits.
When a request is written into its queue, it is compared with the pending requests of the other dies for the same tile, and a bit is set for each one that has an earlier first sequence.
The four new requests of a cycle are ordered against each other too, and a grant in the same cycle is bypassed into the compare, so the new request never waits on an entry that is leaving (review finding R4).
A grant clears the bits that point at the granted entry.
The grant select then only reads these bits and the watermark checks, which keeps the one-cycle token loop short enough to grant the same tile on the next cycle.

Freedom from deadlock
~~~~~~~~~~~~~~~~~~~~~

While the dies keep the link rules, the pending request with the earliest first sequence in the block is always granted, so all requests are granted in the end.
Here is why.

Let f be the earliest first sequence among the pending requests, that is the accepted requests not yet granted.
Every watermark and the first sequence of every ungranted request lie within 2^19 of the oldest of them, so "before" orders them and f is well defined.
Two dies never share a sequence (rule 1), so all requests with first sequence f come from one die d.
Let R be the first of them that d sent, for tile T.

1. Nothing of die d stands in front of R. Die d sent its requests in order (rule 1), so each request it sent before R has a first sequence at or before f. None of them is still pending, because f is the earliest and R is the first at f. So if R has not yet reached its slice, it is next in its die's line to leave the top, and d's queue in slice hash(T) is empty. Within one request credit loop the crossbar's counter for that slice and die is back at Q, R is dispatched, and it reaches the head of d's queue in the slice.
2. No order bit holds R. A bit would name a pending request of another die for T with a first sequence before f, and there is none.
3. Every other die's effective watermark passes f. Take another die e. If e has pending requests, all of them have first sequences later than f, and so does e's latest watermark (rule 2), so its effective watermark is past f. If e has nothing pending, all of its credits come home, so nothing in the block holds its raster back. Once its raster has passed every sequence of its own before f, its watermark moves past f, and rule 3 makes it report that within 64 cycles. If e instead sends a request before f, that request becomes the earliest pending one and the argument starts again from it. This can happen only a finite number of times, because there are finitely many sequences before f and e sends them in order. After a core reset, rule 5 makes e's watermark valid with its first word.
4. R's grant can leave. The slice grants only with a grant credit, and the merge always frees its FIFO entries, because grants have no flow control at the ports. A takeover hold waits only for grants that the same slice issued earlier to other dies, and those wait only for still earlier ones, so holds never form a cycle.

So R is granted, and the next earliest request takes its place.

Two Murphi models, run by ``make model``, check this at the smallest size at which requests collide.
The message model follows the link words, credits and watermarks through the block, and holds a takeover by the slice's record of grants still away (see Takeover hold).
It runs once with each tile in a slice of its own and once with both tiles in one slice, where the hold has to tell the tiles apart.
The pipeline model follows one slice cycle by cycle with its same-cycle bypass and the takeover hold.
Their counterexamples are kept as test cases for the testbench.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``pxa_link_ingress`` x4
     - top
     - port register, decode, watermark update, credit return, error flags
   * - ``pxa_pending_queue`` x4
     - top
     - 512-word FIFO of requests over two ``pxa_sram_256x64`` banks, with a bypass when empty
   * - ``pxa_request_xbar``
     - top
     - sends each die's head request to slice hash(tile) when that slice has a credit for the die, and carries the effective watermarks
   * - ``pxa_slice`` x8
     - partition
     - per-die request queues, scoreboard of contexts and token loop
   * - ``pxa_grant_merge``
     - top
     - per slice and die a grant FIFO with credits back to the slice, per die an 8:1 round robin, egress port register, takeover hold
   * - ``pxa_reg_port``, ``pxa_csr``
     - top
     - register port on ``reg_clk``, four-phase handshake into the core clock, status and error registers
   * - ``pxa_mbist``
     - top
     - March C- on all eight SRAMs in parallel at 1.0 GHz
   * - ``pxa_tap``
     - top
     - IEEE 1149.1 controller with IDCODE, BYPASS and two MBIST data registers
   * - ``pxa_reset_sync``, ``pxa_sync``, ``pxa_clock_gate``, ``pxa_sram_256x64``
     - both
     - wrappers for reset synchronizers, synchronizers, clock gates and the SRAM

Retire marks never enter the pending queue.
Ingress absorbs them into the die's watermark and returns their credit at once.
The pending queue puts even entries in bank 0 and odd entries in bank 1.
A read and a write normally take opposite banks, and when they clash the write slips by one cycle into a one-entry buffer.
Once a die's queue holds anything, every later request of that die goes through it, which keeps the die's order.

The slice holds four per-die request queues in flops, Q deep each, so ``RESIDENT_CONTEXTS`` requests in all.
Each entry is the context of one resident request: its tile's tag, its first sequence, its quad count and its order bits against every entry of the other dies.
The token of a tile belongs to the die whose entry for it has no order bit set, so the token loop is the order bits themselves, and an entry is freed with its grant.
There are as many contexts as queue entries, so a queued request always finds one.

Sizes
-----

The sizes are set in ``pxa_pkg``.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``RESIDENT_CONTEXTS``
     - 24
     - contexts per slice, 24 to 48 in steps of 4
   * - ``QUEUE_DEPTH``
     - ``RESIDENT_CONTEXTS / 4``
     - request queue entries per die in a slice (Q)
   * - ``GRANT_CREDITS``
     - 4
     - grant FIFO entries per slice and die in the merge
   * - ``ISSUE_W``
     - 5
     - width of the grant counts that the takeover hold compares
   * - ``LINK_CREDITS``, ``PENDING_DEPTH``
     - 512
     - credits and pending-queue words per die
   * - ``DIES``, ``SLICES``
     - 4, 8
     - die links and slices

It can be set anywhere from 24 to 48 in steps of 4, to bring the slice nearest 25,000 cells, and the top never overrides it.
A setting below 28 makes Q smaller than the request credit loop, so it also moves the crossbar's credit counters into the spine (see Request credits).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - 1
     - ingress port register
     - ``pxa_link_ingress``
   * - 2
     - dispatch register (decode, tile hash, bypass or queue head)
     - ``pxa_pending_queue``, ``pxa_request_xbar``
   * - 3
     - crossbar register, in the spine beside the slice
     - ``pxa_request_xbar``
   * - 4
     - slice input register
     - ``pxa_slice``
   * - 5
     - queue write, tile compare, order bits
     - ``pxa_slice``
   * - 6
     - token and grant select, slice grant register
     - ``pxa_slice``
   * - 7
     - merge input register and grant FIFO
     - ``pxa_grant_merge``
   * - 8
     - round robin into the pick register
     - ``pxa_grant_merge``
   * - 9
     - grant read from the picked entry into the egress port register
     - ``pxa_grant_merge``

A request sampled at edge 1 shows its grant at the output pins from edge 9, so uncontended latency is 9 cycles.
The round robin reads each FIFO's readiness from a register that is computed a cycle ahead, so a grant captured at edge 7 is picked at edge 8 and leaves at edge 9.
The limit is 10 cycles, because the dies size their export credits to it.
The first placed timing of the top at the slow corner missed by about 400 ps in the merge, where one cycle held the head select, the hold compare, the round robin and the data select across the spine, so one of the two spare cycles went to the pick register.
The other is kept for an extra stage for the order bits, should the slice ever need it.
Without contention means what the interface says in "Latency and throughput".
The testbench's ``latency`` run prints the longest uncontended latency that it sees as ``FIGURE uncontended_latency_cycles``.

Effective watermarks follow the requests through the dispatch, crossbar and slice input registers.
A die's effective watermark is the first sequence of its oldest request that has not yet entered the dispatch register (ingress register, pending queue or slip buffer), or else its latest watermark.
It enters the dispatch register's watermark field in the same cycle as the requests it was computed beside, so a slice never sees a watermark past a request before the request itself.

Slice boundary
--------------

Every slice port is registered inside the slice, and driven from or captured into a register of the top.
Die ``d`` uses the slices of each bus named below, for example ``req_tile[16*d +: 16]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronized core reset, active low, used synchronously and registered once in the slice
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, which forces the slice's clock gate on
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, with ``scan_out`` at 0 in the RTL
   * - ``req_wake``
     - in
     - 1
     - a request is one cycle away (set with the crossbar register's input)
   * - ``req_valid``
     - in
     - 4
     - a request for die d
   * - ``req_tile``
     - in
     - 64
     - 16 bits per die
   * - ``req_first``
     - in
     - 80
     - first sequence, 20 bits per die
   * - ``req_count``
     - in
     - 24
     - quad count minus one, 6 bits per die
   * - ``req_credit``
     - out
     - 4
     - one queue entry of die d freed (a request credit back to the crossbar)
   * - ``wm_valid``
     - in
     - 4
     - die d's effective watermark is valid
   * - ``wm_seq``
     - in
     - 80
     - die d's effective watermark, 20 bits per die
   * - ``gnt_valid``
     - out
     - 4
     - a grant for die d
   * - ``gnt_tile``
     - out
     - 64
     - 16 bits per die
   * - ``gnt_count``
     - out
     - 24
     - quad count minus one, 6 bits per die
   * - ``gnt_first``
     - out
     - 40
     - first sequence bits 9:0, 10 bits per die
   * - ``gnt_hold``
     - out
     - 16
     - bit ``4*d + e``: the grant for die d must wait for every earlier grant of this slice to die e
   * - ``gnt_issued``
     - out
     - 20
     - per die e, 5 bits: grants this slice issued to die e before this cycle, modulo 32
   * - ``gnt_credit``
     - in
     - 4
     - one grant FIFO entry for die d freed in the merge

The slice has 444 pins in all, on the edge that faces the spine.

Request credits
~~~~~~~~~~~~~~~

The crossbar holds a counter per slice and die, reset to Q, and sends a request only while it is above zero.
The slice returns the credit when the request leaves its queue with its grant.
The plan counted seven cycles for this loop with the counters in the north band, behind a register of their own.
We take the slice's credit register straight into the counter instead, so the counter is the top's boundary register for ``req_credit``, and it is placed in the spine beside its slice.
Measured from a dispatch decision (cycle 2) to the credit being usable again, the loop is then six cycles: dispatch register (edge 2), crossbar register (3), slice input register (4), queue write (5), grant and credit register (6), counter (7), next dispatch decision (cycle 8).
A die that streams requests for one tile into one slice therefore has six of them in the loop at any time, so Q of at least 6 lets it stream at one request per cycle.
At ``RESIDENT_CONTEXTS`` = 24, Q is exactly 6, and the ``stream`` run shows one grant per cycle.

The price is one wire from the spine to the north band's dispatch select within a cycle, from each counter's zero test, which the placed timing has to carry.

Grant credits
~~~~~~~~~~~~~

The slice holds a counter per die, reset to 4, and grants only while it is above zero.
The merge returns the credit when the grant leaves the slice's FIFO.
The loop is four cycles (slice grant register, merge input register and FIFO, round robin and credit register, slice credit register), so four FIFO entries let one die's grants stream at one per cycle.
This holds only if the slice counts a credit in its input register as available in the same cycle.
A two-entry FIFO would halve the rate of a same-tile stream and push its fifth request to 12 cycles (review finding R2).

Takeover hold
~~~~~~~~~~~~~

Grants for one tile must leave the block in the order the slice issued them, across dies, but each die has its own round robin in the merge.
So the slice keeps, per die, the tiles of its grants whose credits are still away, four at most and in the order the credits come back.
A grant to die d sets ``gnt_hold[4*d + e]`` when one of die e's grants still away has the same tile (e not d).
A credit comes back only after its grant has left the merge's FIFO, so the record errs only toward holding, and it does not depend on any state of the tile that is lost when the tile's last request leaves the slice.
For example, slice 0 grants tile T (sequence 100) to die 0 while die 0's port is busy with the other slices, and T has no other request.
In the next cycle die 1's request for T (sequence 200) is written and granted at once; its grant carries the hold for die 0, because the grant of 100 is still in die 0's FIFO.

The merge keeps, per slice and die, a count of grants that the round robin has picked, and captures ``gnt_issued`` with each grant.
Picked grants of one die leave through its port in the order they were picked, one cycle later, so a count of picks serves as well as a count of departures.
From the cycle in which a grant is written into its FIFO, the merge compares, for each die e in its hold mask, that count (with the pick of the same cycle) against the captured value, and latches a reached flag per entry and die.
The grant can be picked only when every flag of its hold mask is set.
The flags and the head's readiness are computed for the next cycle, for both outcomes of the current pick, so the round robin starts from a register.
Latching matters because the compare is an equality: the count passes the captured value in exactly one cycle, and a held grant that is waiting behind its own die's grants in that cycle would otherwise miss it and wait for ever (the pipeline model shows the deadlock).
With the flag latched, counts modulo twice the grant credits are enough, so the merge compares the low three bits of ``gnt_issued``.

Without contention the earlier grant has already left, its credit is home, and nothing waits.
An earlier design held the first grant of every newly allocated tile context for all three other dies; in the workload run that cost about 3% of throughput (3.834 against 3.954 grants per cycle), because every first grant of a tile waited for the other dies' round robins.

Throughput
----------

The ports limit the block to one grant per die per cycle, four in all.
A slice can grant the head of each die's queue in one cycle, and the hash sends any eight neighbouring tiles in a row or column to eight different slices, so with tiles spread over the slices the ports, not the slices, set the rate.

What limits it in practice is how long requests wait for the other dies' watermarks.
Primitives are dealt to the dies in batches in turn, so while die 0 sends batch n, dies 1, 2 and 3 send batches n+1, n+2 and n+3.
A request in die 3's batch can be granted only when dies 0, 1 and 2 have finished their batches and their watermarks have moved past it.
At one request per cycle that takes about B cycles for batches of B requests.
So at the end of each round a die holds a whole batch waiting in the block, and since its next batch arrives at one per cycle while the old one leaves at one per cycle, it keeps about B requests waiting all the time.

Only a request in a slice queue can be granted, and a die has 8 slices of Q = 6 entries, 48 in all.
With a grant in each cycle about six of them are always on their way back through the request credit loop.
A die's waiting batch therefore fits in the slices only while B + 6 is at most 48, that is up to about 42 requests.
With larger batches the rest of the batch waits in the pending queue.
Its oldest request then holds the die's effective watermark inside the old batch, so the next batches of the other dies wait for it too, by about B - 42 cycles in each round, and those cycles are lost at their ports.
The block still grants in order, but below four grants per cycle.

Link rule 6 limits a batch to 16 requests.
A die then needs 16 + 6 = 22 of its 48 entries, about three per slice when the hash spreads them evenly.
The other 26 entries are room for uneven hashing, since a slice queue of 6 still holds the die's requests when a third of a batch lands on one slice, and for the six-cycle loop when a die streams one tile into one slice.

The testbench's ``workload`` run sends from all four dies at full rate in batches of 16 with tiles spread over the slices, and prints ``FIGURE grants_per_cycle``, which must be at least 3.95.
The ``batch`` run measures the rate at the same batch size with tiles hashed unevenly.
At commit 22ee226 ``workload`` gave 3.961 grants per cycle and ``batch`` 2.886, the latter with a third of the requests on one slice, which rule 6 alone does not prevent.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 1.0 ns (10 ns in shift)
     - main clock, every slice and most of the top
   * - ``reg_clk``
     - 5 ns (10 ns in shift)
     - asynchronous to the core clock
   * - ``tck``
     - 20 ns
     - asynchronous to both

Setup is signed off at SS, 0.63 V and 100 C, and hold at SS and FF.
Paths carry 5% derates, early and late, on cells and nets, and the SRAM, which has a typical view only, is derated by 10%.
Clock uncertainty is 30 ps for setup and 8 ps for hold.
Core clock skew stays within 100 ps across the hierarchy, counting the top's tree and the eight slice trees together, and SLVT cells make up at most 32% of all cells.

Port budgets are set against the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay outside, in and out
     - Timed in
   * - ``dd0_*``, ``dd1_*``, ``dd2_*``
     - north
     - ``core_clk``
     - 500 ps
     - every mode
   * - ``lr_*``
     - west
     - ``core_clk``
     - 400 ps
     - every mode
   * - ``reg_*``
     - south
     - ``reg_clk``
     - 2 ns
     - every mode
   * - ``scan_*``
     - south
     - ``core_clk``
     - 4 ns
     - ``shift``
   * - ``tms``, ``tdi``, ``tdo``
     - south
     - ``tck``
     - 8 ns
     - every mode

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF.
The die-to-die links have the tightest budget because the adapter sits across the die, so their port registers are placed beside the north edge.

Crossings
~~~~~~~~~

Each signal that crosses between clocks passes a ``pxa_sync`` or a ``pxa_reset_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - core reset release
     - ``core_rst_n``
     - ``core_clk``
     - ``pxa_reset_sync``, asserted asynchronously
   * - register reset release
     - ``reg_rst_n``
     - ``reg_clk``
     - ``pxa_reset_sync``, asserted asynchronously
   * - core reset into the register port
     - ``core_clk`` (the core's synchronized reset)
     - ``reg_clk``
     - ``pxa_sync``, so the port's ready flag falls and rises on a ``reg_clk`` edge
   * - register request level
     - ``reg_clk``
     - ``core_clk``
     - ``pxa_sync``, with address, write flag and data held by the host and qualified by the request
   * - register done level
     - ``core_clk``
     - ``reg_clk``
     - ``pxa_sync``, with read data held in the core while done is high
   * - MBIST start bit, TAP out of reset
     - ``tck``
     - ``core_clk``
     - ``pxa_sync``, a start counting on its rising edge and only while the TAP flag is set
   * - MBIST running, done and fail flags
     - ``core_clk``
     - ``tck``
     - ``pxa_sync``, as levels held until the next core reset

Resets
~~~~~~

Each clock has its own reset, ``core_rst_n``, ``reg_rst_n`` and ``trst_n``, and each can be asserted alone.
The core and register resets are asserted asynchronously and released through a ``pxa_reset_sync`` in their domain, and each raw reset pin reaches only that synchronizer.
The register port sees the core's reset through a plain ``pxa_sync`` of the synchronized core reset, because its ready flag enables the loads of the request, ``reg_ack`` and ``reg_rdata``, and a flag that fell between ``reg_clk`` edges could leave those flops split.
The flops behind them use synchronous reset, because ASAP7 scan flops have none, so the clock must run for at least 8 cycles of its domain while the reset is low.
Only control state is reset (valid bits, pointers, counters, watermark valid bits and state machines), while payload such as queue entries, SRAM contents and data registers is not.
The TAP's flops are reset directly by ``trst_n``, as IEEE 1149.1 requires, with the kit's asynchronous-reset flop, so a parked TCK cannot leave MBIST armed.

No port accepts a transfer while the logic behind it is in reset.
What each reset does alone is as follows, and what it shows at the ports is in the interface's "Resets" section.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside the block
   * - ``core_rst_n``
     - Ingress ignores words and returns no credit, and the merge sends no grant. Queue pointers, entry valid bits, credit counters and the merge's grant counts are reset, so all queued requests are discarded. The core clock gates are held open, so gated flops are reset too. Watermarks become not valid. MBIST returns to idle and the links reopen. ``pxa_csr`` withholds its done level, and the register port raises no ``reg_ack`` from the fourth ``reg_clk`` edge after ``core_rst_n`` falls, so an access held at the register port completes once, after the release. An access whose done level was already on its way to the port may be acknowledged before then, with the read data that the core holds through the reset. After the release each lane returns its 512 credits one per cycle, starting within 8 cycles.
   * - ``reg_rst_n``
     - The register side's request, ``reg_ack`` and ``reg_rdata`` go to 0. The core keeps running. The core side sees the request level fall and ends any access it was doing, so a write in progress may or may not have taken effect. A new access waits until the core's done level, seen through its synchronizer, is low, and then runs normally.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` selected and the MBIST start bit at 0. The TAP-out-of-reset flag falls, so the core accepts no start. The core keeps running, and an MBIST run already started goes on to its end.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - 1.0, 5 and 20 ns
     - ``scan_en`` 0, MBIST off
   * - ``shift``
     - core and register clocks 10 ns from one tester edge, TCK 20 ns
     - nothing; ``scan_en`` is timed with the scan ports' 4 ns budget
   * - ``capture``
     - 1.0, 5 and 20 ns
     - ``scan_en`` 0
   * - ``mbist``
     - 1.0, 5 and 20 ns
     - ``scan_en`` 0, SRAM inputs from the MBIST controller
   * - ``tap``
     - 1.0, 5 and 20 ns
     - ``scan_en`` 0, TAP instruction on the MBIST data registers

Every mode defines all three clocks.
The slice has the modes ``func``, ``shift`` and ``capture``, with ``core_clk`` alone.
``scan_en`` is 1 in every shift cycle and changes only between shift and capture, and ``shift`` leaves it free so that its tree is timed into every scan flop and clock gate, the slices' included: their Liberty views are written in the slice's ``shift`` mode and carry its ``scan_en`` arcs.

Clock gating
------------

Gates sit high in the tree, because much of the idle power lies in the clock tree above the leaf gates.

Each slice gates its queues and scoreboard with one ``pxa_clock_gate`` near its clock pin, the queue gate.
The gate is open while the slice holds a request, any boundary output is valid, any grant credit is away or coming back, a request or wake is in its input register, the slice's reset is asserted, or ``scan_en`` is 1.
The grant register's fields, the issued counts and the record of grants away run on the queue clock too: the record and the counts move only on a grant, which needs a queue entry, on a valid grant or on a returning credit, and each of these holds the gate open, so they never miss an edge.
The grant's fields are loaded at every open edge; after an edge that the gate held back ``gnt_valid`` is 0, and the merge reads the fields only with ``gnt_valid``.
The input register's request fields have gates of their own, one per die beside the pins, clocked in the cycles whose ``req_valid`` pin brings them; they are read only with ``req_valid_q``, after the edge that took them.
The watermark inputs run on the queue clock. They are read only while the gate is open: for the queue's heads, which hold it open, and for a new request, whose ``req_wake`` (a cycle ahead of its ``req_valid``) opened the gate at the edge that took the request and its watermarks in.
The rule holds by the crossbar's construction: its wake register for slice s takes the OR over the dies of ``head_taken[d] && head_slice[d] == s`` at the edge where the dispatch register takes ``head_taken`` and ``head_slice``, and the crossbar register's ``req_valid[s][d]`` takes ``dispatch_valid[d] && dispatch_slice[d] == s`` at the next edge, so ``req_valid`` at a slice's pins is non-zero in exactly the cycles after those in which its ``req_wake`` is 1, and both are 0 through reset.
A watermark register left stale would not be safe in general: after a core reset it would hold the reset value while ``wm_valid`` is set, the misreading of review finding R6.
A gate that clocked each die's watermark only when its pins differed from the register was tried first: its enable, a 20-bit compare from the pins, missed setup by 4.7 ps at SS at the slice's global route, since the gate's clock arrives about 110 ps ahead of the registers that the port budget refers to and its setup time is 51.5 ps.
The valid, wake and credit bits of the boundary and the grant credit counters run on the free clock.
Holding the gates open during reset makes sure that every flop behind them is reset, so the merge's counts and the slices' counts start equal.

Each lane keeps its port register's valid bit, watermark, error counts and credit return on the free clock, and gates its decode and pending queue when there is no valid word, the queue is empty, no credit is owed and MBIST is off.
The port register's 64 data bits are clocked through a gate enabled by the lane's ``req_valid`` pin itself, so the first word after any idle time is caught, and what a die drives on its data pins between words goes no further than the pins.
The merge's egress port data is clocked only in the cycle after a pick, by a gate on the pick register's valid bit.
The merge gates each slice's FIFO control (counts, head readiness and clear flags) on that slice's valid grants and held entries, with one gate per slice beside its FIFOs, and its pick state (round-robin pointers and pick register) on any ready FIFO head.
A FIFO's control changes only while its slice sends or holds a grant: a read needs a ready head, which needs a held grant, and while none is held every entry is written before it is read again, so a clear flag left stale while the gate is closed is never read.
The pick state changes only on a pick, which needs a ready head, and the pick register is read only in the cycle after a pick.
One gate over all eight slices' terms had missed setup at its enable by 60.1 ps at SS on the routed top (run 018), since its OR spanned the spine and the gate stood above a tree that spanned it too.
Each SRAM's clock is gated by its chip enable.
``scan_en`` forces every gate open, and so does the core reset.

The free-running parts are the ones that must keep working while the rest sleeps.
A lane cannot be warned by its die, so its port register must catch the first word after any idle time (its valid bit is free and its data gate opens on the pin), and the 512 credits after reset and a quiet die's retire marks must still be handled.
A slice's boundary must keep passing grants and credits while it sleeps: its valid and credit bits are free, and every register on a gated clock either holds its value while its gate is closed or is read only with a valid bit that its gate's opening brought. The top's registered ``req_wake`` opens the queue gate a cycle before a request reaches the queue (review finding R3).
A synchronous reset reaches only a flop whose clock runs, so the core clock gates are all held open while core reset is asserted.
Without that, a slice asleep at the reset would keep its old issued counts while the merge's counts reset, and the merge could hold a grant forever afterwards.

Core clock tree
~~~~~~~~~~~~~~~

The top's sinks lie in three bands with the slice rows between them, so one tree over all of them crosses the slice rows back and forth.
The top therefore builds the core clock in three parts.

- A trunk of three buffers on the clock pin's column: one in the south band beside the pin, one in the spine and one in the north band, each driving the next.
- Taps by band and kind: the north band's free-running registers, its clock gates, the spine's free-running registers, its clock gates, and the eight slice clock pins, which face the spine.
  Each tap hangs from its band's trunk buffer, and the tree builder builds a tree below each tap and each clock gate with more than eight sinks, and nothing above them.
- A balance step after the tree: every group of registers (those on one leaf buffer, or on a gate or tap directly) is brought to the latest group's mean arrival at SS by buffers ahead of its tap, gate or leaf, a tap taking what all groups below it need.
  A slice counts as its pin's arrival plus 210 ps, the middle of its own insertion delay at SS (197.7 to 222.9 ps on the extracted slice of run 029).

The latest groups are the SRAMs', which sit behind two gates (the lane's and their own), so every other group is delayed up to theirs.
The flow scripts are ``flow/top/clock_trunk.tcl`` and ``flow/top/clock_balance.tcl``; the figures of the first full pass are in the run records.

The balance step works on the tree builder's wire estimate, and the routed tree of the first full pass differed from it where wires are long: the slices' pins arrived 65 ps apart with edges of up to 213 ps (typical), behind two leaves that each drive four slices across the spine and a balance buffer on one of them.
Three corrections (``flow/top/clock_eco.tcl``) therefore run in the tree stage itself, after the tree builder and ahead of the balance, so that the balance and the one route start from the corrected tree:

- the slices' branch becomes a symmetric tree: its two leaves move to the middle of their four slices' pins and its root to the middle of the leaves, all as BUFx24, and each slice gets a BUFx12f at its pin, which the balance then treats as that slice's own point;
- the SRAMs' clock gates, which drive the macro's clock pin directly, become ICGx4;
- every leaf buffer of the tree builder that stands further than 10 um from the centroid of its registers moves onto it.

The same procedures also serve an ECO on the routed top (``make top-eco-clock``), which takes the leaves whose registers see more than 60 ps at SS on the extracted layout; the slices' branch, once rebuilt in the tree stage, is left as it is.
The timing ECO (``make top-eco``) runs on the extraction of the database before it.
Run 025's ECO clock step was routed once (run 027), and its router stopped in its third pass on a pin without access point; with the corrections in the tree stage (run 029) the ECO is needed only for what the extraction still shows (run records, runs 025 to 029).

Memories and test
-----------------

``pxa_sram_256x64`` wraps ``fakeram_256x64``: clock gate, the MBIST input mux and a comparator with a sticky fail flag beside the macro.
Its MBIST inputs are a broadcast bus from ``pxa_mbist``: ``mbist_active``, ``mbist_ce``, ``mbist_we``, ``mbist_addr``, ``mbist_data`` (every bit of the word), ``mbist_check`` and ``mbist_expect``.
Each wrapper returns ``mbist_fail``.
The wrapper registers the broadcast bus once, because the eight macros lie along the 330 um north band.
The kit's simulation model of the macro ORs writes into the array, so simulation uses our own model with true writes.

The macro has a typical Liberty view only and no layout, so it is drawn as a black box, and figures that rest on it are estimates.

Scan
~~~~

There are 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``.
Each slice has four chains on its ``scan_in[3:0]`` and ``scan_out[3:0]``.
The top's core and register clock flops are cut by placement into 32 segments, one in front of each slice chain, so each chain runs from its ``scan_in`` pin through a top segment and then through one slice chain to its ``scan_out`` pin.
The slices are alike, so balance rests on the 32 top segments, and the longest chain must stay within 3% of the mean.

A lockup latch sits wherever a chain passes from the top into a slice and wherever it passes between ``reg_clk`` and ``core_clk``.
No chain ends on the first stage of a synchronizer.
TAP flops are not scanned, because the TAP sets up test.
Scan ports are in the RTL with ``scan_out`` tied low and are listed as inserted.
ASAP7 scan flops have only an inverted output, so chains invert.
Shift runs at 100 MHz and capture at speed.

``scan_en`` reaches every scan flop through a buffer tree that the flow's design repair builds. In the slice, no net of that tree drives more than 16 loads: the detailed route starts by cutting any larger net into groups by place, each behind its own buffer. Design repair judges slew on the global route's estimate, and on the slice's routed layout a 63-load net of the tree reached 360 ps at FF against the 320 ps limit where the estimate saw none (run 032); the nets of up to 16 loads read at most 48 ps once split (run 033). The top's tree had no net over 16 loads at run 032's global route, so the top's flow has no such step.

The lockup latch in front of a slice opens on the low phase, so at the core clock the bit would have half a period to reach the slice's first scan flop.
That path matters only while ``scan_en`` is 1, which happens in shift alone, so the at-speed modes time its setup as false and keep its hold.
The exception ends on the slices' scan input pins, which are endpoints where the slices are read as their Liberty views; the flat timing check links both levels' netlists, where those pins are hierarchical and bound a path only as a through point, so there the same exception names them with ``-through`` (the check sets ``::flat_read``), and the check fails on any constraint that names a pin the flat read does not take as a start or end point.
The slice's sign-off proves the claim: its ``rtl`` check finds its final netlist equal to the RTL, register by register, with ``scan_en`` at 0, and the RTL reads no ``scan_in``.
The two latches on ``reg_clk`` keep the register port's crossing bound instead.

In shift, ``core_clk`` and ``reg_clk`` come from one tester edge and are timed together, so the register port's crossings, which function and the at-speed modes bound as asynchronous, would be held to one clock's hold check.
They end on D pins of the other clock's flops (in ``u_csr`` on ``core_clk`` and in ``u_reg_port`` on ``reg_clk``), and in every shift cycle ``scan_en`` is 1 and a scan flop takes its scan input and not D, while the synchronizer flops outside the chains hold nothing that the shift reads, so shift drops the hold check on exactly those D pins from the other clock.
The chains cross between the clocks only through lockup latches into scan inputs, and those checks stay; the shift simulation through every chain of the final netlist (``make top-scan-sim``) tests them.

TAP and MBIST
~~~~~~~~~~~~~

MBIST is started and read through the TAP, whose instructions and data registers are in the interface's "TAP and MBIST" section.
The start bit is a TCK register that reaches ``pxa_mbist`` through a synchronizer, and done and the eight fail flags come back the same way.
As IEEE 1149.1 specifies, the start bit is latched on the falling edge of TCK in Update-DR and the instruction on the falling edge in Update-IR, so the start bit is up half a TCK period before the controller can leave Update-DR, while the TAP-out-of-reset flag is still set.
The core accepts a start only while a synchronized TAP-out-of-reset flag is set (review finding R7).

``pxa_mbist`` runs March C- on all eight SRAMs at once over the broadcast bus, with all-zero and all-one words.
March C- makes 10 accesses per word, so 256 words take 2,560 cycles, and a run sets done 2,565 cycles after it starts.
Each wrapper compares its read data and keeps a fail flag.
MBIST overwrites the pending queues, so the links return no credit and send no grant from its start until the next core reset.

Floorplan
---------

The block is 307.96 by 311.31 um, with the data flowing from the die ports on the north edge down to the slices and back.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - north band
     - full width, 60 um tall
     - the four ingress lanes with their pending queues and all eight SRAMs, in the order lr, dd0, dd1, dd2 from west to east, the crossbar's credit counters and dispatch registers, the egress port registers and the MBIST controller
   * - slice array
     - 4 columns by 2 rows
     - slices 0 to 3 in the upper row, mirrored so that their pins face south, and slices 4 to 7 in the lower row facing north, with 10 um plain channels between columns
   * - spine
     - between the rows, 70 um tall
     - the crossbar registers beside each slice's pins and the grant merge
   * - south band
     - full width, about 12 um tall
     - register port, TAP, reset synchronizers and clock entry

Requests go south from the north band over the upper slices on M7 and through the channels, into the spine, and grants go back the same way.
The lower row is reached from the spine alone.

Slice size
~~~~~~~~~~

The slice is planned at 25,000 cells.
We take 0.15 um2 as the average ASAP7 cell area for a block with about a fifth of its cells in flops, since a scan flop (``SDFHx1``) is 0.36 um2 and a two-input gate 0.06 to 0.09 um2.
That gives 3,750 um2 of cells and 6,470 um2 of core at 58% utilization.
The slice is drawn 72 um wide and 90 um tall, which is 6,480 um2 at an aspect ratio of 1.25, inside the limit of 1.3.
The 72 um pin edge holds the 444 slice pins, which take 43 um at two M5 tracks (0.096 um) each.
The synthesized cell area will replace the assumed average, and the outline follows it.
The first synthesis of the slice with the project's flow, and the setting that followed from it:

.. list-table::
   :header-rows: 1

   * - ``RESIDENT_CONTEXTS``
     - Slice cells
     - Cell area (um2)
   * - 32 (first synthesis, context table)
     - 41,757
     - 5,158
   * - 32 (order bits only)
     - 38,942
     - 4,340
   * - 28
     - 35,221
     - 3,900
   * - 24
     - 30,237
     - 3,350
   * - 24, wrap compare as a borrow compare
     - 25,210
     - 2,880

The smallest accepted setting, 24, comes nearest to the planned 25,000 cells, so ``pxa_pkg`` sets it.
The slice makes about 150 wrap compares of 20-bit sequences (the insertion compares against every other die's entry and the watermark compares), and writing ``seq_before`` as a borrow compare of the low 19 bits instead of a subtraction took the count from 30,237 to 25,210, within 1% of the plan.

Block size
~~~~~~~~~~

The outline follows from the built slice, which is 66.768 by 82.96 um.
Across, four slices and three channels take 4 x 66.768 + 3 x 10 = 297.07 um, and a side margin of 4 um at each side and the core margin of 1.08 um bring the block to 307.96 um.
Down, the south band, a slice, the spine, a slice and the north band take 12.15 + 82.96 + 70.2 + 82.96 + 60.21 = 308.48 um, which rounds up to whole rows and, with the core margins, gives 311.31 um.
The aspect ratio is 1.01, inside the limit of 1.5.
Channels between columns are 10 um, which is the limit for plain channels.

The north band's height comes from its SRAM row.
The eight ``fakeram_256x64`` macros are 16.72 by 42 um each, 5,620 um2 together, and stand upright in one row, two per lane.
Their pins lie on their west edge on M4, so the lane logic must sit on that side, and we mirror the western macro of each pair so that both pin edges face the lane logic between them.
A lane has about 82 um of the band's width, of which its two macros take 33 um.
That leaves about 10,900 um2 of the band for the lane logic and the MBIST controller, several times what they need, so the band's height is set by the macros and not by its logic.

The spine holds most of the top's flops.
Each slice has a crossbar register of 257 bits (its request, watermark and wake inputs), a merge input register of 168 bits and sixteen grant FIFO entries of about 50 bits.
That is about 9,800 flops for the eight slices, or 3,570 um2 of scan flops, which is 56% of a 20 um by 318 um spine before any logic.
The spine is therefore the densest part of the top, and its placed utilization decides whether it stays at 20 um or grows by a few um.
The outline stays well inside 1.5:1 either way.
The top synthesized to 34,296 cells (slices and SRAMs as macros), more than twice the planned 16,000, mostly in these spine registers and the grant FIFOs.
The first placements put the whole spine's logic between the slice rows, at -394 ps placed timing at SS, which the merge's pick register then took within the trial goal.
The spine grew from the planned 20 um to 35 and then 50 um as its buses and registers were placed, and the router's first pass on the 50 um spine still left 24,523 violations, four fifths of them in the spine (run 019).
It is now 70 um and the north band 60 um, giving a block of 307.96 by 311.31 um (aspect 1.01), with placement at a target density of 0.35, so that the spine's densest 10 um bin holds 53% cell area at global route instead of 72% (run 024 against run 019).

Pins
~~~~

The pins follow the data flow and the adapter's lane order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - north
     - ``dd0_``, ``dd1_``, ``dd2_``, each above its lane, in the adapter's lane order from west to east
     - 297
   * - west
     - ``lr_`` on the upper half, next to its lane
     - 99
   * - south
     - register port (77), scan (65), TAP (5), ``core_clk`` at the centre and ``core_rst_n``
     - 149

Each link has 99 pins (request valid, 64 data bits, credit, grant valid and 32 grant bits), and the block has 545 pins in all.
On the north edge a lane has about 82 um for its 99 pins, so pin spacing constrains none of the block's edges.
Each slice has all its signal pins and its clock pin on the edge that faces the spine.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - slice
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, M6 straps as the block's power pins
   * - top
     - M1 to M7
     - M1 and M2 rails, M5 straps over each SRAM to pick up its M4 pins, M7 straps landing on the slices' M6 pins, M8 and M9 mesh

About 450 wires run between the north band and the spine, mainly four dispatched requests with their watermarks going south and the four dies' grants and the request credits going north.
Over the upper row, M7 is free of slice wiring and offers 288 / 0.064 = 4,500 vertical tracks.
Even with half of them given to power straps, the crossbar uses about a fifth of what is left, and the three channels add more tracks on M3, M5 and M7.

Bumps sit on a 50 um array over the block, starting 25 um in from the lower-left corner, with VDD and VSS alternating as a checkerboard.
Each bump's pad is taken as 16 um square: it meets every M9 strap of its rail under it along the pad's whole height, and the drop analyses feed it there, at points every 2 um along those straps.
A pad of one point on each strap made the drop depend on where the pad's centre fell against the M8 straps below it (on run 024, VSS read 4 to 5 mV above VDD everywhere on the die); the chip's pads must therefore be at least 16 um across.
On the 307.96 by 311.31 um outline that gives 6 columns and 6 rows, 36 bumps (18 for each rail), and each rail's bumps stand about 71 um apart on the diagonal.

The static drop may be 3% per rail at 1.25 times the power-virus load.
The drops of the two levels add, since a slice hangs from the top's straps, so the 3% is shared as 2.25% for the top and 0.75% for a slice.
Sign-off judges the drop at the workload's activity, so we hold the levels there to the shares divided by 1.25, which are 1.8% for the top and 0.6% for a slice.
That treats the workload as the virus load, although the workload leaves most SRAM cycles idle.
Our own IR run therefore checks the 3% itself at 1.25 times the virus load, with all slices granting, all ports full and each SRAM accessed in each cycle at 1.5 mW per macro.
Each routed slice drops 0.69% on VDD and 0.60% on VSS at 1.25 times the virus load, which is over its 0.75% share on neither rail.
On the first routed top (run 018, ``make ir-drop``) the top's grid adds up to 12.3 mV on VDD and 18.4 mV on VSS at the slice pins, so the sum is 2.45% on VDD and 3.23% on VSS at ``u_slice2``, and VSS misses the 3%.
On the taller floorplan (run 024) the top's grid adds up to 12.1 mV on VDD and 17.5 mV on VSS, and the sum at ``u_slice2`` is 2.42% on VDD and 3.10% on VSS, which still misses.

Power
-----

With the clock running and no requests, standard-cell power must stay at or below 15% of its value in the sustained workload, so the block holds the package budget during compute-only passes.
In that state the slice, lane and merge gates are closed, and what remains is the free-running boundary registers and the clock tree above the gates.
On the routed slices this is 25.1% of the workload's standard-cell power at the typical corner (16.02 of 63.79 mW for the eight, ``make idle-power``), so the target is missed.
With the first routed top (run 018) the whole block's share is 34.2% (29.57 of 86.42 mW), since the top keeps 13.48 of its 22.13 mW when idle, in its free-running registers, its clock tree and the balance buffers that the tree needs.
Run 024, with the smaller tree buffers, reads the same 34.2% (29.18 of 85.28 mW; the top keeps 13.07 of 21.00 mW).
Up to run 029, about a third of a slice's flops ran on the free clock: the input register, which must catch the first request after idle (review finding R3), the grant register, the record of grants away and the credit counters, and the tree that reaches them ran too; run 029 read 34.4% for the whole block (30.34 of 88.24 mW; slices 16.04 of 64.89 mW, top 14.29 of 23.35 mW).
Split by cell on run 029's final netlists, the idle power was in the slices' free flops (7.5 mW: the record of grants away alone 2.6 mW, the request and watermark inputs 2.5 mW, the grant fields 1.4 mW) and in the free tree that reaches them (7.6 mW), and at the top in logic and buffers that the dies' idle data drove through the lanes' free port registers (6.5 mW), the top's free flops (3.0 mW) and its trunk, taps and balance buffers (4.8 mW).
The clock gating above (see Clock gating) keeps only the valid, wake and credit bits free in the slices, and holds the lanes' port data still between words, which leaves R3 intact because no valid bit is gated.
The figure on an implementation with these gates is in the README.

The SRAM's Liberty view charges 1.345 pJ on each clock edge, which is 2.69 mW per macro while its clock runs at 1.0 GHz, and 21.5 mW if all eight ran.
The power-virus load counts 1.5 mW per macro.
Gating each macro's clock with its chip enable keeps the Liberty figure to the cycles that access it, and the north band's straps are sized for the Liberty figure, not the virus load's (review finding R9).
These SRAM figures rest on a typical-only abstract model and are estimates.
The power report per SRAM in the workload has not been made yet.

RTL freeze
----------

The RTL is frozen at commit d159627, after the grant merge's pick register, which the top's first placed timing called for (-394 ps at SS, worst paths through the merge's egress).
From there on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.
The first such change we expect is the idle-power fix of the slice's input register (see Power).

Changes after the freeze:

- The grant merge's clock gate split into one gate per slice for the FIFO control and one for the pick state (see Clock gating), for the setup miss at the single gate's enable in run 018's sign-off (-60.1 ps at SS, six endpoints) and at run 019's global route (-26.8 ps).
  The bench's twelve runs, coverage and mutants were run again on the change.
- Clock gating for idle power (see Clock gating and Power), for the idle power check on run 029's final netlists: ``FAIL idle_power typical (routed): idle is 34.4% of the workload's standard-cell power, over 15%``.
  In the slice: the request fields gated by their die's ``req_valid`` pin, and the watermarks, grant fields, issued counts and record of grants away on the queue clock, whose gate opens on a returning grant credit too.
  At the top: the lanes' port data gated by their ``req_valid`` pins, and the egress port data by the pick register's valid bit.
  The bench's twelve runs and coverage were run again on both levels, and mutants on the top.

- The register port's core-reset flag taken through a plain ``pxa_sync`` of the synchronized core reset (see Resets), for sign-off's crossing check with each raw reset's entry narrowed to its own synchronizer: ``core_rst_n (asynchronous) to u_reg_port.u_core_ready_sync.rst_out_n (reg_clk)`` had no entry.
- The TAP's instruction and MBIST start bit latched on the falling edge of TCK (see TAP and MBIST), for the testbench's ``tap_update`` case: ``register STATUS once the start bit is updated, trst_n 6.0 ns after the falling edge in Update-DR (0x04) read 0x00000000, expected 0x00000090``.
  The bench's runs, coverage and mutants were run again on both changes, and both levels were laid out again.

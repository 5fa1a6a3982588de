Shortwing-PXA interface
=======================

This page defines what is seen at the ports and registers of ``shortwing_pxa``.
A testbench written from it alone should be able to drive the block and check every output.
Internal structure is described in the specification.

Conventions
-----------

Every core-side port is sampled or launched on the rising edge of ``core_clk``.
A cycle is one period of ``core_clk``.
Die numbers are fixed: die 0 is the local raster (``lr_``), dies 1, 2 and 3 are the die-to-die links ``dd0_``, ``dd1_`` and ``dd2_``.
Sequences are 20 bits and wrap.
Sequence ``a`` is *before* ``b`` when ``(b - a) mod 2^20`` lies in ``[1, 2^19)``, and a watermark ``W`` is *past* ``s`` when ``s`` is before ``W``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``lr_req_valid``
     - in
     - 1
     - core
     - a link word is present on ``lr_req_data`` in this cycle
   * - ``lr_req_data``
     - in
     - 64
     - core
     - link word (export request or retire mark)
   * - ``lr_req_credit``
     - out
     - 1
     - core
     - one link credit returned to the die in this cycle
   * - ``lr_gnt_valid``
     - out
     - 1
     - core
     - a grant is present on ``lr_gnt_data`` in this cycle
   * - ``lr_gnt_data``
     - out
     - 32
     - core
     - grant word
   * - ``dd0_*``, ``dd1_*``, ``dd2_*``
     - 
     - 
     - core
     - the same five ports for dies 1, 2 and 3
   * - ``reg_clk``
     - in
     - 1
     - 
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg
     - access request (four-phase handshake)
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read; held with ``reg_req``
   * - ``reg_addr``
     - in
     - 8
     - reg
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - access done (four-phase handshake)
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 32
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - 
     - scan chain outputs; 0 in the RTL, driven once chains are inserted
   * - ``tck``
     - in
     - 1
     - 
     - IEEE 1149.1 test clock, 50 MHz, asynchronous to both other clocks
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``; 0 when not shifting
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low, asynchronous

Link words
----------

Each die sends at most one 64-bit word per cycle, with ``*_req_valid`` high, and only while it holds a credit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Export request
     - Retire mark
   * - 63:62
     - ``2'b00``
     - ``2'b01``
   * - 61:46
     - tile (x in 61:54, y in 53:46)
     - zero
   * - 45:26
     - first sequence
     - watermark
   * - 25:6
     - last sequence
     - zero
   * - 5:0
     - quad count minus one
     - zero

Kinds ``2'b10`` and ``2'b11`` are error words.
Each is counted in the die's ``ERROR`` register, dropped, and its credit is returned.
Bits that a kind defines as zero are not checked.

A tile is held as 16 bits, ``{x, y}``.
Its tiles are shared over the eight slices by ``slice = x[2:0] ^ y[2:0]``.
The slice is not visible at the ports, but the throughput below assumes tiles spread over it.

Link rules
----------

The dies keep these rules.
The block relies on them for order and flags the breaches that it can see (see Errors).

1. A die sends its export requests in non-decreasing order of first sequence. Two dies never share a sequence.
2. A retire mark ``W`` says that the die has sent every request whose first sequence is before ``W``. An export request with first sequence ``f`` says the same for ``f``, so it moves the die's watermark to ``f``.
3. A die with nothing to export sends a retire mark within 64 cycles of its watermark moving.
4. A request's first and last sequence lie within one batch of its die, so no other die's sequence lies between them.
5. After the block's core reset ends, every die sends a retire mark with its current watermark as its first word, whether or not it has anything to export. Until then the block holds that die's watermark as not valid, past no sequence, so the other dies' requests wait for it.
6. A batch, the run of sequences dealt to one die at a time, holds at most 16 export requests for this block.

Every watermark and the first sequence of every ungranted request lie within ``2^19`` of the oldest of them, so the comparison above is exact.
Rule 6 sets the throughput, not correctness: with larger batches the block still grants in order, but below four grants per cycle (see Throughput).

Credits
-------

Each die has 512 credits.
A die's own credit counter resets with the block's core reset, and is 0 while ``core_rst_n`` is low.
After core reset ends the block returns all 512 credits on ``*_req_credit``, one per cycle, starting within 8 cycles of the first rising edge of ``core_clk`` at which ``core_rst_n`` is high.
From then on the block returns:

* an export request's credit when the request leaves the pending queue, or its bypass, for a slice;
* a retire mark's or error word's credit, which is owed from the third cycle after the word is on the pins.

``*_req_credit`` carries at most one credit per cycle and, while the links are open, is high in every cycle in which a credit is owed.
A request's credit comes back once the request has a place in a slice, so a die can have more than 512 ungranted requests in the block, but never more than 512 words waiting for a slice, and no word is ever dropped by a die that keeps to its credits.
A word sent with no credit in hand is dropped, and the die's ``ERROR`` register flags an overflow.

Grants
------

A grant is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - tile
   * - 15:10
     - quad count minus one, as requested
   * - 9:0
     - first sequence, bits 9:0

Every accepted export request gets exactly one grant, on the port of the die that sent it.
``*_gnt_data`` is defined only in a cycle with ``*_gnt_valid`` high, and ``reg_rdata`` only while ``reg_ack`` is high after a read.
Grants have no flow control, and at most one grant per cycle leaves each port.

Ordering rule
-------------

Request ``R`` from die ``d`` for tile ``T`` with first sequence ``f`` is granted only when both hold:

* no other die has an accepted, ungranted request for ``T`` whose first sequence is before ``f``;
* every other die's watermark is valid and past ``f``.

The block may hold a request longer than this, for example behind an earlier request of the same die, but never grants it earlier.
What the ports show follows from it:

* Per tile, grants appear at the ports in order of first sequence. A grant for ``T`` appears in a later cycle than every grant for ``T`` with an earlier first sequence, whichever ports the two use.
* Per die and tile, grants appear in the order in which the die sent the requests.
* Grants of different tiles, on the same port or on different ports, may appear in any order. A checker must not assume one.

Latency and throughput
----------------------

Latency is counted from the cycle in which the request word is present on the input pins to the cycle in which its grant is present on the output pins.
Without contention, it is 9 cycles, and never more than 10.
Without contention means that the request is first in its tile, every other die's watermark was past it before the cycle of the request, no other die has a request with an earlier first sequence still in the top (ingress or pending queue), its die's pending queue is empty, and no other grant competes for its port.

When all four dies send at full rate under rule 6, with tiles spread evenly over the slices, the block gives four grants per cycle, at least 3.95 on average over a sustained run.
One die may stream requests for one tile and have them granted at one per cycle.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding all of them until ``reg_ack`` is high.
2. The block performs the access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next access may start once ``reg_ack`` is low.

At the rated clocks ``reg_ack`` rises at most 4 ``reg_clk`` cycles after ``reg_req`` rises, and falls at most 3 cycles after ``reg_req`` falls.
While the core is in reset, ``reg_ack`` is withheld from the fourth rising edge of ``reg_clk`` after ``core_rst_n`` falls, and an access in progress completes exactly once, before the reset or once the core is out of reset.
Addresses not in the map read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5057_A001
     - block identifier
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - [3:0] watermark valid per die; [4] MBIST running; [5] MBIST done; [6] any MBIST failure; [7] links closed, from the start of MBIST to the next core reset; [15:8] MBIST fail per SRAM
   * - 0x08
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no function
   * - 0x0C
     - ``ERROR_CLEAR``
     - WO
     - 
     - writing 1 to bit d clears die d's ``ERROR`` register; reads 0
   * - 0x10 + 4d
     - ``ERROR_d``
     - RO
     - 0
     - [15:0] error words, saturating; [16] request while the watermark is not valid; [17] retire mark before the watermark; [18] request before the watermark; [19] last sequence before first; [20] word with no credit (overflow)
   * - 0x20 + 4d
     - ``WATERMARK_d``
     - RO
     - 0
     - [19:0] the die's latest watermark; [31] valid
   * - 0x30 + 4d
     - ``GRANTS_d``
     - RO
     - 0
     - grants sent on die d's port, 32 bits, wrapping

Bits not listed read 0.
Bits [20:16] of ``ERROR_d`` are sticky until cleared or reset.
An error that arrives in the same cycle as the ``ERROR_CLEAR`` write that clears it is kept.
A register read returns the value at some cycle during the access.
``WATERMARK_d`` shows a word from the second cycle after it is on the pins and ``ERROR_d`` from the third, and ``GRANTS_d`` shows a grant from the cycle after it is on the pins.

Errors
------

Ingress checks each word it absorbs and records what it finds in ``ERROR_d``:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - kind ``2'b10`` or ``2'b11``
     - count, drop, return the credit
   * - request while the die's watermark is not valid
     - flag bit 16; the request is accepted and its first sequence makes the watermark valid
   * - retire mark ``W'`` before the watermark
     - flag bit 17; the watermark is kept
   * - request whose first sequence is before the watermark
     - flag bit 18; the request is accepted and the watermark is kept
   * - request whose last sequence is before its first
     - flag bit 19; the request is accepted
   * - word with no credit in hand
     - flag bit 20; the word is dropped

A breach of rule 4 is not visible to the block.
An error word breaks no link rule and does not affect order.
Order is kept for dies that keep the rules; after a breach it is not defined until every request accepted before the breach has been granted.

Resets
------

Each clock domain has its own reset, and each can be asserted alone.
A reset must be held low for at least 8 cycles of its domain's clock with the clock running, because the flops behind the synchronizers reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``*_req_credit`` and ``*_gnt_valid`` are 0 from the moment ``core_rst_n`` falls. Words that arrive are ignored. Queued requests are discarded. ``reg_ack`` does not rise from the fourth rising edge of ``reg_clk`` after ``core_rst_n`` falls. An access that was already acknowledged keeps ``reg_ack`` high until ``reg_req`` falls, and is not repeated.
     - Watermarks are not valid, queues are empty, registers are at their reset values, and 512 credits per die are returned, one per cycle. An access held at the register port completes. MBIST is idle and the links are open.
   * - ``reg_rst_n``
     - ``reg_ack`` and ``reg_rdata`` are 0. The core keeps running.
     - The port is idle. A write that was in progress may or may not have taken effect. The next access works normally.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset, its instruction is ``IDCODE`` and the MBIST start bit is 0. MBIST cannot start. The core keeps running.
     - The TAP works from Test-Logic-Reset. An MBIST run already started is not stopped.

A die may send its first word in the cycle in which its first credit after core reset arrives, and the register host may start an access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises.

TAP and MBIST
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.
TAP flops are reset by ``trst_n`` directly, so a parked ``tck`` with ``trst_n`` low still resets them.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1505_A0B3 (selected after reset)
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit, the MBIST start bit; captures the start bit
   * - ``MBIST_STATUS``
     - 1001
     - 10 bits, captured: [0] running, [1] done, [9:2] fail per SRAM
   * - ``BYPASS``
     - 1111
     - 1 bit
   * - others
     - 
     - ``BYPASS``

Capture-IR loads ``0001``.
Data registers shift from ``tdi`` toward ``tdo``, least significant bit first.

MBIST runs March C- on all eight SRAMs at once: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), down(r0), with all-zero and all-one words.
The start bit is latched on the falling edge of TCK in Update-DR, and the instruction on the falling edge in Update-IR.
MBIST starts when the start bit rises there, the TAP being out of reset, and sets done on the 2,568th rising edge of ``core_clk`` after that TCK edge (a cycle later where a synchronizer takes one more).
Once started, the links are closed until the next core reset: no credit leaves the block from the fourth rising edge of ``core_clk`` after that TCK edge and no grant from the fifth, and arriving words are ignored.
Test-Logic-Reset, reached by ``trst_n`` or by TMS, clears the start bit.
Done and the eight fail flags are held until core reset, and read through ``MBIST_STATUS`` or ``STATUS``.
Fail flag n belongs to bank n mod 2 of die n / 2's pending queue (die 0 is ``lr``), so flags 0 and 1 are the local raster's two SRAMs.
MBIST runs at most once per core reset: the start bit must rise after the core reset ends, and further rises are ignored until the next core reset.
An MBIST run that has started continues through a TAP reset.
MBIST overwrites the pending queues, so a core reset must follow it before traffic.

Scan
----

There are 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, active while ``scan_en`` is 1.
They are inserted in the layout; the RTL ties ``scan_out`` to 0.
Chains invert, because the kit's scan flops have only an inverted output.
``scan_en`` must be 0 in functional operation.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - one tile, several dies
     - granted in order of first sequence, each grant in a later cycle than the one before it
   * - one tile, one die
     - granted in the die's order, at up to one per cycle
   * - one slice, several tiles
     - order is free
   * - one grant port, several slices
     - one grant per cycle, round robin over slices; order between tiles is free
   * - one context (tile released and reused)
     - the first grant of a tile after its context is reused still appears after every earlier grant of that tile
   * - one SRAM bank, read and write
     - the write slips by one cycle; nothing is visible at the ports
   * - register port and core reset
     - the access completes after core reset ends
   * - MBIST and traffic
     - the links are closed from the start of MBIST to the next core reset

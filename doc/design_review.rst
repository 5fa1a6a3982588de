Shortwing-PXA design review
===========================

The plan was reviewed against the requirements before design work began.
Each fault below was shown with a failing case, the plan was fixed, and a run in this repository covers it.
Cases C1 to C3 came up after the review and were handled the same way.
Runs are named as the testbench names them, and the Murphi models are run by ``make model``.
A row stays open until its runs pass on the RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - Credits came back when a word left ingress, before it had a place in the pending queue. With dd0 streaming while lr's watermark holds its requests back, dd0 never runs short of credits, and its 513th word overflows the 512-word queue and is lost.
     - A request's credit returns when it leaves the pending queue or bypass for a slice. A mark's or error word's credit returns when ingress absorbs it. Ingress counts credits owed and sends one per cycle.
     - ``backlog``
     - passes on the RTL at commit a6f27ef and on the slice's synthesized and final netlists (``signoff`` gatesim, run 008); the top's final netlist is open
   * - R2
     - serious
     - A two-entry grant FIFO has a four-cycle credit loop, so one die's same-tile grants left at half rate and the fifth request of a burst took 12 cycles. At 24 contexts, Q = 6 is shorter than the seven-cycle request loop that the plan counted.
     - Grant FIFO of four entries. Both credit loops are stated in the specification. Q must cover the request loop. The counters take the slice's credit register directly and sit in the spine, so the loop is six cycles and Q = 6 covers it.
     - ``stream``, ``latency``
     - both pass on the RTL at commit a6f27ef (latency exactly 9 cycles, one grant per cycle at Q = 6)
   * - R3
     - serious
     - Gating a slice's whole tree froze its boundary registers, so the top saw the same grant and credit every cycle and lost returning grant credits until the slice deadlocked. A lane cannot be warned by its die, so the first word after idle, the 512 credits after reset, a quiet die's retire marks and MBIST's SRAM clocks were lost.
     - The boundary's valid, wake and credit bits and the grant credit counters run on the free clock. A slice gates its queues and scoreboard only when empty, with no output valid and all grant credits home; a register behind that gate holds its value while it is closed or is read only with a valid bit that its opening brought, and the request fields are clocked with their own valid pins. A lane keeps its port register's valid bit, watermark and credit return free, and clocks the port data with the valid pin. ``scan_en`` forces every gate on.
     - ``idle``, and MBIST passing in ``tap``
     - both pass on the RTL at commit a6f27ef and on the slice's netlists (run 008), and on the RTL with the data gates at 8b923fa (``signoff --only lock,design,bench`` on both levels); the netlists with the data gates are open
   * - R4
     - serious
     - Stage 6 grants die A's last request for tile T and frees its context in the cycle that stage 5 looks up die B's request for T. B's order bit then waits on a grant that has already happened (deadlock), or B is written into a context reused by another tile (wrong order). The four new requests of one cycle were not ordered against each other.
     - Grants and frees of the same cycle are bypassed into the lookup and the order compare, and the new requests of a cycle are ordered against each other.
     - Murphi pipeline model and its counterexamples as test cases, ``order``
     - ``order`` passes at commit a6f27ef, with a sweep over entry pairs and same-cycle insertion; the pipeline model passes for the same-cycle bypass
   * - R5
     - serious
     - Grants for tile T go to dd0 (first 1000) and then to lr (first 1100) through different per-die round robins. With dd0's port busy, lr's grant leaves six cycles before dd0's, and the tile's quads are released out of order.
     - Takeover hold. A grant of a tile that this slice granted to another die, where that grant may still be in the merge, carries that die and its count of grants from this slice, and the merge holds it until those grants have left.
     - ``handoff``, Murphi pipeline model
     - ``handoff`` passes at commit a6f27ef; both Murphi models pass on the slice's record of grants still away and catch the hold kept for the last die only
   * - R6
     - serious
     - After a core reset alone, a fixed watermark reset value misreads half the sequence space. With the dies near sequence 600,000 and watermarks reset to 0, lr's request is granted ahead of dd0's earlier one for the same tile. An unknown watermark instead waits forever on an idle die.
     - Link rule 5. After the block's reset each die sends a retire mark with its current watermark before any request, and until then its watermark is not valid.
     - ``resets``
     - passes on the RTL at commit a6f27ef and on the slice's synthesized and final netlists (``signoff`` gatesim, run 008); the top's final netlist is open
   * - R7
     - serious
     - With the TAP behind a synchronized reset, a parked TCK with ``trst_n`` low resets nothing. A start bit that powers up at 1 starts MBIST after core reset, and March C- overwrites queued requests.
     - TAP flops are reset directly by ``trst_n``. The core accepts an MBIST start only while the TAP is out of reset. The links are closed from the start of MBIST until a core reset.
     - ``tap``, on the RTL and in gate-level simulation from random and all-ones starts
     - ``tap`` passes on the RTL at commit a6f27ef and on the slice's netlists from random and all-ones starts (run 008); MBIST through the TAP passes on the synthesized netlists of both levels (``make mbist-netlist``); the top's final netlist is open
   * - R8
     - serious
     - Rules 1 to 3 let die A send (T, first 50, last 250) across die B's batch of 100 to 199. Ordering on the first sequence then releases A's quads for 200 to 250 before B's for 150.
     - Link rule 4. A request's first and last sequence lie within one batch of its die.
     - Murphi message model, ``regs``, and the testbench's check of its own stimulus against rule 4
     - the message model passes and catches the rule broken; ``regs`` passes at commit a6f27ef
   * - R9
     - moderate
     - The SRAM's Liberty view charges 1.345 pJ on each clock edge, 2.69 mW per macro whenever clocked, against the 1.5 mW that the virus load counts, so the north band draws more current than the drop split assumed.
     - Each SRAM's clock is gated by its chip enable, and the north band's straps are sized for the Liberty figure.
     - power report per SRAM from the workload, own IR run at 1.25 times the virus load
     - open, later
   * - C1
     - serious
     - Freeing a tile's context loses the die it last went to. Tile T's only request is granted to die 0 while die 0's port is backed up, and the context is freed. Die 1's later request for T gets a new context with no hold, and its grant leaves before die 0's.
     - The slice keeps the tiles of its grants whose credits are still away, and a grant holds for every other die that has one of those with the same tile. This does not depend on any state lost with the tile's last request. The first fix, holding every first grant of a new context for all three dies, also closed the case, but cost 3% of throughput.
     - ``handoff``, Murphi pipeline model
     - ``handoff`` passes at commit a6f27ef, including a tile reused while die 0's port is backed up, and ``resets`` checks the record across a core reset
   * - C2
     - serious
     - A synchronous reset does not reach flops behind a closed clock gate. A slice asleep at core reset keeps its issued counts while the merge's counts reset, and the merge then waits forever on the slice's next takeover hold.
     - Every core clock gate is held open during core reset.
     - ``resets``, with some slices idle and others granting when the reset comes
     - passes on the RTL at commit a6f27ef and on the slice's synthesized and final netlists (``signoff`` gatesim, run 008); the top's final netlist is open
   * - C3
     - serious
     - Four grants per cycle are impossible when a batch holds more requests than a die's slice queues (about 64 at Q = 8, 48 at Q = 6). The rest waits in the pending queue and holds the die's effective watermark back, which stalls the other dies' next batches.
     - Link rule 6. A batch holds at most 16 export requests for this block.
     - ``workload`` at batches of 16, ``batch``
     - ``workload`` gives 3.961 grants per cycle at batches of 16 (commit a6f27ef); ``batch`` with uneven hashing gives 2.886, which the rule does not promise

The review also worked through these and found them to hold: the latency table (eight cycles then, nine since the grant merge took a pick register), as many contexts as queue entries, the bank-clash slip buffer, wraparound compares within 2^19, die-port timing to the first register, the distance from the north band to the spine, pin counts per edge, M7 and channel routing supply, MBIST timing, scan balance, and the names and modes of the sign-off limits against the plan.

The runs ``workload``, ``latency`` and ``virus`` also measure targets of the specification: the throughput, the uncontended latency, and the activity for the power-virus load.

Design review
=============

Each row below is a case worked through the plan, or later through the
design, that shows a fault with a concrete failing sequence or a recomputed
budget. R1 to R14 were found in the plan before any design work, R15 to R18
in a second reading of it, and R19 in the placed design of run 3. Each fault
was fixed in the plan or the design unless the table gives a reason, and each
is covered by a test, model or flow check, or will be where the table says
that the check has not run yet. Later changes to the architecture get a row
of their own in the same way.

The bench runs are named by their ``+test`` argument. The message model and
the pipeline model are the Murphi models described in doc/protocol.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Line L is shared by cores 1 and 2. Core 1 stores to L and waits for
       core 2, whose ``inv_ready`` is low. Core 0 then stores to L,
       invalidates only core 1 and is acknowledged, while core 2 still
       holds the old line. A fabric write that clears the vector does the
       same.
     - serious
     - An access to a line with a valid pending entry stalls in lookup, so a
       line has at most one entry.
     - message model (two writers, slow third core), ``+test=coherence``,
       ``+test=races``
   * - R2
     - A byte store P reads word w in cycle 3, a full store F writes w in
       cycle 4, and P writes its merge of the old word in cycle 5. F is lost
       after it was acknowledged.
     - serious
     - Until a partial store's write, no access to the same word and no line
       read starts in that bank.
     - ``+test=partial``, pipeline model
   * - R3
     - With one response buffer, a bank whose line waits for a busy core
       stops reading. Random traffic then gives about 3,100 accesses per
       1,000 cycles against the limit of 3,000, before partial stores and
       stalls.
     - serious
     - Two line-sized response buffers per bank that drain in either order,
       about 2,000 more flops, taken into the size table.
     - ``+test=workload``, and the same workload on the reference model
   * - R4
     - A line read looked up one cycle after a partial store loses a cycle
       to the store's write, so its eight beats are not consecutive.
     - moderate
     - The rule of R2.
     - ``+test=partial``
   * - R5
     - An invalidation for core c waited while the response buffers held any
       beat for c. A core that walks one bank with four reads outstanding
       always has beats there, so another core's store waits for thousands
       of cycles.
     - moderate
     - The invalidation waits only for the beats for c that were in the
       buffers when the store was in lookup.
     - ``+test=coherence`` (the walk, with a bound on the store
       acknowledge), pipeline model
   * - R6
     - ``rst_n`` is pulsed in mid-traffic while the masters run on. A read
       that has sent three beats never ends, a late acknowledge lands on a
       reused entry, the cleared directory leaves a stale copy, and an AXI
       write loses its B while its remaining W beats join the next burst.
     - serious
     - ``rst_n`` is the cluster reset, asserted with the cores and the fabric
       master. During it and until memory initialization ends every ready is
       low and ``ack_valid`` is ignored.
     - ``+test=main_reset``
   * - R7
     - The directory's clock gates open only on a directory write, and none
       happens in reset. A store after reset reads an unknown vector, and in
       a gate simulation from all ones it invalidates every core.
     - serious
     - The synchronized reset is ORed into every gate enable, and the
       directory's reset value is specified.
     - four-state reset simulation (Icarus) with a store to a line of each
       group after reset, signoff's gatesim from all ones
   * - R8
     - After a double error is injected into word W, a byte store merges
       into the bad data and re-encodes it. Three wrong bytes then carry
       valid check bits and no later read reports an error.
     - serious
     - The word is written back with check bits 0 and 1 inverted, logged, and
       the store acknowledge carries ``rsp_error`` (SLVERR on B). Memory is
       written with valid check bits after every main reset.
     - ``+test=ecc``, ``+test=partial``
   * - R9
     - An APB read during a long main reset holds ``apb_pready`` low for the
       whole reset. A short reset just after the ``clk`` side acknowledges a
       read serves it twice, and the read returns mixed bits without an
       error.
     - moderate
     - The APB side sees the main reset through a synchronizer. A transfer
       that starts during or spans a main reset ends with ``apb_pslverr``,
       and after its reset the ``clk`` side waits to see the request low.
     - ``+test=main_reset`` (APB reads and writes across short and long
       pulses)
   * - R10
     - A channel has about 2,500 um2 of rows. A bank's logic, about
       1,570 um2, fills 63% of it at synthesis and up to 78% after growth in
       placement, while the strips stay near 6%.
     - serious
     - Queue, lookup, directory and pending table move to the north strip at
       the channel's mouth, and the response buffers to the south mouth.
     - tests/check_floorplan.py (density of each channel and strip after
       global placement)
   * - R11
     - The stage budget took 70 ps of register overhead and no skew. An
       ``SDFHx1`` needs 82 ps to QN and 25 ps of setup at SS, 113 ps
       derated.
     - moderate
     - The budget is 859 ps within a clock branch and about 800 ps between
       branches.
     - SS timing of the placement runs (runs/), with scan flops, clock gates,
       derates and uncertainty; placed timing missed by about two periods in
       run 3, for reasons of wire rather than register overhead (R19), and
       is within 15 ps after setup repair in run 10
   * - R12
     - Behind a hand-built trunk the tree builder does not balance the 64
       gated directory branches against the ungated leaves, and the skew
       passes the 80 ps limit.
     - serious
     - Every clock gate sits at one level of the tree, and ungated leaves
       get the same number of stages.
     - ``tests/check_clock.tcl`` after the clock tree, at SS and FF (run 11:
       every register and SRAM clock pin nine cells from the port, every
       clock gate eight, skew 51.0 ps at SS and 36.4 ps at FF)
   * - R13
     - Feeding the mesh along every M9 strap shows under 1% drop whatever
       the grid, so the IR check proves nothing.
     - moderate
     - The mesh is fed at assumed bump sites, a staggered 50 um grid for each
       rail on M9 (``power.sources``). Giving the block only 1% of the 3% was
       not adopted, because the block is flat and the whole limit is its own.
     - signoff's ir check with those sources (not yet run, since there is
       no routed layout yet)
   * - R14
     - ``PENDING_ENTRIES`` was to be tuned on an unstated count. On the
       synthesized count it goes near 16 and on the routed count to 4.
     - moderate
     - The count held to 50,000 is the synthesized one (``synth_cells``),
       the only one known when the parameter is set, and the routed count
       without taps and fill is reported beside it. A lower synthesis target
       was not adopted, because it would tune on a guess of later growth.
     - both counts in the run table after the first synthesis and after
       routing
   * - R15
     - Core 1 reads line X, and a store of core 0 to X reaches the bank's
       lookup while core 1's last beats of X are still in the array or
       correct stage or in a response buffer. An invalidation that overtakes
       those beats leaves core 1 with the old line.
     - serious
     - None needed. The store records which response buffers are busy at
       its lookup, and the pending table holds the invalidation for a core
       until those of its buffers have sent their last beat. The macro port
       reservation keeps the store out of lookup until six cycles after the
       read's, so it meets beats 4 to 7 in flight. In ``+test=races`` the
       invalidation came at least three cycles after the last beat, and the
       interface now says that it comes in a later cycle.
     - ``+test=races`` (stores from two cycles before to 14 after the read,
       readers core 1 and core 4, idle and busy response path), the L1
       model's check in every run
   * - R16
     - Core 0 reads line X and then stores to a word of X while its response
       path carries lines of other banks. The store acknowledge can overtake
       the read's beats, which hold the word from before the store.
     - moderate
     - None needed. The interface allows either order, and the core applies
       its own store to the beats of a line it is reading. The design sends
       the beats first, because an acknowledge waits for the beats of its
       own port that were in the response buffers at its lookup, and the
       response crossbar puts an acknowledge behind the bursts of its bank
       that are already offered.
     - ``+test=races`` (store delays of 1 to 12 cycles for core 0 and core 4,
       the old beat and the L1 copy with the store checked)
   * - R17
     - A partial store to word A looked up in cycle t writes A in t + 2. A
       full store to word B of another line in the same bank and half, or a
       single-beat fabric read, reaches lookup in t + 2 and meets that write
       at the macro port, so a write is lost or a read returns the wrong
       word.
     - serious
     - None needed. The lookup stage reserves the macro port for the partial
       store's write. The full store needs the port only two cycles after its
       own lookup, so it goes in t + 2 and writes in t + 4, and the fabric
       read waits one cycle.
     - ``+test=partial`` (both collisions in every bank, all words read
       back)
   * - R18
     - An APB transfer is open when ``rst_n`` is pulsed for four ``clk``
       cycles, less than a ``pclk`` period. The transfer hangs, or ends
       without ``apb_pslverr`` although it had no effect.
     - moderate
     - None needed. The ``clk`` side refuses a request that it sees in reset
       or still high after it, so every transfer gets an answer. A transfer
       served just before the reset can end without ``apb_pslverr``, which
       the interface now states.
     - ``+test=main_reset`` (pulses of four cycles and of one cycle across
       the setup and access phases of reads and writes, the access phase
       held to eight ``pclk`` cycles, then the next transfer and core
       traffic)
   * - R19
     - Both crossbar choices read state from the far side of the core in the
       cycle in which they act on it. The request crossbar's oldest-first
       choice reads the head registers of ports on both edges and grants back
       to them, and each core's response choice reads the buffers of all four
       banks and pops them. Run 3 placed these paths at -2251 ps, and a long
       wire costs 120 to 240 ps per 100 um after repair, not 60.
     - serious
     - Each port sends to a three-entry queue of its own in the request
       crossbar on credit, and the crossbar sits in the middle of the north
       strip, so the choice reads only registers beside it. The response
       choice sits in the middle of the south strip and registers each pick
       before it crosses to the port, which spends the one spare cycle: an
       uncontended read now shows its first beat in cycle 8. Invalidations
       are chosen in the north strip and sent on credit. The fabric beat
       crosses a stage register too, and the fabric port wins the cycle back
       twice (an AR that finds the port idle starts its burst at once, and a
       beat that is next for R skips its slot), so a fabric read also takes
       8 cycles. The lookup stage claims response buffers beside itself and
       the buffers take the claim a cycle later, and every unit has a reset
       register of its own.
     - ``+test=latency`` (FIGURE 8 for the cores, 8 for the fabric),
       ``+test=pending_full`` (the port's nine requests for a stalled bank),
       the placed timing of runs 4 to 10 (-455 ps in run 4, -15 ps in run
       10)

Reference model
===============

The reference model of Apurimac-L2 lives in ``model/`` and needs only Python
3.11 and its standard library. It has two parts. The transaction model
(``model/apurimac_l2.py``) holds the whole block as the interface
specification describes it: memory, ECC, directory, pending stores, the fabric
port and the APB registers. It has no clock, and every call is one
transaction. The throughput model (``model/throughput.py``) has no data and
counts cycles instead. It follows the pipeline, banks, response buffers and
response paths of the implementation plan closely enough to estimate the
workload figure before the RTL exists.

Transaction model
-----------------

Memory is four banks of 2048 beats, each beat held as two 39-bit codewords.
The Hsiao columns are built from the rule in the specification (the first 32
seven-bit values of weight three), so the syndromes that the model logs are
the ones LOG_SYNDROME must show. Each bank also keeps the 256 six-bit sharer
vectors and ``PENDING_ENTRIES`` (8) pending entries.

A request is served as soon as it is made, unless the lookup stage would stall
it, which happens when its line has a pending entry or when it is a store that
must invalidate while every entry is taken. A stalled request waits in a queue of its bank, together
with every later request to that bank, and the queue is replayed in order when
an acknowledge frees the entry. A store is written when it is served and is
acknowledged when its entry's count reaches zero. A store that invalidates no
one is acknowledged at once.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``read_line(core, word_address, tag=0)``
     - ``LineRead``. Its ``beats`` are eight ``Beat(index, data, error, last)``
       in wrap order, or ``None`` while the read waits.
   * - ``store(core, word_address, data, byte_enables, tag=0)``
     - ``Store`` with ``written``, ``acknowledged``, ``error`` (uncorrectable
       word under a partial store) and the ``invalidations`` it sent
   * - ``acknowledge(core, inv_id)``
     - Counts one acknowledge. One that matches no invalidation sent to that
       core raises ``ProtocolError``.
   * - ``invalidations(core)``
     - Invalidations sent to the core and not yet acknowledged, each with
       ``line_address`` (``inv_addr``) and ``inv_id``
   * - ``axi_write(awaddr, awlen, awsize, awburst, beats, awid=0)``
     - ``AxiWrite``, whose ``bresp`` is ``None`` until every beat is written
       and acknowledged. Beats are ``(wdata, wstrb)`` or
       ``(wdata, wstrb, wlast)``.
   * - ``axi_read(araddr, arlen, arsize, arburst, arid=0)``
     - ``AxiRead``, whose ``beats`` are ``(rdata, rresp, rlast)``
   * - ``pop_b()``, ``pop_r()``
     - The oldest write or read burst once it is complete, so that B and R
       come out in AW and AR order
   * - ``apb_read(offset)``, ``apb_write(offset, value)``
     - ``(prdata, pslverr)`` and ``pslverr``
   * - ``inject(bank, half, first=None, second=None)``
     - Writes INJECT with ARM set
   * - ``reset_main(hold=False)``, ``release_main(initialized=True)``
     - Main reset. With ``hold`` the block stays in reset, and
       ``release_main(initialized=False)`` leaves it in memory initialization.
   * - ``reset_apb(hold=False)``, ``release_apb()``
     - APB reset. APB calls raise ``NotReady`` while it is held.
   * - ``peek(word_address)``, ``sharers(line_address)``
     - Raw codeword of one word, and the sharer vector of one line

A test of the R1 case, for example, reads as follows::

    model = ApurimacL2()
    model.read_line(1, 0x2A0)
    model.read_line(2, 0x2A4)
    store = model.store(0, 0x2A3, 0xCAFEF00D, 0xF)
    late = model.read_line(1, 0x2A0)        # waits on the pending line
    for invalidation in store.invalidations:
        model.acknowledge(invalidation.core, invalidation.inv_id)
    assert store.acknowledged and late.beats[1].data >> 32 == 0xCAFEF00D

Where the specification leaves a choice open, the model makes one. A test
must treat the first as free, and the others should be settled in the
specification.

- A store takes the lowest free pending entry, so ``inv_id`` is taken from the
  invalidation and never predicted.
- A partial store checks only the half it merges into, and the other half of
  the beat is neither read nor counted.
- A write to a read-only register is ignored and ends without ``pslverr``.
- INJECT with FIRST equal to SECOND and both enabled inverts that bit once.
- A fabric beat with no strobe set and a core store with no enable set write
  nothing, but invalidate the other sharers like any other write.
- A WRAP burst with an unaligned start address follows the AXI4 address
  rules, the first beat at the start address and the rest aligned.

The model has no cycle timing. Latency, queue depths, back-pressure on
``inv_ready``, ``axi_rready`` and ``axi_bready``, the partial store's write slot
and the rule that an invalidation waits for read beats already buffered are
therefore not represented. A line read returns all eight beats at once, so a
main reset can't cut one in the middle, and an APB call can't be cut by a
reset either. Memory initialization takes no time. The order of responses of
one core to one bank is the order of the calls, and a test keeps it itself.
The model checks the two halves of a beat one after the other, so of two
single errors in one beat it logs the high half, where the block logs the low
half (see APB port, ECC errors, in the specification).

Directed check
--------------

``python3 model/apurimac_l2.py check`` runs a few directed transactions and
compares each outcome with a value typed from the specification, never with
one computed by the model. It covers the Hsiao columns, a line read with its
wrap order and sharer bit, a store that invalidates two cores and waits for
both acknowledges while later reads of its bank wait, a fabric write to a
shared line, a partial store over a double error (check bits 0 and 1 inverted,
error on the acknowledge, log kept), a single error under a partial store,
WRAP, FIXED and INCR bursts with their SLVERR cases, single-bit injection into
data and check bits, and both resets. It prints one ``MISS`` line for each
wrong outcome, closes with ``check: N passed, N failed`` and exits with status
1 on any miss or exception. It gives 95 passed and 0 failed. On a copy of the
model that inverts only check bit 0 under a partial store it gave 4 misses and
exit status 1.

Throughput model
----------------

``python3 model/apurimac_l2.py workload [--buffers N] [--cycles N] [--seed N]
[--stores F]`` runs the throughput model and prints
``estimate bank_accesses_per_kcycle N``, where N is 1000 x (read beats
returned + words written) / measured cycles. A fabric write beat counts as one
word written because it is one bank access, so the peak stays 4000. The first
2,000 cycles are not measured. It never prints the testbench's ``FIGURE``
line.

The model moves requests through the pipeline of the implementation plan. A
request handshaken in cycle 0 reaches the request crossbar in cycle 2 and the
lookup stage in cycle 3, and the first beat of an uncontended read is on the
port in cycle 8. Each core keeps four requests outstanding, at word addresses
drawn uniformly over the 64 KB, and a quarter of its requests are stores
(``--stores 0.25``), one in four of them partial. The crossbar is oldest-first
per bank with ties to the lower port, into a four-entry bank queue, behind a
two-entry buffer per port. A line read holds its bank for eight cycles and
needs a response buffer. A store takes the bank for one cycle, and a partial
store also takes it two cycles later for its write and keeps line reads and
its own word out until then. Each core's response path takes one beat per
cycle, chooses among banks in turn and stays with a line for all eight beats.
A store acknowledge takes one cycle of it. Responses of one core from one bank
leave in lookup order.

The directory and pending table are modelled, because sharers build up under
random reads and most stores invalidate someone. An invalidation reaches its
core two cycles after the lookup, the core acknowledges two cycles after
taking it, and the acknowledge reaches the bank two cycles later. An
invalidation also waits for the read beats for its core that were in the
bank's buffers at the store's lookup. The fabric master offers an eight-beat
INCR burst of 64-bit beats every 32 cycles, alternately a read and a write to
a random line, holds at most four bursts and drops an offer when it is full.
Its port holds 16 beats of read data, and ``axi_rready`` and ``axi_bready``
are always high.

A line-sized buffer takes a new line as soon as its previous line has started
to drain, because a draining line frees one slot per cycle ahead of the new
beats. If the RTL frees a buffer only after the last beat has left, every read
holds its buffer for at least 11 cycles, and one buffer can't exceed
1000 x 4 x 8 / 11 = 2909.

The estimates below are model estimates from the commands shown. They are not
measurements of the RTL, which the testbench's workload run gives.

.. list-table::
   :header-rows: 1

   * - Command
     - Estimate
     - Bank busy
     - Main cause of idle lookup cycles
   * - ``python3 model/apurimac_l2.py workload --buffers 1 --cycles 100000 --seed 1``
     - 2993
     - 76%
     - no free response buffer
   * - ``python3 model/apurimac_l2.py workload --buffers 2 --cycles 100000 --seed 1``
     - 3364
     - 85%
     - empty bank queue
   * - ``python3 model/apurimac_l2.py workload --buffers 2 --cycles 100000 --seed 1 --stores 0.5``
     - 3158
     - 81%
     - empty bank queue

Seeds 2 to 4 with the same commands gave 2958 to 2999 for one buffer and 3337
to 3381 for two. So one buffer per bank sits at the limit of 3000 with no
margin, as R3 in doc/design_review.rst found, and two buffers give
11 to 13% above it. With two buffers, the loss that remains is mostly banks
whose queue is empty, because all four of a core's requests are waiting
elsewhere: in another bank, behind a port's head request, or in a response
buffer for the core's busy response path. More stores lower the estimate,
because store acknowledges wait for invalidations and keep later responses of
that core in order behind them.

The fabric reached about 128 of its offered 250 beats per 1000 cycles. Each
fabric beat needs a bank queue slot of its own, and those turn over at the
pace of eight-cycle line reads. A fabric write to a line with sharers also
stops its bank until the invalidations are acknowledged, because the next beat
of the burst finds the line pending.

The throughput model leaves out data, ECC, the APB side and the AXI protocol
itself. Fabric read beats bypass the response buffers, and B responses are not
modelled. A port's request buffer counts a slot that the crossbar frees in the
same cycle, which is slightly optimistic. The acknowledge delays of the cores
and the fabric's rate are assumptions, and the testbench's workload run must
state its own.

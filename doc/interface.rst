Apurimac-L2 interface
=====================

Apurimac-L2 is the shared 64 KB level-2 memory of a cluster of six RV32 cores
with write-through L1 data caches. Each core has its own request, response,
invalidation and acknowledge channels, and one AXI4 slave port serves the
fabric (DMA and debug). Memory is four line-interleaved banks, and each bank
keeps a 6-bit sharer vector per 64-byte line, so that a store invalidates the
copies held by the other cores before it is acknowledged. An APB slave on its
own clock gives the ECC error log, counters and error injection.

This document gives everything that is seen at the ports and registers. The
testbench and the reference model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - Main clock, 1.111 ns (900 MHz). Every core and fabric port is on it.
   * - ``rst_n``
     - in
     - Main reset, active low, asynchronous at the pin. It is the cluster
       reset and is asserted together with the cores' resets and the fabric
       master's ARESETn.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs. Chains 0 to 7 are clocked by ``clk``, chain 8 by
       ``pclk``.
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs. They are driven low until scan is inserted in the
       netlist.

Each reset passes a two-flop synchronizer of its own clock, and every register
that needs a reset is reset synchronously. ``presetn`` reaches the registers
straight from its synchronizer, and ``rst_n`` reaches them through the
synchronizer and one more register. A reset must be
held for at least four cycles of its own clock.

Address map
-----------

Byte addresses are 16 bits. A line is 64 bytes and holds eight 64-bit beats.

.. list-table::
   :header-rows: 1

   * - Byte address bits
     - Meaning
   * - 15:8
     - line within the bank (256 lines)
   * - 7:6
     - bank
   * - 5:3
     - beat within the line
   * - 2
     - 32-bit half of the beat (0 is bits 31:0)
   * - 1:0
     - byte within the 32-bit word

Each bank stores 2048 beats as two 32-bit halves. Each half has its own seven
SEC-DED check bits (Hsiao (39,32)), so single-bit errors are corrected and
double-bit errors are detected in each half on its own.

The code is fixed as follows, because the syndrome is visible in LOG_SYNDROME.
Data bit ``k`` (0 to 31) has as its column the ``k``-th 7-bit value of weight
three in increasing order (``0x07``, ``0x0B``, ``0x0D``, ``0x0E``, ``0x13``
and so on, up to ``0x62`` for bit 31). Check bit ``j`` (0 to 6) is the XOR of
the data bits whose column has bit ``j`` set. The syndrome is the check bits
recomputed from the data read, XORed with the check bits read. A zero
syndrome is a clean word. A syndrome equal to a data column, or with a single
bit set (an error in check bit ``j``), is a single-bit error and is
corrected. Any other syndrome is an uncorrectable error. In the codeword, bits
0 to 31 are the data and bits 32 to 38 are check bits 0 to 6.

Core ports
----------

There are six core ports. The signals of core ``i`` (0 to 5) carry the prefix
``core<i>_``, for example ``core3_req_valid``. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - Request accepted when both are high
   * - ``req_write``
     - in
     - 1
     - 1 for a word store, 0 for a line read
   * - ``req_addr``
     - in
     - 14
     - Word address (byte address bits 15:2)
   * - ``req_wdata``
     - in
     - 32
     - Store data
   * - ``req_be``
     - in
     - 4
     - Byte enables of the store
   * - ``req_tag``
     - in
     - 4
     - Returned with every response beat of the request
   * - ``rsp_valid``
     - out
     - 1
     - Response beat valid. There is no ready: the core takes every beat.
   * - ``rsp_data``
     - out
     - 64
     - Read beat. Zero on a store acknowledge.
   * - ``rsp_tag``
     - out
     - 4
     - Tag of the request
   * - ``rsp_write``
     - out
     - 1
     - 1 for a store acknowledge, 0 for a read beat
   * - ``rsp_last``
     - out
     - 1
     - Last beat of a line read, and 1 on every store acknowledge
   * - ``rsp_error``
     - out
     - 1
     - Uncorrectable ECC error (see ECC errors)
   * - ``inv_valid``
     - out
     - 1
     - Invalidation valid
   * - ``inv_ready``
     - in
     - 1
     - Invalidation taken when both are high
   * - ``inv_addr``
     - out
     - 10
     - Line address (byte address bits 15:6)
   * - ``inv_id``
     - out
     - 6
     - Identifier to return with the acknowledge: bank in bits 5:4, pending
       entry in bits 3:0
   * - ``ack_valid``
     - in
     - 1
     - Acknowledge of one invalidation. There is no ready: every acknowledge
       is taken, except during reset and initialization (see Resets).
   * - ``ack_id``
     - in
     - 6
     - ``inv_id`` of the invalidation being acknowledged

Once ``req_valid`` is high, it and the request's fields hold until
``req_ready`` is high. The tag is returned unchanged and never checked.

Line read
   A request with ``req_write`` low reads the line that holds ``req_addr``.
   The block returns eight beats on consecutive cycles, the requested beat
   (``req_addr[3:1]``) first, wrapping within the line. For example a read of
   word address ``0x0015`` (byte ``0x0054``, beat 2 of line 0 in bank 1)
   returns beats 2, 3, 4, 5, 6, 7, 0, 1, and ``rsp_last`` is high with beat 1.
   ``req_wdata`` and ``req_be`` are ignored. The read adds the core to the
   line's sharers.

Word store
   A request with ``req_write`` high writes the bytes of ``req_wdata`` whose
   ``req_be`` bits are set into the 32-bit word at ``req_addr``. A store with
   every enable set is a full store. A store with one to three enables set is
   a partial store, which reads the word, merges the bytes and writes it back.
   A store with no enable set writes nothing, but is otherwise handled as a
   store. Every store invalidates the line in every other core that
   the directory lists, and then leaves the storing core as the line's only
   sharer. The store acknowledge is one beat with ``rsp_write``, ``rsp_last``
   and the request's tag, and is sent once the word is written and every
   invalidation that the store sent has been acknowledged. A core that holds
   the line must update its own copy, because it receives no invalidation of
   its own store.

Latency
   Cycle 0 is the request handshake. With no other traffic, the first beat of
   a line read is on the port in cycle 8, and a read never takes more than 8
   cycles to its first beat when nothing else competes for its bank or its
   response path. A store that invalidates nobody is acknowledged in cycle
   11.

Ordering
   Requests of one core to one bank reach the bank's lookup stage in the
   order they were accepted. Line reads of one core from one bank return in
   that order, and a line read's eight beats are never interleaved with
   another response to the same core. A store acknowledge is sent as soon as
   its store is complete, so it can come before the beats of an earlier read
   and after the responses to later requests. The tags tell them apart.
   Requests to different banks may complete in any order.

Own store into a line being read
   A line read returns the data of the moment it passed the lookup stage. A
   core that stores into a line while its own read of that line is
   outstanding must apply the store to the line when the read's beats arrive,
   because those beats can be from before the store and the core receives no
   invalidation of its own store.

Invalidation
   An invalidation names a line (``inv_addr``) and carries an identifier
   (``inv_id``). Once ``inv_valid`` is high, it stays high, and ``inv_addr``
   and ``inv_id`` hold, until the invalidation is taken. The core must drop
   its copy of the line and send exactly one acknowledge with ``ack_id``
   equal to ``inv_id``, in the same cycle as the handshake or later. The core
   may receive an invalidation of a line that it no longer holds, because the
   L1 evicts lines without telling the block, and it must acknowledge that one
   too. A core must make ``inv_ready`` and
   its acknowledges independent of its own requests and responses, or a store
   of another core can wait for ever. An acknowledge that matches no
   outstanding invalidation of that core is a protocol error. The block does
   not check for it, and it may release a store early.

Invalidation against a read response
   For one bank and one core, an invalidation comes in a later cycle than
   every read beat for that core that was in the bank's response buffers, or
   on its way to them from an earlier lookup, when the store reached the
   bank's lookup stage. So a core that sees beats of line L and then an
   invalidation of L drops the data it has just read.
   A read of the same core that reaches the lookup stage after the store
   waits until the store's invalidations are acknowledged, and returns the
   new data.

Fabric port
-----------

The fabric port is an AXI4 slave with 64-bit data, 16-bit addresses and 4-bit
IDs, on ``clk``. Its signals carry the prefix ``axi_``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals (direction seen from the block)
   * - Write address
     - ``awvalid`` in, ``awready`` out, ``awid[3:0]``, ``awaddr[15:0]``,
       ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]`` in
   * - Write data
     - ``wvalid`` in, ``wready`` out, ``wdata[63:0]``, ``wstrb[7:0]``,
       ``wlast`` in
   * - Write response
     - ``bvalid`` out, ``bready`` in, ``bid[3:0]``, ``bresp[1:0]`` out
   * - Read address
     - ``arvalid`` in, ``arready`` out, ``arid[3:0]``, ``araddr[15:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]`` in
   * - Read data
     - ``rvalid`` out, ``rready`` in, ``rid[3:0]``, ``rdata[63:0]``,
       ``rresp[1:0]``, ``rlast`` out

AWLOCK, AWCACHE, AWPROT, AWQOS, AWREGION and their AR twins are not present.
Exclusive accesses are therefore not supported, and every access is a normal
one.

Bursts
   FIXED, INCR and WRAP bursts of 1 to 256 beats with sizes of 1, 2, 4 and 8
   bytes are served. Beat addresses follow the AXI4 rules, and an INCR burst
   that runs past the top of the 64 KB space continues at address 0. Each
   beat is one 64-bit access to the bank of its address. For a narrow read
   the whole 64-bit word is returned on ``rdata``. A write beat writes the
   bytes whose ``wstrb`` bits are set, and a half whose enables are neither
   all set nor all clear is written as a partial store. A beat with no strobe
   set writes no byte, but invalidates the line like any other write beat.

Errors
   A burst with ``awsize`` or ``arsize`` above 3, burst type 3, or a WRAP
   burst whose length is not 2, 4, 8 or 16 is answered with SLVERR and has
   no effect. Its write beats are taken and dropped, and a read returns
   ``arlen + 1`` beats of zero data. A write beat whose half is found
   uncorrectable under a partial store gives SLVERR on B. A read beat with an
   uncorrectable half gives SLVERR on that R beat. ``wlast`` is not used to
   end a burst: the burst ends after ``awlen + 1`` beats. A burst in which a
   W beat's ``wlast`` does not match that count gives SLVERR on B, and its
   beats are written. Every other
   response is OKAY.

Ordering
   R beats are returned in the order of the AR requests, with no interleaving
   between bursts, and B responses in the order of the AW requests, whatever
   their IDs. Reads and writes are not ordered against each other: a master
   that needs a read to see a write waits for its B. The block never holds
   a bank on ``axi_rready`` or ``axi_bready``. It issues a read beat to a bank
   only when there is room for the data inside the port, and stops taking AR
   while that room is full.

Latency
   With no other traffic, the first R beat of a read comes 8 cycles after
   the AR handshake, as a core port's read does. An AR that finds the port
   idle starts its burst in the cycle after the handshake, and a beat that
   is next in line for R goes to R without waiting in its slot.

Coherence
   A fabric write beat invalidates the line in every core that the directory
   lists and leaves the line with no sharer. B is sent once every beat of
   the burst is written and every invalidation that the beats sent has been
   acknowledged. A fabric read adds no sharer.

APB port
--------

An APB3 slave on ``pclk`` with the prefix ``apb_``: ``psel``, ``penable``,
``pwrite``, ``paddr[11:0]`` and ``pwdata[31:0]`` in, ``prdata[31:0]``,
``pready`` and ``pslverr`` out. Every transfer has wait states, because each
is carried into the ``clk`` domain by a four-phase request and acknowledge
handshake. With both clocks at their nominal periods a transfer takes between
3 and 8 cycles of ``pclk`` in its access phase. Offsets not in the table
below end with ``pslverr`` high and read as zero. Bits not named read as zero.
A write to a read-only register is ignored and ends without ``pslverr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 31:0 constant ``0x4C320100``
   * - 0x004
     - STATUS
     - RO
     - 0 READY: the ``clk`` domain is out of reset and memory initialization
       has ended; 1 INJECT_ARMED: a copy of INJECT.ARM
   * - 0x008
     - CORRECTED
     - RO
     - 15:0 count of corrected single-bit errors, saturating at 0xFFFF
   * - 0x00C
     - UNCORRECTABLE
     - RO
     - 15:0 count of uncorrectable errors, saturating at 0xFFFF
   * - 0x010
     - LOG_ADDR
     - RO
     - 31 VALID; 30 UNCORRECTABLE; 15:2 word address of the logged error
       (byte address bits 15:2)
   * - 0x014
     - LOG_SYNDROME
     - RO
     - 6:0 syndrome of the logged error
   * - 0x018
     - CLEAR
     - WO
     - Writing 1 to bit 0 clears both counters; writing 1 to bit 1 clears
       the log. Reads as zero.
   * - 0x01C
     - INJECT
     - RW
     - 5:0 FIRST bit; 13:8 SECOND bit; 16 FIRST_EN; 17 SECOND_EN; 25:24 BANK;
       26 HALF (0 for bits 31:0, 1 for bits 63:32); 31 ARM

ECC errors
   Every half of every beat that is read, by a line read, a fabric read or
   the read of a partial store, is checked. A single-bit error is corrected
   in the returned data, counted in CORRECTED and logged, and the word in
   memory is not rewritten. A double-bit error is counted in UNCORRECTABLE and
   logged, the raw data bits are returned, and ``rsp_error`` (or SLVERR on
   R) is set for that beat. Two errors in one beat count twice. The log
   holds the most recent error, except that an uncorrectable error is kept
   until the log is cleared. Of several errors in one cycle the log takes an
   uncorrectable one first, then the lowest bank, then the low half. An error
   in the same cycle as a CLEAR is counted and logged after the clear. A partial store that finds its word
   uncorrectable merges its bytes into the raw data and writes it back with
   check bits 0 and 1 inverted from their correct value, so that the word
   still reads as uncorrectable. Its acknowledge has ``rsp_error`` set (SLVERR
   on B). A partial store that finds a single-bit error merges into the
   corrected data and writes valid check bits.

Error injection
   Writing INJECT with ARM set makes the next write of the named half in the
   named bank, from any port, store its codeword with the bit at FIRST
   inverted if FIRST_EN is set and the bit at SECOND inverted if SECOND_EN is
   set. Bit positions 0 to 31 are data bits and 32 to 38 are check bits
   0 to 6; positions above 38 invert nothing. ARM clears itself when the
   write is done, which STATUS.INJECT_ARMED shows. A full store writes the
   new data, and a partial store writes the merged data. With FIRST equal to
   SECOND and both enabled, that bit is inverted once. A write of INJECT in
   the cycle in which an injection is done takes effect after it. Memory
   initialization is never injected.

Resets
------

Main reset (``rst_n``)
   From the fourth rising edge of ``clk`` after ``rst_n`` falls (the first
   edge that samples it low being the first) until memory initialization has
   ended, ``req_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready``
   are low, ``rsp_valid``, ``inv_valid``, ``axi_bvalid`` and ``axi_rvalid``
   are low, and ``ack_valid`` is ignored. Open transactions are dropped, and
   no further beat or acknowledge of them is sent. A transfer taken at one of
   those four edges is dropped with the other open transfers. After
   the reset, every bank writes zero, with valid check bits, to all of its
   2048 words. The readies are first sampled high at the 2053rd rising edge
   of ``clk`` after the first one that samples ``rst_n`` high, so the first
   transfer can be taken there, and every word then reads as zero. The
   directory is cleared, so
   every line has no sharer. The counters, the log and INJECT are cleared.
   The masters must be reset with the block, since their open transfers are
   lost.

APB reset (``presetn``)
   A reset of the APB domain alone ends any open APB transfer. Until the
   third rising edge of ``pclk`` after ``presetn`` falls (counted as for the
   main reset), an open transfer can still be carried out and can end with
   ``apb_pready``. From that edge ``apb_pready`` is low and no transfer
   starts. Software reads back the registers that its last write changed.
   The counters, the log and INJECT,
   which live in the ``clk`` domain, keep their values, and traffic on the
   core and fabric ports goes on.

APB against a main reset
   Every transfer is carried out by the ``clk`` domain, which either serves
   it or refuses it. It refuses while the main reset is asserted, and after
   the reset until it has seen the APB side's request low. A refused
   transfer ends with ``apb_pslverr`` high, has no effect, and a read returns
   zero, so ``apb_pslverr`` is high exactly when a transfer had no effect.
   Thus a transfer that is open while the main reset is asserted ends with
   ``apb_pslverr``, with two exceptions. If the reset has ended before the
   request crosses into the ``clk`` domain, the transfer is served normally
   after it. If the ``clk`` domain served the transfer just before the reset,
   the APB side may see that answer first and end the transfer without
   ``apb_pslverr``, and a read then returns its data. The main reset clears
   the registers, so it also clears the effect of a write served just before
   it, however that write ends. During memory initialization the registers
   are served normally, and STATUS.READY is 0.

Where requests meet
-------------------

The bank's lookup stage serves one access per cycle and decides the order of
every collision. Between two requests that reach one bank's queue, the older
goes first. A request's age counts from the cycle in which it becomes the
front of its port's queue in the crossbar, which is its arrival there or the
cycle in which the port's earlier request leaves. Ties go to the lower port
number, the fabric being port 6.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two cores store to one word
     - Both are written in the order of the bank's lookup. The word ends with
       the later store's bytes over the earlier one's. The later store
       invalidates the earlier writer, which the directory lists, and is
       acknowledged only after the earlier writer has acknowledged that
       invalidation. The two store acknowledges may come in either order.
   * - Two cores on one line, read and read
     - Both are served in lookup order and both become sharers.
   * - A read racing a store of another core
     - If the read reaches lookup first it returns the old data, and the
       store's invalidation reaches the reader in a later cycle than the
       read's last beat.
       If the store is first, the read waits until the store's invalidations
       are acknowledged and returns the new data. Arrival at the bank's
       queue decides which is first, as above.
   * - Core against fabric on one word
     - As two cores, with the fabric losing ties. A fabric write leaves the
       line with no sharer. A fabric read returns the data of the lookup
       order and adds no sharer.
   * - A partial store and the access after it
     - Until the partial store's write, two cycles after its lookup, no
       access to the same word and no line read starts in that bank. A
       following full store to the word therefore lands after the merge and
       is kept, and a following read returns the merged word.
   * - Any access to a line with a pending store
     - It waits in the lookup stage, and so does every request behind it in
       that bank's queue, until the pending store's acknowledges are all in.
       A line never has more than one pending store.
   * - Six acknowledges in one cycle
     - All are taken, and each entry's count falls by the number addressed
       to it.
   * - Full pending table
     - A store that would send an invalidation waits in lookup until an
       entry is free. The table has ``PENDING_ENTRIES`` entries per bank.
       Stores that send no invalidation need no entry.
   * - Full bank queue
     - The crossbar stops granting that bank. Behind the bank's four-entry
       queue (the access waiting in lookup is the queue's head), each port
       holds up to three requests in its crossbar queue and two in its own
       buffer, and ``req_ready`` falls once these are full, so one core can
       have nine requests taken for a blocked bank.
       Requests to other banks from other ports go on.
   * - ``inv_ready`` held low
     - Invalidations to that core wait. Stores that invalidate it are not
       acknowledged, and accesses to those lines wait. Other lines and other
       cores go on, until the pending table of a bank is full.
   * - ``axi_rready`` or ``axi_bready`` held low
     - R data and B responses wait inside the port. Once its read room is
       full the port stops issuing reads and stops taking AR. No bank waits
       on either signal.
   * - Main reset in mid-traffic
     - Every open transfer is dropped (see Resets).
   * - APB reset in mid-traffic
     - Traffic goes on, the open APB transfer is dropped.
   * - Single error on a read
     - Corrected, counted, logged, not rewritten.
   * - Double error on a read
     - Raw data, ``rsp_error`` or SLVERR, counted, logged.
   * - Single error under a partial store
     - Merged into the corrected word, written with valid check bits,
       counted and logged, acknowledged without error.
   * - Double error under a partial store
     - Merged into the raw word, written still uncorrectable, counted and
       logged, acknowledged with ``rsp_error`` or SLVERR.

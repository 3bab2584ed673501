Apurimac-L2 plan
================

Apurimac-L2 is the shared 64 KB level-2 memory of the six-core real-time
cluster. Six RV32 cores with write-through L1 data caches and one AXI4 fabric
port (DMA and debug) reach four line-interleaved banks, each 64 bits wide on
two SRAM macros. Every bank keeps a sharer directory in flops, one 6-bit vector
per 64-byte line, so that a store invalidates the copies held by the other
cores before it is acknowledged. Control and the ECC error log sit behind an
APB slave on a clock of their own.

The block is one flat level, ``apurimac_l2``, built on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C) under the automotive setup described below. It
holds about 50,000 instances and eight ``fakeram7_2048x39`` macros. Port and
register behaviour is specified in doc/interface.rst, and the coherence
protocol and its models in doc/protocol.rst. This document gives the targets,
the units and pipeline, and the floorplan and clocking with the sizes and
margins derived from them.

Targets
-------

The limits below are the specification's and are locked in
signoff/apurimac_l2.limits.toml. Where we aim tighter than a limit, the aim
is given too.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Limit
     - Aim
   * - Main clock ``clk``
     - 900 MHz (1.111 ns) at SS, 0.63 V, 100 C
     -
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
     -
   * - Scan shift (mode ``shift``)
     - 100 MHz on ``clk`` and ``pclk``
     -
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold, hold met at FF as well as SS
     -
   * - Clock insertion delay
     - at most 350 ps
     - 300 ps at SS
   * - Clock skew
     - at most 80 ps
     - 60 ps at SS
   * - Core port budget (``core<i>_``)
     - 500 ps input and output delay
     -
   * - Fabric port budget (``axi_``)
     - 600 ps input and output delay
     -
   * - APB budget (``apb_``)
     - 5 ns input and output delay
     -
   * - Scan pins (``scan_``)
     - 20% of the period
     -
   * - Port drive and load
     - ``BUFx4_ASAP7_75t_L`` driver, 5 fF load
     -
   * - SLVT share
     - at most 25% of instances, LVT unrestricted
     -
   * - Starting utilization
     - 54%
     -
   * - Static IR drop
     - 3% per rail, with 4 mW per SRAM macro
     -
   * - Clock trunk wire on M6 and M7
     - at least 95%
     -
   * - Maximum transition
     - 100 ps on data nets, 60 ps on clock nets, no violation in any corner
     -
   * - Routing layers
     - signals on M1 to M7, supply on M8 and M9
     -
   * - Sustained throughput
     - at least 3,000 bank accesses per 1,000 cycles (peak 4,000)
     -
   * - Uncontended read latency
     - first beat at most 8 cycles after the request handshake
     - 8 cycles
   * - Size
     - about 50,000 instances (see Size)
     -

Units
-----

The block has five kinds of unit. Requests flow from the ports through the
request crossbar into the banks, and responses and invalidations flow back
through the response crossbar.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Unit
     - Count
     - Work
   * - Core port
     - 6
     - Registers the request into a two-entry skid buffer, decodes its bank
       and sends it to its queue in the request crossbar while it holds a
       credit. Drives the registered response, invalidation and acknowledge
       channels.
   * - Fabric port
     - 1
     - AXI4 slave with 64-bit data and 4-bit IDs. Splits bursts into 64-bit
       bank accesses and holds read data so that R returns in order. It
       issues a read only when it has room for the data, so no bank waits on
       ``axi_rready``. B is sent once every beat is written and its
       invalidations are acknowledged.
   * - Request crossbar
     - 1
     - Holds a three-entry queue for each port. Per bank, picks the oldest of
       the seven queue fronts that target it (an age matrix, ties to the
       lower port number) and writes it into a four-entry bank queue.
   * - Bank
     - 4
     - Queue, lookup stage, two SRAM wrappers, ECC encode and correct,
       read-merge-write for partial stores, two line-sized response buffers
       that drain in either order, the pending-invalidation table and the
       directory (256 lines of 6 sharer bits in flops).
   * - Response crossbar
     - 1
     - Per core, picks among the four banks for 8-beat bursts and store
       acknowledges and registers the pick, and sends the banks'
       invalidations (round robin) and store acknowledges on credit. Routes
       acknowledges back to the bank named in ``ack_id``.
   * - Control
     - 1
     - APB slave on ``pclk``, with a four-phase request and acknowledge
       handshake into the ``clk`` domain. Holds the ECC log, counters, error
       injection and status.

The oldest-first choice per bank follows the crossbar arbitration described
in "Niagara2: A Highly Threaded Server-on-a-Chip" (section Crossbar), which
gives priority to the oldest requester for fairness and order.

Every store reads the line's sharer vector in the lookup stage, sends an
invalidation to each sharer but the writer, loads a pending entry with the
number it sent and rewrites the vector, all in the same cycle. An access to a
line with a valid pending entry stalls in lookup, so a line never has more
than one entry. The full rules are in doc/protocol.rst.

Clock gates, synchronizers and SRAMs appear only inside their wrappers. Clock
gates are the kit's ICG cells with their test enable on ``scan_en``. Each
reset input passes a two-flop synchronizer of its own clock. ``presetn``
resets the APB registers straight from it. ``rst_n`` reaches the registers
through one more register, a copy for each unit placed beside that unit, and
every register that needs a reset is reset synchronously from its copy.

Pipeline
--------

Cycle 0 is the request handshake at a core port.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 1
     - port
     - skid buffer register, bank decode, request sent on credit to the
       port's queue in the crossbar
   * - 2
     - crossbar
     - oldest-first choice per bank among the queue fronts, write into the
       bank queue (bypassed when the queue is empty)
   * - 3
     - lookup
     - directory read and rewrite, pending-table match and allocate, macro
       read issued
   * - 4
     - array
     - macro access, raw read word registered
   * - 5
     - correct
     - ECC correction of both halves, beat into a response buffer
   * - 6
     - response
     - per-core choice among the banks beside the response buffers, stage
       register
   * - 7
     - crossing
     - stage register to the port's response register
   * - 8
     - port
     - ``rsp_valid`` with the first beat

An uncontended read therefore shows its first beat in cycle 8 and its last in
cycle 15, at the limit of 8. The crossing stage in cycle 7 is the one further
stage that the floorplan was allowed to take (see Wires), and no more can be
added.

Both crossbars keep their choices beside the units they serve. Each port sends
its requests to a three-entry queue of its own in the request crossbar, which
sits in a row of the north strip between the port rows and the bank queues. The port may send
while it holds a credit, and the crossbar returns a credit as a registered
pulse when a request leaves the queue for a bank. Three credits cover the
three cycles from a send to the returned credit, so a port can send in every
cycle. The request thus crosses the core from the port's register straight
into the queue, and the choice reads only registers beside it. The response
crossbar sits in the middle of the south strip, beside the response buffers,
and registers each core's pick before the pick crosses to the port. Store
acknowledges are captured beside the bank, which keeps its own copy of which
cores' acknowledge registers are full.
Invalidations are chosen in the north strip beside the pending tables and sent
to the port's two-entry buffer on credit in the same way.

The bank queue holds the line index pre-decoded into two 16-bit one-hot
groups. The directory read is then an AND-OR tree, and each line's write
enable is a single AND gate. A partial store reads its word in the lookup
cycle, corrects and merges in the next and writes two cycles after the lookup.
Until that write, no access to the same word and no line read starts in the
bank. This keeps a following full store from being overwritten and keeps a
line's eight beats consecutive.

A bank takes one access per cycle, so the peak is four accesses per cycle, or
4,000 per 1,000 cycles against a limit of 3,000. With one response buffer a
bank whose line waits for a busy core stops reading, and with random traffic
only about 3.1 of the 4 banks can send at a time. Two response buffers per
bank restore the margin (see R3 in doc/design_review.rst).

Memories and address mapping
----------------------------

Byte addresses are 16 bits and select bank, line, beat and half as given in
doc/interface.rst (Address map). Each bank stores 2048 beats of 64 bits on two
macros, ``lo`` for bits 31:0 and ``hi`` for bits 63:32. Each macro word holds
32 data bits and 7 SEC-DED check bits, 39 in all, and the macro address is
{line, beat}, 8 + 3 = 11 bits.

The macro has no write mask, so a store of fewer than four bytes to a half must
read, merge and rewrite that half. The macro's read data goes unknown while
``ce_in`` is low, so every read word is registered in the bank in cycle 4 and
nothing relies on the macro output holding.

The macro is 20.33 um wide and 166.6 um tall. In its own orientation every
signal pin is on the west edge on M4. Read data take the southern 68 um, write
data lie between 70 and 138 um, the address between 140 and 158 um, and
``we_in``, ``ce_in`` and ``clk`` are in the top 4 um. It blocks M1 to M4, so M5
to M7 cross it.

Its only timing view is typical (0.7 V, 25 C). Signoff derates it by 10% for
that reason, and every figure that rests on it is an estimate and is marked as
one.

Automotive setup
----------------

The part moves to automotive grade for a ten-year mission. A script run at build
time derives the setup from the installed kit and can only tighten what the
kit gives.

Delay derates
   Signoff times with 5% OCV on cells and nets. The setup adds a 3% end-of-life
   late derate at the slow corner, so the late derate is 1.05 + 0.03 = 1.08
   and the early one stays 0.95. On the macros, which signoff already derates
   by 10% for their typical-only view, the late factor is 1.10 + 0.03 = 1.13.

Transition limits
   The kit's Liberty allows 320 ps. The setup sets 100 ps on data nets and
   60 ps on clock nets, taking the smaller of the kit's value and these in
   every corner. No violation is allowed.

Clock trunks
   The ``clk`` trunk, from the root to the leaf drivers, is routed on M6 and
   M7 only. At least 95% of its wire must be on those layers. M6 runs east
   and west and M7 north and south. A plain double width (64 nm) is not a
   legal width on M6 and M7, whose width table allows 32 nm and then 160 nm
   and up, so the trunk rule is 160 nm wide with 64 nm spacing.

Floorplan
---------

The outline is a near square, fixed at RTL freeze from the measured cell area.
Data enter each bank at its north end and leave at its south end. Ports of
cores 0 to 2 are on the north edge and of cores 3 to 5 on the south edge. The
fabric port, APB, ``clk``, ``pclk`` and both resets are on the west edge, and
scan is on the east edge.

Core area
~~~~~~~~~

The core area is the cell area of the synthesized netlist with scan flops plus
the macro area, divided by the 54% utilization. Until the first synthesis we
take the cell area from the size table below, at 0.3645 um2 per ``SDFHx1``
flop and about 0.05 um2 for every other cell::

   flops         16,544 x 0.3645 um2         =  6,030 um2
   other cells   30,000 x 0.05 um2           =  1,500 um2
   cells                                     ~  7,500 um2
   macros        8 x 20.33 um x 166.6 um     = 27,096 um2
   core          (7,500 + 27,096) um2 / 0.54 = 64,070 um2
   side          sqrt(64,070 um2)            ~    253 um

The estimate is replaced by the measured cell area at RTL freeze. Note that
the macros take 42% of the core, so the standard-cell rows outside them are
filled to only about 20%.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 90ca7f8. Later RTL changes need a reason from a
report, a review or a failing test. One has followed, from a failing test
of error injection: a bank's done pulse names the INJECT setting that it
used (commit 67b8d82).
Synthesis of the frozen RTL (run 12) measures 15,335.1 um2 of cells, with the
21,415 flops counted as ``SDFH`` scan flops, and 27,095.8 um2 of macros. At
54% the core is a near square of 280.368 x 280.800 um (53.9%, with the width
on whole 0.432 um steps and the height on whole 2.16 um steps), and with the
2.16 um margin the die is 284.688 x 285.120 um, or 81,170 um2.
``flow/physical.mk`` fixes ``CORE_AREA`` and ``DIE_AREA`` to these values.
The measured cell area is twice the estimate above, because synthesis gave
about 100,000 cells rather than 50,000 (see the size table), so the core is
280 um wide rather than 253 um and the strips are about 57 um high.

Macro band and strips
~~~~~~~~~~~~~~~~~~~~~

The eight macros stand upright in one band across the middle of the core.
Each bank is its two macros facing each other across a channel of 19 um. The
west macro (``lo``) is mirrored (FN), so both macros have their pins on the
channel, with address and controls at the north end and read data at the
south end. Banks 0 to 3 run from west to east, and the backs of neighbouring
banks are 1 um apart. A column of 10 um west of bank 0 holds part of the
fabric port and control.

::

   band width   10 + 4 x (20.33 + 19 + 20.33) + 3 x 1 = 251.6 um
   strips       (253 - 166.6) / 2                    =  43.2 um each

With the 1 um halo at the east back of bank 3, the band needs 252.6 um of the
253 um side. If the measured cell area comes out smaller than the estimate,
the width therefore stays at 253 um and the strips become lower. The macros
keep M4 halos of 1 um on their backs and 2 um on their pin edges.

Channels and the bank logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel has 19 - 2 x 2 = 15 um of rows between the pin halos, over the
166.6 um height of the band, so about 2,500 um2. A quarter of the bank logic
(directory, pipelines, pending table, crossbar and queue, 6,270 um2 in all) is
about 1,570 um2, or 63% of the channel at synthesis and 68 to 78% after 8 to
24% growth in placement, clock tree and repair. That is too dense for rows
under a crossing bus, while the strips would stay near 6% (R10 in
doc/design_review.rst).

Each bank's logic is therefore split along the data flow. The queue, lookup
stage, directory and pending table sit in the north strip at the mouth of the
channel, beside the macros' address pins. The channel holds the macro drivers,
the raw read registers, ECC and the merge. The two response buffers (2 x 8
beats of 73 bits, 1,168 flops a bank) sit in the south strip at the channel's
south mouth. The north strip also holds the ports of cores 0 to 2, and the
south strip those of cores 3 to 5, each under its pins.

.. list-table:: Planned cell density at synthesis (estimate)
   :header-rows: 1

   * - Region
     - Row area
     - Planned cells
     - Density
   * - North strip
     - 10,900 um2
     - 4,100 um2
     - 38%
   * - South strip
     - 10,900 um2
     - 2,250 um2
     - 21%
   * - One channel
     - 2,500 um2
     - 170 um2
     - 7%
   * - West column
     - 1,660 um2
     - part of 560 um2
     -

tests/check_floorplan.py measures the density of each channel and strip
after global placement.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Average spacing
   * - North
     - cores 0 to 2
     - 3 x 154 = 462
     - 0.55 um
   * - South
     - cores 3 to 5
     - 462
     - 0.55 um
   * - West
     - AXI (226), APB (81), clocks and resets (4)
     - 311
     - 0.81 um
   * - East
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 19
     -

A core port has 64 input and 90 output bits. At a track pitch of 48 nm on M4
and M5, the north edge uses about one track in eleven, so pin access is not a
constraint.

Timing
------

Stage budget
~~~~~~~~~~~~

A stage at the slow corner has 1,111 ps. The setup uncertainty takes 30 ps,
and after common-path removal about 40 ps of clock pessimism remains. Flops
are ``SDFHx1`` (LVT), with 82 ps from clock to QN and 25 ps of setup at SS.
Only the clock-to-QN delay is derated::

   flop overhead     82 ps x 1.08 + 25 ps                    =  113 ps
   within a branch   (1,111 - 30 - 40 - 113) ps / 1.08       =  859 ps
   between branches  859 ps - 60 ps skew                     ~  800 ps

About 800 ps of cell and wire delay is roughly 24 LVT gates (R11). The
lookup stage is the hardest. In one cycle under the aged derate it must decode
the line, read 6 bits through a 256-to-1 AND-OR tree, mask and count the
sharers, match and allocate a pending entry, decide the stall and drive the
new vector to 256 lines (6 nets of fanout 256). It is built and timed first.

Macro read path
~~~~~~~~~~~~~~~

The read path starts at the macro clock pin and ends at the raw read register
next to the read data pins. The macro's typical view gives 218 ps from clock
to output. These figures rest on the abstract SRAM model and are estimates::

   clock to output   218 ps x 1.13                           =  246 ps
   within a branch   (1,111 - 30 - 40 - 246 - 25) ps / 1.08  =  713 ps
   between branches  713 ps - 60 ps skew                     ~  650 ps

The macro's clock pin hangs on the register tree, so the read path is timed
like any other register path. The address, write data and enables into the
macro meet a setup of 50 ps from the same typical view, which leaves
(1,111 - 30 - 40 - 89 - 50) ps / 1.08 = 835 ps within a branch. This is an
estimate as well.

Wires
~~~~~

Long wires are budgeted at 60 ps per 100 um. The longest runs cross the macro
band between a port on one edge and the far end of the other strip, for
example a request from a south port to the lookup stage of a bank in the north
strip, or a response from a south response buffer to a north port. Such a wire
runs up to about 250 um along the core and 210 um across the band (166.6 um of
band plus half of each strip), 460 um or about 280 ps. That is a third of the
stage, so these paths are placed in the port and response stages, which carry
little logic. If placement shows otherwise, the one extra stage goes there.

Placement did show otherwise. After repair a long wire cost about 120 ps per
100 um with BUFx3 repeaters every 33 um, and up to 240 ps where repair chose
BUFx2 every 11 um (run 3), so a crossing of the core takes most of a cycle.
Every long wire therefore starts at a register and ends at a register's input
logic, and the response crossing took the extra stage (R19).

Ports
~~~~~

Signoff counts port budgets from the mean clock arrival at the registers, and
holds the port registers near that mean. The cell and wire delay left inside
the block is therefore::

   core input    (1,111 - 500 - 30 - 25) ps / 1.08          = 515 ps
   core output   (1,111 - 500 - 30 - 89) ps / 1.08          = 455 ps
   fabric input  (1,111 - 600 - 30 - 25) ps / 1.08          = 422 ps
   fabric output (1,111 - 600 - 30 - 89) ps / 1.08          = 363 ps

Each is less than half the cycle, and a crossing of the core alone takes
about 280 ps (see Wires). Every port is therefore registered next to its pin,
and no logic sits between the pin and its register. The APB budget of 5 ns
leaves half of the 10 ns ``pclk`` period.

Clocking
--------

``clk`` tree
~~~~~~~~~~~~

The ``clk`` tree is built from the west pin. Its trunk runs east along the
middle of the band on M6 and up and down each channel on M7, and the leaves
cover the channels, the strips and the west column. The macros' clock pins
hang on the register tree rather than a tree of their own. The tree has about
16,500 flop sinks, 8 macro clock pins and 64 clock gates.

The farthest sinks lie at the outer edge of a strip beside bank 3's channel.
They are about 222 um east of the pin along the band and another 83 + 43 um
north or south. At the signal wire budget those 350 um are about 210 ps, which leaves
about 90 ps of the 300 ps aim for the gate level and the leaf drivers. The
double-width trunk is faster than a signal wire, so this estimate errs long.
The aims of 300 ps insertion and 60 ps skew keep 50 ps and 20 ps of margin to
the limits.

Gated branches
~~~~~~~~~~~~~~

The directory lines are clock gated in groups of 16, so each bank has 16 gates
and the block 64, each driving 96 flops. The synchronized reset is ORed into
every gate enable, because no directory write happens during reset and the
gated flops would otherwise never see it.

The tree builder does not balance gated branches behind a hand-built trunk.
We put every clock gate at the same level of the tree and give the ungated
leaves the same number of stages, so the gated and ungated sinks arrive
together (R12). The skew script measures insertion and skew over every
register and macro clock pin at SS and FF.

``pclk`` tree
~~~~~~~~~~~~~

``pclk`` has a small tree of its own in the west column. It serves only the
APB slave and its half of the handshake.

Scan
----

Every flop is a scan flop. The ASAP7 ``SDFH`` flop has only a QN output, so
each stage inverts and a chain's output polarity depends on the parity of its
length. Chains are stitched in placement order, never mix ``clk`` and
``pclk``, and never end on the first stage of a synchronizer. Both clocks run
at 10 ns in the ``shift`` mode.

Nearly all of the 16,500 planned flops are on ``clk``. Eight ``clk`` chains
therefore hold about 2,050 flops each, and one short chain, number 8, holds
the ``pclk`` flops. A full load takes about 2,050 x 10 ns = 20.5 us. The chain
lengths are set from the measured flop count when scan is inserted.

Power grid and IR drop
----------------------

M1 and M2 rails run under the rows, and an M8 and M9 mesh is joined to them by
via stacks. Each macro's M4 supply pins are joined to the mesh by via stacks
of their own. The supply nets are ``VDD`` and ``VSS``.

The rails climb to the mesh through narrow M7 straps (0.288 um wide, 2.7 um
apart, about 11% of the M7 tracks). pdngen cannot stack a rail through an M8
strap to M9, and a direct stack would leave M7 landing pads wider than the
640 nm that the deck allows (M7.W.2). So M7 carries some supply wire, and the
signal layers stay M1 to M7 as the limits require.

The block is flat, so the whole 3% limit per rail is its own. Signoff computes
power and drop at the typical corner, where 3% of 0.7 V is 21 mV. A feed along
every M9 strap shows almost no drop whatever the grid, so the mesh is instead
fed at the bump sites assumed over the block, a staggered 50 um grid for each
rail on M9, given to signoff as ``power.sources`` (R13)::

   current       70 mW / 0.7 V              ~ 100 mA per rail
   sites         about 5 x 5 over 253 um    =  25 per rail
   per site      100 mA / 25                ~   4 mA
   one macro     4 mW / 0.7 V               ~ 5.7 mA

The macros draw about 46 mA of the 100 mA through their own via stacks in the
band, so those stacks carry nearly half the current.

Power estimate
--------------

We expect about 70 mW at the typical corner. Of this, 32 mW is the eight
macros at the 4 mW each that the specification assumes, and the remaining
38 mW is logic and clock tree. Both figures are estimates. The macro share
rests on the abstract SRAM model, and the logic share waits for the activity
of the workload run.

Size
----

.. list-table:: Planned size at synthesis, ``PENDING_ENTRIES`` = 8
   :header-rows: 1

   * - Part
     - Flops
     - Other cells
     - Area (estimate)
   * - Directories
     - 6,144
     - 9,000
     - 2,690 um2
   * - Bank pipelines, ECC, response buffers
     - 6,000
     - 8,000
     - 2,590 um2
   * - Pending tables
     - 800
     - 2,000
     - 390 um2
   * - Request crossbar and bank queues
     - 1,100
     - 4,000
     - 600 um2
   * - Core ports
     - 1,500
     - 3,000
     - 700 um2
   * - Fabric port and control
     - 1,000
     - 4,000
     - 560 um2
   * - Total
     - about 16,500
     - about 30,000
     - about 7,500 um2

That is about 46,500 cells at synthesis and about 55,000 after scan, clock
tree and repair, not counting taps and fill.

The measured size is much larger. The first synthesis of the full RTL gave
95,852 cells and 20,024 flops with ``PENDING_ENTRIES`` = 8, and 92,593 cells
and 19,616 flops with 4 (ORFS synthesis, LVT). A bank alone is about 17,900
cells at 8 entries. Its directory takes 4,854, the two response buffers
5,770, the pending table 3,029, the queue 1,989 and the read path 1,973. The
plan underestimated the hold multiplexers of every enabled register (about
2,000 per bank), the response buffers' write and read selection, and the
holding registers that the response crossbar needed to keep every path
between two banks registered. Outside the banks the fabric port takes about
7,500 cells and the response crossbar about 6,800. Each pending entry costs
about 800 cells over the four banks, so no value of the parameter comes near
50,000.

``PENDING_ENTRIES`` is therefore set to 4, the end of the accepted range
nearest to 50,000, and the planned size is corrected to about 93,000 cells
at synthesis. With four entries the workload run gives 3271 accesses per 1000
cycles, above the limit of 3000.

The instance count that the parameter is matched against is the synthesized
netlist's (sign-off's ``synth_cells``), because it is the only count known
when ``PENDING_ENTRIES`` is set. The routed count without taps and fill is
reported beside it (R14). With the parameter at the end of its range, the
planned size is corrected here, and no logic is added or cut to meet it.

The specification's size limit sets the planned count ``cells`` to 100,000,
with the remark that synthesis settings alone move the count by half, and
sign-off's size check allows 1.5 times that. The requirements ask for about
50,000, so we keep 50,000 as the target for ``PENDING_ENTRIES`` and report
both counts.

Figures and results
-------------------

The workload run (``+test=workload``) keeps four requests outstanding on every
core and steady fabric traffic, spread over all banks. It prints
``FIGURE bank_accesses_per_kcycle N``, where N is 1000 x (read beats returned
+ words written) / cycles over its measured window. The latency run
(``+test=latency``) prints ``FIGURE uncontended_read_latency N``, the largest
number of cycles from a read's handshake to its first beat with no other
traffic. No other run prints either figure.

Measured figures are kept with the run that made them in the run table
(runs/index.rst) and in the README's table of targets against results.

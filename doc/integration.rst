Integration notes
=================

Apurimac-L2 is delivered as one hard block, ``apurimac_l2``, for the six-core
cluster. It serves six core ports and one AXI4 fabric port on ``clk`` and an
APB port on ``pclk``. The ports and registers are specified in
doc/interface.rst. These notes list what the chip around the block must
provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - Every core and fabric port. Insertion delay at most 350 ps and skew
       at most 80 ps, measured from the west pin.
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB port only. Asynchronous to ``clk``, with no phase or frequency
       relation required.

Both clocks enter on the west edge. The chip tree should deliver ``clk`` to
the block's pin early by the block's measured insertion delay, so that the
block's port registers line up with those of the core tiles and the fabric.
The measured insertion delay is given in the plan's results once the clock
tree is built.

Resets and their sequencing
---------------------------

Both resets are active low and asynchronous at the pin. Inside, each passes a
two-flop synchronizer of its own clock and resets the logic synchronously, so
its clock must run while the reset is asserted. A reset must be held for at
least four cycles of its own clock.

``rst_n`` is the cluster reset. It must be asserted together with the cores'
resets and the fabric master's ARESETn, because every open transfer on the
core and fabric ports is dropped, and a master that runs on would wait for
beats and acknowledges that never come. A reset of ``rst_n`` alone while the
masters run is not supported.

The sequence is as follows:

#. Assert ``rst_n``, the core resets and ARESETn together, with ``clk``
   running.
#. Release them in any order. The masters may present requests at once.
#. The block clears its directory and queues and writes every word of its
   memory with zero and valid check bits, which takes about 2,050 cycles
   (2.3 us at 900 MHz). All readies stay low until then.
#. The ports open. Software can see this as STATUS.READY over APB.

``presetn`` resets the APB side alone and can be asserted at any time. Core
and fabric traffic goes on, and the counters, log and INJECT keep their
values. The order in which ``rst_n`` and ``presetn`` are released is free.

Port timing
-----------

Budgets are the delay outside the block, counted from the mean clock arrival
at the block's registers. Every port is registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay
     - Output delay
   * - ``core0_`` to ``core2_``
     - north
     - 500 ps
     - 500 ps
   * - ``core3_`` to ``core5_``
     - south
     - 500 ps
     - 500 ps
   * - ``axi_``
     - west
     - 600 ps
     - 600 ps
   * - ``apb_``
     - west
     - 5 ns
     - 5 ns
   * - ``scan_`` (mode ``func``)
     - east
     - 20% of the period
     - 20% of the period
   * - every port (mode ``shift``)
     - all
     - 20% of the period
     - 20% of the period

The minimum delay outside is 0 ps on every port, so inputs may change right
after the clock edge. Each port is timed with a ``BUFx4_ASAP7_75t_L`` driver
and a 5 fF load. A stronger load needs a buffer outside the block.

Core obligations
----------------

A core's L1 controller must keep these rules, or stores of other cores can
stall for ever or coherence is lost:

* It takes every response beat. ``rsp_valid`` has no ready.
* Its ``inv_ready`` and its acknowledges never depend on its own requests and
  responses.
* It acknowledges every invalidation exactly once with ``ack_id`` equal to
  ``inv_id``, including an invalidation of a line it has already evicted.
* It updates its own copy on its own store, because it receives no
  invalidation for it.
* It never sends an acknowledge that matches no outstanding invalidation. The
  block does not check this, and such an acknowledge can release a store
  early.

Fabric port
-----------

The fabric port is an AXI4 slave with 64-bit data, 16-bit addresses and 4-bit
IDs, and the channels AW, W, B, AR and R. AxLOCK, AxCACHE, AxPROT, AxQOS and
AxREGION are not present. The interconnect must drop them and must not send
exclusive accesses to the block, which treats every access as a normal one.

B responses return in AW order and R bursts in AR order, whatever the IDs,
and R bursts are never interleaved. The burst length is taken from ``awlen``,
not from ``wlast``. The block never holds a bank on ``axi_rready`` or
``axi_bready``, so a slow master delays only its own port. A master that
needs a read to see its write must wait for the write's B.

The port takes no part in coherence beyond its writes. A fabric write
invalidates the line in every core that holds it, and a fabric read adds no
sharer.

APB port
--------

The APB port is an APB3 slave on ``pclk``. Every transfer has wait states,
because it crosses into the ``clk`` domain by a four-phase handshake. At the
nominal clocks an access phase takes 3 to 8 ``pclk`` cycles, so with the setup
phase a register access takes 40 to 90 ns. A transfer that starts during
a main reset, or is open when one begins, ends with ``apb_pslverr``.

Scan
----

The block has nine scan chains on the east edge, ``scan_in[8:0]`` and
``scan_out[8:0]``, with one ``scan_en``. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``pclk``, and both clocks shift at 10 ns. ``scan_en`` also
opens every clock gate, so every flop shifts. It must be held low in
functional operation.

Every flop is an ASAP7 ``SDFH``, whose only output is inverting, so data
inverts at each stage. The expected output of a chain follows from the parity
of its length. The chain lengths and order come from the scan-inserted
netlist. They are measured at scan insertion and are not fixed here.

Hand-off views
--------------

The views are built by ``make views`` from the final routed database and
written to build/views/. They are generated files and are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of the block. The kit has no layout of ``fakeram7_2048x39``,
       so the eight macros are empty cells of that name, to be filled from
       the memory's own layout at chip level.
   * - LEF
     - Abstract with pins on their edges, routing obstructions on M1 to M7
       and the ``VDD`` and ``VSS`` mesh on M8 and M9
   * - Liberty
     - Timing models of the block's ports at the slow and the fast corner
       (``apurimac_l2_slow.lib``, ``apurimac_l2_fast.lib``), each written in
       a session with only its own corner loaded, from the final SDC without
       its ``set_driving_cell`` commands, so that the chip level adds its
       own drivers once. Written from run 25's final database (routed
       without the ECO's repair): 1,256 port pins in each; clock to
       ``core0_rsp_data[0]`` 387 ps at SS (0.63 V, 100 C) and 250 ps at FF
       (0.77 V, 0 C) into 1.44 fF
   * - Netlist
     - Final Verilog netlist with scan chains and clock tree
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

Power
-----

The supply nets are ``VDD`` and ``VSS``, at 0.63 V at the slow corner and
0.7 V at the typical corner. Signals stay on M1 to M7, and M8 and M9 carry the
block's power mesh.

The IR-drop analysis assumes that the mesh is fed from bump sites over the
block on a staggered 50 um grid for each rail on M9. The chip must feed it at
those sites or more densely. The block takes the whole 3% drop limit for
itself, because it is flat. Where the chip's own grid sits between the bumps
and the block, that drop adds to the block's and the limit has to be shared
between the two levels.

The expected power is about 70 mW at the typical corner, of which 32 mW is
the macros. This is an estimate.

Figures that rest on the SRAM model
-----------------------------------

``fakeram7_2048x39`` is an abstract SRAM model with a typical timing view
only (0.7 V, 25 C). Signoff derates it by 10% at every corner, and the
automotive setup adds 3% at the slow corner. The following figures rest on it
and are estimates:

* timing of every path into and out of a macro, including the macro read
  path in the plan,
* the macros' power, taken as 4 mW each, and with it the total power,
* the static IR drop, which is computed at that power.

No port path passes through a macro, so the block's port timing and its
Liberty view do not depend on the SRAM model.

Run 3: crossbar gates left free of the regions
==============================================

Flow: ``make place NUM_CORES=8`` with the region fix of run 1 (a gate joins a
unit only when all of its labelled neighbours belong to it) and timing-driven
global placement off. Synthesis is unchanged from run 1 (92,593 cells).

Global placement overflow fell from 9.77% of the tiles to 2.10%, repair added
about 35,000 buffers (41,000 in run 1), and the worst setup slack after
detailed placement improved from -2459 ps to -2251 ps. That is still about
twice the period. The picture (runs/layout.png) shows the cause: both
crossbars (olive) sit along the port rows at the north and south edges and in
the west column, while their inputs come from all four banks.

What the reports say
--------------------

The worst paths are of two kinds (OpenSTA, 3_4_place_resized.odb, placement
parasitics, SS with the 1.08 late derate)::

    u_bank2.gen_response[1].response.write_count[0]/QN     63.5    63.5
    _114556_/Y (AOI211x1)                                  30.3   366.4
    ... 66 wire buffers in runs ...
    u_response_crossbar.g_core[5].lock_source[3]/D               3096.2
    slack (VIOLATED)                                            -2044.3

    u_request_crossbar.older[10]/QN                         56.1    56.1
    _123470_/Y (OR3x4)                                      73.5  1001.6
    ...
    u_bank1.queue.head[1]/D                                      2752.1
    slack (VIOLATED)                                            -1700.8

The logic on either path is about ten gates, some 500 ps. The rest is wire:
the response choice of one core reads the buffer state of all four banks in
the same cycle as it locks onto a burst, and the request crossbar's
oldest-first choice reads the heads of all seven ports in the same cycle as
it writes the chosen bank's queue. The banks span 240 um and the ports sit on
opposite edges of a 277 um core, and with the 100 ps transition limit a long
wire costs about 240 ps per 100 um after repair (a BUFx3 about every 16 um),
four times the 60 ps per 100 um that the plan budgeted.

Next
----

No placement setting removes this. Both crossings need a register at the far
side of the wire, so that the choice logic of a bank or a core reads only
registers placed beside it:

* per-bank copies of the port heads, registered beside each bank queue, with
  the oldest-first choice made there;
* a response choice that reads only the crossbar's holding registers, which
  sit beside each bank's response buffers.

Each costs one cycle of latency. Together they would take an uncontended read
from 7 to 9 cycles, past the limit of 8, so one of the two must be absorbed
inside the bank pipeline (for example by moving the response choice into the
correct stage). That is an architecture change and goes through the design
review before it is made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - Global placement overflow (tiles)
     - 9.77%
     - 2.10%
   * - Instances after repair
     - 146,904
     - 140,674
   * - Utilization after detailed placement
     - 61.0%
     - 60.1%
   * - Worst setup slack, SS (ps)
     - -2459
     - -2251
   * - Total negative slack, SS (ns)
     - -4232
     - -2273
   * - Worst hold slack (ps)
     - -4.8
     - -0.6

Not run: clock tree, routing and any sign-off check on the layout.

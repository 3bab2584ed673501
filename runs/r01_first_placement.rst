Run 1: first placement of the full netlist
==========================================

Flow: ``make place NUM_CORES=8`` on the full RTL with ``PENDING_ENTRIES = 4``,
timing-driven global placement off, and placement regions that took each
unnamed gate into the unit that most of its neighbours belonged to.

Synthesis gave 92,593 cells (19,616 flops, 64 clock gates, 8 macros) and
39,589 um2 of cell area, of which 27,096 um2 is the macros. The core came
out at 276.9 x 276.5 um from 54% starting utilization.

What the reports say
--------------------

After repair_design and detailed placement the worst setup slack at the slow
corner was -2459 ps, far outside the 56 ps we aim for. Repair added about
41,000 buffers, mostly to hold the 100 ps transition limit on long wires,
and utilization rose from 54.6% to 61.0%.

The worst path runs from a response buffer of bank 2 to the lock register of
core 5's response choice. It is not deep in logic. It is long in wire: 79 of
its stages are wire buffers, in runs of eight to ten, and the path crosses
the core five times (OpenSTA, 3_4_place_resized.odb, placement parasitics)::

    u_bank2.gen_response[1].response.write_count[0]/QN    64.4   64.4
    _114556_/Y (AOI211x1)                                 21.8  237.5
    wire29066/Y ... wire29023/Y (22 buffers)             631.0  868.3
    _114614_/Y (OA211x2)                                  58.0 1261.7
    wire8356/Y ... wire8348/Y (9 buffers)                335.7 1630.1
    _114635_/Y (OA211x2)                                  54.9 1684.9
    ...
    u_response_crossbar.g_core[5].locked/D                     3468.3
    slack (VIOLATED)                                          -2421.7

The gates of the crossbar's choice have no names of their own in the flat
netlist. The region script put each of them into the region of whichever
bank or port most of its neighbours came from, so consecutive gates of one
choice were fenced into different banks' strips and the path zigzagged
between them. Timing-driven placement, which would have pulled them back,
was off.

Fix for run 2
-------------

* A gate joins a unit's region only when all of its labelled neighbours
  belong to that unit. Gates between units, which are mostly the two
  crossbars, stay free.
* Timing-driven global placement is on again. It had been turned off when its
  repair pass stalled on the 20,000 loads of ``scan_en``, which scan
  replacement now drives through a buffer tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - Synthesized cells
     - 92,593
   * - Instances after repair
     - 146,904
   * - Utilization after detailed placement
     - 61.0%
   * - Worst setup slack, SS (ps)
     - -2459
   * - Total negative slack, SS (ns)
     - -4232
   * - Worst hold slack (ps)
     - -4.8
   * - Global placement overflow (tiles)
     - 9.77%

Not run: clock tree, routing and any sign-off check on the layout.

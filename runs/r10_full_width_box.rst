Run 10: request crossbar box across the north strip
===================================================

Flow: ``make place NUM_CORES=8`` on the RTL of run 9 with the request
crossbar box widened to the whole north strip (flow/regions.tcl), which keeps
every bank's part of the strip under the 60% of CI's floorplan check. This is
the flow as committed, and CI's global placement of it reads 56 to 58% in
the four banks' parts of the north strip.

Synthesis gave 100,034 cells and global placement overflowed 1.71% of the
tiles. repair_design left 1,214 endpoints at up to about -300 ps, more than in
run 9, because the wider box spreads the crossbar, and the timing repair
(1,259 s) again ended with none left::

    [INFO RSZ-0094] Found 1214 endpoints with setup violations.
        final | 177 | 940 | 36 | 0 | 24 | -0.0% | 0.134 | 0.0 | 0.0 | 0 | u_bank1.pending.valid[1]/D

After detailed placement the worst slack is -15 ps and the total -0.09 ns,
within the 56 ps (5% of the period) that placed timing was to reach. The
worst path is the response choice's release of core 5's store acknowledge
register, whose last 260 ps are wire (3_5_place_dp.odb, placement
parasitics, SS)::

    u_response_crossbar.beat_front_valid[0]/QN                      61.4
    _121882_/Y (AND5x2)                                     39.5   576.1
    _122263_/Y (BUFx2)                                      41.2   726.4
    wire1756/Y ... wire1750/Y (7 buffers)                  293.8  1059.3
    u_response_crossbar.ack_freed[5]/D
    slack (VIOLATED)                                               -15.4

The SLVT share after the repair is 3.42% of the logic cells
(``tests/check_electrical.py``). The layout picture in runs/layout.png is
this placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Synthesized cells
     - 100,034
     - 100,034
   * - Global placement overflow (tiles)
     - 1.93%
     - 1.71%
   * - Instances after repair
     - 136,487
     - 136,465
   * - Utilization after detailed placement
     - 58.3%
     - 58.4%
   * - Worst setup slack, SS (ps)
     - -38
     - -15
   * - Total negative slack, SS (ns)
     - -0.56
     - -0.09
   * - Worst hold slack (ps)
     - -2.7
     - -2.2

Not run: clock tree, routing and any sign-off check on the layout. Hold is
repaired after the clock tree, and these figures use ideal clocks and
placement parasitics.

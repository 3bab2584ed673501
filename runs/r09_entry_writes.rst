Run 9: queue entries that load without the grant
================================================

Flow: ``make place NUM_CORES=8`` on the RTL of run 8 with one change: the
free entry at a ring queue's write pointer takes the port's head in every
cycle in which the ring is not full, so the grant from the port only moves
the pointer. The crossbar box in the north strip was still the one of runs 4
to 8, from the middle of bank 0 to the middle of bank 3.

Synthesis gave 100,034 cells and global placement overflowed 1.93% of the
tiles. repair_design left 853 endpoints at up to -231 ps, and the timing
repair over the worst fifth of them (766 s) ended with none left::

    [INFO RSZ-0094] Found 853 endpoints with setup violations.
        final | 68 | 259 | 8 | 0 | 16 | -0.0% | 0.583 | 0.0 | 0.0 | 0 | u_bank3.queue.head_upper[4]/D

Detailed placement then moved cells to legal sites and cost 39 ps. The worst
slack after it is -38 ps and the total -0.56 ns, within the 56 ps (5% of the
period) that placed timing was to reach. The worst path is the invalidation
credit of core 5, whose count register sits at the east end of the box
(3_5_place_dp.odb, placement parasitics, SS)::

    u_response_crossbar.inv_front_valid[5]/QN                      64.3
    _132171_/Y (OR4x2)                                     28.7   384.5
    _164175_/Y (AO21x2)                                    42.2   713.5
    wire7528/Y ... wire7521/Y (8 buffers)                 313.2  1026.7
    u_response_crossbar.g_inv_core[5].inv_used[1]/D              1091.1
    slack (VIOLATED)                                              -38.1

The SLVT share after the repair is 3.52% of the logic cells
(``tests/check_electrical.py``).

CI's floorplan check then found the north strip above banks 1 and 2 at 62%
after global placement, over its limit of 60%, because this box sits over
those two banks most. The box now spans the whole north strip (run 10), which
brings all four banks' parts to 56 to 58%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Synthesized cells
     - 100,499
     - 100,034
   * - Global placement overflow (tiles)
     - 1.63%
     - 1.93%
   * - Instances after repair
     - 136,297
     - 136,487
   * - Utilization after detailed placement
     - 58.2%
     - 58.3%
   * - Worst setup slack, SS (ps)
     - -250
     - -38
   * - Total negative slack, SS (ns)
     - -87
     - -0.56
   * - Worst hold slack (ps)
     - -2.3
     - -2.7

Not run: clock tree, routing and any sign-off check on the layout. Hold is
repaired after the clock tree.

Run 8: store acknowledges on credit and ring queues
===================================================

Flow: ``make place NUM_CORES=8`` with the changes listed at the end of the
run 6 record for runs 7 and 8. Run 7 held only the first group of them (store
acknowledges on credit, the fabric R and AR selects, and the placement repair
bounded to the worst fifth of the endpoints). It was stopped in its timing
repair once run 8, which holds all of them, was under way, so it has no
figures of its own.

Synthesis gave 100,499 cells. Global placement overflowed 1.63% of the
tiles. The timing repair took 692 s and ended at -192 ps, and after detailed
placement the worst slack is -250 ps and the total -87 ns on 1,669 endpoints
(3_5_place_dp.odb, placement parasitics, SS).

The paths that run 6 showed for store acknowledges, the fabric R data and the
reset of the response crossbar's north half are gone. The worst paths now are:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Cause
   * - credit count of port 5 (south port row)
     - ring entries of port 5 (north crossbar box)
     - -250
     - the grant, made at the port, enables the entry write after crossing the band
   * - bank 1 raw read register (channel)
     - bank 1 macro write data
     - -161
     - the corrected bits feed the response buffers too, and the placer put some of their gates in the south strip
   * - response holding register valid
     - acknowledge release register
     - -144
     - the response choice spread over the 180 um box
   * - bank 3 response buffer
     - response stage register
     - -102
     - the far end of the box from bank 3

The first row is new: in run 6 the queue entries loaded on the port's grant
as well, but the shift of the entries behind the front was worse. For run 9
the entry at the write pointer loads the port's head in every cycle in which
the ring is not full, so the grant only moves the pointer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - Synthesized cells
     - 99,928
     - 100,499
   * - Global placement overflow (tiles)
     - 1.68%
     - 1.63%
   * - Instances after repair
     - 135,026
     - 136,297
   * - Utilization after detailed placement
     - 58.2%
     - 58.2%
   * - Worst setup slack, SS (ps)
     - -177
     - -250
   * - Total negative slack, SS (ns)
     - -54
     - -87
   * - Worst hold slack (ps)
     - -3.1
     - -2.3

Not run: clock tree, routing and any sign-off check on the layout.

Run 4: crossbars that choose beside the banks
=============================================

Flow: ``make place NUM_CORES=8`` on the RTL of design review R19. Each port
sends to a three-entry queue of its own in the request crossbar on credit,
the response choice registers each core's pick before it crosses to the port,
invalidations go to the ports on credit, the fabric beat crosses a stage
register, the lookup stage claims response buffers beside itself, and every
unit has a reset register of its own. Both crossbars got placement regions in
the middle of their strips (``xbar_north`` and ``xbar_south`` in
flow/regions.tcl), between the port rows and the banks.

Synthesis gave 99,564 cells, 6,971 more than run 3. Most of the growth is the
21 request queue entries. The uncontended read takes 8 cycles at every port,
the fabric port included (``+test=latency``), and the workload run gives 3167
accesses per 1000 cycles.

What the reports say
--------------------

The first try stopped in global placement, because the bank regions in the
north strip had to share their room with a crossbar box 120 um wide::

    [ERROR GPL-0301] Utilization 102.465 % exceeds 100%.

The box now runs from the middle of bank 0's channel to the middle of bank 3's,
which is shallower, and the bank regions fill to 64 to 70%.

After repair_design and detailed placement the worst setup slack is -455 ps,
against -2251 ps in run 3, and total negative slack fell from -2273 ns to
-390 ns. The paths that remain are of three kinds (OpenSTA,
3_5_place_dp.odb, placement parasitics, SS):

* The response stage registers joined no unit, and the placer put those of
  the north cores beside their ports. The wire across the macro band then
  sits after the choice logic instead of after the register::

      u_response_crossbar.beat_front_valid ... (x 103 to 196, y 15)    123.7
      _122838_/Y (AO21x2)                        148.0   16.2         1172.4
      wire2040/Y ... wire2032/Y (9 buffers)      191.8  254.1         1508.4

* The multiplexers in front of the request queue entries joined no unit
  either, and sat beside port 5 in the south strip, so the queue update
  crosses the band twice (front_valid at y 273, a gate at y 6, the queue
  entry at y 271, -438 ps).
* Inside the banks, the pending table's allocation behind the directory read
  (-169 ps) and the store merge from the raw read word to the macro's write
  data (-292 ps).

A trial of ``repair_timing -setup`` on this placement (12 minutes, then
detailed placement) reached -171 ps and -196 ns, with the pending table and
the store merge as the worst paths.

Changes for the next run
------------------------

* The stage registers of the response crossbar and the invalidation push
  registers belong to their crossbar boxes.
* A gate whose every load belongs to one unit joins that unit, so that the
  logic in front of a register sits beside it.
* A port's credit counter sits with the port.
* The crossbar sees a registered copy of each bank's initialization done, and
  each port has its own copy of the port gate.
* A free pending table entry or acknowledge slot takes the lookup's fields in
  every cycle, so only its valid bit waits for the allocation decision.
* The merged word's check bits are the sum of those of the kept raw bytes, of
  the written bytes (computed a cycle earlier) and of the corrected bit, so
  the encode no longer waits for the correction.
* ``repair_timing -setup`` runs after repair_design in the placement stage
  (flow/place_repair.tcl).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Synthesized cells
     - 92,593
     - 99,564
   * - Global placement overflow (tiles)
     - 2.10%
     - 1.22%
   * - Instances after repair
     - 140,674
     - 134,745
   * - Utilization after detailed placement
     - 60.1%
     - 58.0%
   * - Worst setup slack, SS (ps)
     - -2251
     - -455
   * - Total negative slack, SS (ns)
     - -2273
     - -390
   * - Worst hold slack (ps)
     - -0.6
     - -1.1

Not run: clock tree, routing and any sign-off check on the layout.

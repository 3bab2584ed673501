Run 6: setup repair at placement
================================

Flow: ``make place NUM_CORES=8`` with the response stage registers and the
invalidation push registers in their crossbar boxes, the load rule for
unlabelled gates (with the exception of run 5), the ports' credit counters
in the port regions, registered copies of initialization done and of the
port gate, free pending entries and acknowledge slots loaded in every cycle,
the store merge that adds check bits instead of encoding the merged word,
and ``repair_timing -setup`` after repair_design (flow/place_repair.tcl).

Synthesis gave 99,928 cells. Global placement overflowed 1.68% of the tiles.
Before the timing repair the worst slack was -555 ps on 1,424 endpoints, and
the repair (935 s, all violating endpoints) ended at -155 ps::

    [INFO RSZ-0094] Found 1424 endpoints with setup violations.
        final | 112 | 1444 | 39 | 0 | 26 | -0.0% | -154.818 | ... | 938 | u_bank0.acknowledge.error[1]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

After detailed placement the worst slack is -177 ps and the total -54 ns on
875 endpoints (3_5_place_dp.odb, placement parasitics, SS). The worst paths
by start and end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Cause
   * - bank 1 acknowledge queue (north)
     - response crossbar acknowledge holding register (south)
     - -177
     - the capture decision waits for the south choice and goes back north
   * - request queue front (north box)
     - entries behind the front
     - -176
     - the choice's result selects 96 bits of every queue entry
   * - invalidation holding register
     - invalidation credit count
     - -164
     - choice and count across the 180 um box
   * - bank 0 correct stage (channel)
     - acknowledge queue error flag (north)
     - -147
     - the ECC decode and the wire up the channel in one cycle
   * - ``axi_rready``
     - fabric R data registers
     - -143
     - the R bypass select included the ready input
   * - response reset copy
     - acknowledge registers on the way to the banks
     - -124
     - one reset copy for logic in both strips

Changes for the next runs
-------------------------

* Run 7: store acknowledges are decided beside the bank on credit (the bank
  keeps a copy of which acknowledge registers are full), the R bypass select
  leaves out ``axi_rready``, the AR select uses the skid's valid bit, and the
  placement repair works on total slack over the worst fifth of the endpoints
  only.
* Run 8: the request queues are rings whose entries never move, the store
  completion is registered in the channel (a store is now acknowledged in
  cycle 11), and the north half of the response crossbar has a reset copy
  of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 6
   * - Synthesized cells
     - 99,564
     - 99,928
   * - Global placement overflow (tiles)
     - 1.22%
     - 1.68%
   * - Instances after repair
     - 134,745
     - 135,026
   * - Utilization after detailed placement
     - 58.0%
     - 58.2%
   * - Worst setup slack, SS (ps)
     - -455
     - -177
   * - Total negative slack, SS (ns)
     - -390
     - -54
   * - Worst hold slack (ps)
     - -1.1
     - -3.1

Not run: clock tree, routing and any sign-off check on the layout.

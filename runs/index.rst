Runs
====

Each row is one run of the flow on the full design at the slow corner (SS,
0.63 V, 100 C, 1.111 ns). Timing before the clock tree is with ideal clocks
and placement parasitics. A record of each run that decided something is
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Synth cells
     - Instances
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Utilization
   * - :doc:`r01_first_placement`
     - detailed placement
     - 92,593
     - 146,904
     - -2459
     - -4232
     - -4.8
     - 9.77% of tiles at global placement
     - not routed
     - 61.0%

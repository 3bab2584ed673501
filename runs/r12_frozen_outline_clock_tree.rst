Run 12: frozen RTL to the clock tree, and the post-tree slack figures
====================================================================

Flow: ``make cts NUM_CORES=8`` from a fresh checkout of commit dd66281 (the
RTL frozen at 90ca7f8), in a new build folder. The outline came from
``flow/core_size.tcl`` at 54%: a core of 280.368 x 280.800 um (53.9%) and a
die of 284.688 x 285.120 um, which commit 7412ee6 then fixed in
``flow/physical.mk``.

Synthesis, placement and the clock tree repeat runs 10 and 11 exactly at
this thread count: 100,034 synthesized cells, the same 1,214 endpoints in
placement repair, -15.37 ps and -0.09 ns after detailed placement (ideal
clocks, placement parasitics, SS), and from ``tests/check_clock.tcl`` on
4_cts.odb:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay
     - 335.5 ps
     - 218.2 ps
     - 350 ps
   * - Skew
     - 51.0 ps
     - 36.4 ps
     - 80 ps
   * - Clock transition
     - 49.5 ps
     - 44.1 ps
     - 60 ps

The two post-tree slack figures that run 11 left open are now explained.

- The tree stage's own report (-66 ps setup, -295 ps hold) is taken before
  the post-tree hook repairs timing, because the flow's repair in the tree
  step is off (``SKIP_CTS_REPAIR_TIMING = 1``). The repair inside the hook
  ended with setup at +0.05 ps and hold at +0.001 ps, after 1,140 hold
  buffers::

      [INFO RSZ-0046] Found 1049 endpoints with hold violations.
          final |       0 |    1140 |            0 |    +0.2% |   0.001 |   0.000 | ...
      [INFO RSZ-0032] Inserted 1140 hold buffers.

- A fresh session on 4_cts.odb (both corners, the constraints read again with
  the tree built, placement parasitics) reads -30.4 ps setup and -46.4 ps
  hold. That session estimates clock wires with the platform's default
  resistance, while the tree stage and ``tests/check_clock.tcl`` estimate
  the trunk on M6 and M7. The worst hold path shows it: the capture clock
  passes trunk buffers of 39 to 64 ps each, against 24 to 40 ps in the tree
  stage, and the launch and capture clocks part after the second trunk
  buffer, so the aged late derate of the slow corner, which the flow applies
  at both corners, widens the gap::

      u_bank0.array.raw[67]/CLK   256.6 (launch, early)
      u_bank0.array.raw[76]/SI    310.5 (data, two hold buffers)
      u_bank0.array.raw[76]/CLK   356.6 (capture, late)
      slack (VIOLATED)            -46.4

  The AXI input hold misses of run 11 (-38 ps here, ``axi_arlen[3]`` into
  ``u_fabric_port.u_read.burst_length[3]``) come from the same estimate.
  Neither estimate is sign-off: the routed database is timed from
  extraction, in the ECO stage and by ``signoff``.

Not run: routing. A global route of this database was started with 4 threads
and stopped during pin access, because run 13 reached the same step with more
threads.

Run 11: clock tree on the run 10 placement
==========================================

Flow: ``make cts NUM_CORES=8`` on the database of run 10, with the hooks of
flow/clock.mk. The pre-CTS hook builds the ``clk`` tree itself (leaf buffers
of up to 32 registers, the 64 clock gates and their stand-ins on ungated
leaves at one level, and a trunk from the west pin on M6 and M7 with the
doubled width and spacing rule), the stock step builds the ``pclk`` tree,
and the post-CTS hook hangs each SRAM on a leaf of its own, reads the
constraints again with the tree built and repairs setup and hold. The stage
took 7 minutes 44 seconds.

``tests/check_clock.tcl`` on 4_1_cts.odb (placement parasitics, each corner
in its own session):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay over every register and SRAM clock pin
     - 335.5 ps
     - 218.2 ps
     - 350 ps (the plan aims at 300)
   * - Skew over the same pins
     - 51.0 ps
     - 36.4 ps
     - 80 ps (the plan aims at 60)
   * - Worst clock transition
     - 49.5 ps
     - 44.1 ps
     - 60 ps
   * - Mean arrival, ungated / gated / SRAM
     - 305 / 318 / 321 ps
     - 197 / 206 / 207 ps
     -

Every register and SRAM clock pin is nine cells from the port and every
clock gate eight, so the gated and ungated branches have the same depth
(R12). The insertion delay is 36 ps over the plan's aim and 15 ps under the
limit.

The repair in the post-CTS hook found 345 setup and 1,049 hold endpoints and
inserted 1,140 hold buffers. The stage's own report gives -66 ps of setup
and -295 ps of hold. A session that loads 4_1_cts.odb and reads the
constraints again with the tree built reads -29 ps of setup and -47 ps of
hold, the worst hold being AXI inputs into the fabric port at the fast corner,
whose budget counts from the registers' mean clock arrival (261 ps) while
the fabric read registers are clocked at 354 ps. Neither figure has been
analysed further, and the two reports have not been reconciled.

Not run: routing (a trial outside the flow found that global routing
overflows with the trunk rule), the trunk's share of M6 and M7, and any
sign-off check on the layout.

Run 34: useful skew in the ECO's repair, judged on the repair's estimate
========================================================================

What was run
------------

``make eco_repair ECO_USEFUL_SKEW=1 NUM_CORES=6`` on a copy of run 30's
build (commit be237ef with ``flow/eco_skew.tcl``, ``flow/eco_repair.tcl``
and the Makefile of commit 79fab4b), so that only the extraction and the
repair ran again on run 30's routed database. Two sessions of it stopped
early and are not counted: the first on a floating-point exception in the
detailed placer (``Opendp::pointOffMacro``), which ``insert_buffer`` calls
before the placer has run once in the session (the step now runs the placer
once with every cell locked); the second was stopped by hand to leave the
scan input out of the hold test.

Why
---

All 131 endpoints that missed setup at SS in run 30's sign-off were
registers whose own outputs had more slack than the miss plus 60 ps, and
the worst path's capture clock arrived 59 ps before its launch clock in
sign-off's report, with the early and late derates (``clk_leaf_413``
against ``clk_leaf_277``). A later clock at those
registers would trade the spare slack after them for the miss before them.

Result
------

.. list-table::
   :header-rows: 1

   * - Step, on the repair's estimate
     - Run 30 (no skew)
     - Run 34 (skew)
   * - Before the repair
     - -84.6 ps setup, -19.0 ps hold
     - the same
   * - Useful skew, two rounds
     -
     - 147 BUFx2 clock buffers on 96 and 51 leaf nets; 578 endpoints
       missing setup went to 172; worst setup -82.7 ps; worst hold
       -43.8 ps
   * - Setup repair
     - +10.0 ps (222 cells resized)
     - +10.1 ps (167 cells resized)
   * - Hold repair
     - +3.0 ps (1,204 buffers)
     - -7.3 ps (1,417 buffers), left at the scan input of
       ``u_bank2.queue.head[18]`` (RSZ-0064)

The worst endpoints were not moved: a register is taken only where its
data inputs' hold slack covers the miss and the setup margin, and the
worst ones (``u_response_crossbar.g_core[3].ack_held_*``, -78 to -82 ps)
have 38 to 42 ps of hold slack. The scan inputs, left to the hold repair,
then held a hold miss that the repair could not mend.

Decision
--------

Useful skew stays off (``ECO_USEFUL_SKEW = 0``). On the estimate it reached
the same setup slack with fewer resized cells, at the cost of 147 clock
buffers, 213 more hold buffers and a hold miss. Whether its setup gain
holds after the route and extraction was not measured: the ECO's route on
this trial was not run, because it would have run beside run 32's detailed
route and the two need about 48 GB together. A test on one buffer's delay
rather than the whole miss, and a hold test that keeps the scan input, are
the next forms to try.

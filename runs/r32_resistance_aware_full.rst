Run 32: resistance-aware global routes, a second design repair and a repair on the final routes
===============================================================================================

What was run
------------

From run 30's clock-tree database, in a copy of run 30's build, at 14
threads: ``make route`` at commit 9cbe549 (``-resistance_aware`` in both
global routes of the stage, and the design repair again after the setup
repair), stopped in its detailed route; ``make route`` again at commit
71f0379 (the sizing-only setup repair on the final global routes ahead of
the detailed route, ``flow/route_resize.tcl``), which ran the route stage
alone; then ``make signoff SIGNOFF_ARGS=--record`` at commit 860b34f (the
ECO's route in a new session after each stop), which ran the ECO, the
finish, sign-off and the own checks. Synthesis, placement and the tree are
run 30's.

Global-route stage (2 h 4 min)
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 30
     - Run 32
   * - First global route
     - 0 overflow
     - 0 overflow after the router took the non-default rule off one trunk
       net, clk_branch_96_net (GRT-0273), as in run 31
   * - Design repair
     - 3,825 transition misses; 4,268 buffers, 2,463 resized (58 min)
     - 3,797; 4,183 buffers, 2,462 resized (63 min)
   * - Setup repair, from and to
     - -358.9 to -55.3 ps (1,587 endpoints at the start)
     - -131.5 to -25.0 ps (1,432 endpoints at the start, 1 at the end)
   * - Design repair again
     - not run
     - 36 transition misses; 67 buffers, 4 resized (78 s)
   * - Hold repair
     -
     - 108 buffers
   * - Full route again, estimate
     - -46.1 ps setup, -3.1 ps hold
     - -75.8 ps setup (TNS -4.35 ns, 194 endpoints), -1.4 ps hold, 46
       transition misses
   * - M6 / M7 use
     - 15.30 / 4.43%
     - 15.67 / 4.81%

The second full route undid the setup repair's last gains: its worst path
is run 30's, from ``u_bank0.gen_response[1].response.write_count[2]`` to
the response crossbar's ``response_data[339]``, through sixteen wire
buffers across the SRAM band. The transition misses at the estimate fell
from 203 (run 30's stage result) to 46.

Route stage (1 h 2 min)
-----------------------

The detailed route of the first ``make route`` was stopped in its first
iteration, since the estimate was 75.8 ps short and worse than run 30's.
``flow/route_resize.tcl`` then resized 220 cells on the final global routes
in 157 s, from -75.8 ps (317 endpoints, TNS -4.35 ns) to +10.2 ps (TNS 0),
with hold at -1.4 ps; legalization moved those cells by at most 7.5 um.
The detailed route counted 68,040, 19,815, 18,043, 1,723, 359, 96, 43, 41,
38, 38, 23, 21, 21 and 0 violations, and ended at iteration 13 with
1,478,350 um of wire and 1,734,756 vias (run 30: 0 after iteration 8 of
the same kind of count).

ECO (eco_repair 55 min, eco 54 min)
-----------------------------------

The extraction of the routed database read -80.4 ps of setup and -22.8 ps
of hold at SS, with 118 pins over the transition limit (run 30: -84.6,
-19.0 and 257). The gap between the estimate ahead of the detailed route
(+10.2 ps) and this extraction is thus 90.6 ps, where run 30's was 38.5 ps
(-46.1 against -84.6). The ECO's setup repair found 888 endpoints and
ended after its table reached iteration 1,200 at -20.0 ps (430 cells resized,
33 pin swaps; run 30's reached +10.0 ps), and the hold repair added 1,506
buffers, ending at -17.7 ps of setup and +3.0 ps of hold on its estimate.
The ECO's route stopped in its first session on two scan-enable pins of the
response crossbar (``beat_front[212]/SE`` and ``inv_push_addr[4]/SE``). The
session removed the wire of the one that it read from its log, so the
second session stopped on the other. The third converged: 11,539, 1,300,
927, 54, 8, 3, 2, 2 and 0 violations. A stop now removes the wires of every
pin that the session's log names (commit 53257a9, after this run).

Sign-off (signoff 1.6d)
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 30 (release)
   * - Setup, ``func``
     - -73.0 ps at SS (403 of 43,310 endpoints, TNS -5.98 ns), +158.8 ps
       at TT, +222.6 ps at FF
     - -31.7 ps at SS (131 endpoints, TNS -1.544 ns), +164.7, +226.8 ps
   * - Setup, ``shift``
     - +354.8 ps at SS, +597.0 at TT, +723.4 at FF
     - +334.5, +585.6, +714.0 ps
   * - Hold, both modes
     - +16.2 ps at SS, +9.4 at TT, +3.4 at FF
     - +15.6, +9.5, +2.2 ps
   * - Worst setup path
     - ``u_response_crossbar.beat_front_valid[0]`` to
       ``u_response_crossbar.response_data[59]``, ten wire buffers in a row
       inside the response crossbar
     - ``u_bank0.gen_response[1].response.write_count[2]`` to
       ``u_response_crossbar.response_data[341]``
   * - Failing endpoints by register group
     - response data 95, bank 0 ring 87, bank 1 ring 82, bank 0 head 39,
       bank 1 head 26, bank 3 ring, head and upper head 47
     - response data 47, bank 0 ring 27, bank 0 head 14, bank 3 27
   * - Data transition over 100 ps
     - 161 pins at SS, 62 at TT, 47 at FF; worst 465.1 ps at wire23698/A
     - 247, 77 and 53; worst 274.4 ps
   * - DRC, LVS, parasitics
     - DRC 0 in the judged rules (153,878 stock markers); LVS and
       parasitics pass
     - the same (147,299 stock markers)
   * - Routing
     - 0 violations
     - 1 violation (a corner spacing beside the trunk)
   * - Clock at sign-off
     - latency 281.0 ps at SS, skew 61.0 ps, port skew 19.3 ps
     - 280.9, 56.2 and 18.3 ps
   * - Power, IR drop
     - 91.6 mW at TT (52.4 mW of it the SRAMs, an estimate), drop 2.11%
     - the same
   * - Die, wire
     - 81,170 um2; 1,484,059 um
     - 81,170 um2; 1,482,422 um

The verdict is SIGNOFF FAIL: routing failed only on its pending row, which
has nothing left to excuse and is removed; slack and electrical are open.
The figures were written to ``runs/signoff.csv`` by ``--record`` and are
the record check's baseline from this run on.

The own checks passed five of six steps (SLVT 5.50% of logic cells). The
clock tree step failed: insertion 347.4 ps at SS and 245.4 ps at FF and
skew 69.4 and 55.4 ps pass, but clock transition reads 73.2 ps at SS and
69.0 ps at FF at clk_leaf_99/A and the trunk 77.9% on M6 and M7 (9,434 of
12,105 um). Insertion at SS is 4.7 ps over run 30's, with 2.6 ps left to
the limit.

What it decided
---------------

- Setup at SS is 41 ps worse than run 30's and misses at three times the
  endpoints, although every step up to the extraction read better: the
  first route, the setup repair on it, the repair on the final routes
  (+10.2 ps) and the extraction itself (-80.4 against -84.6 ps). The ECO's
  sizing repair then stopped at -20.0 ps instead of +10.0, and the result
  read 55 ps worse than its estimate, as run 30's read 42 ps worse. One
  explanation, not tested: the two sizing repairs ahead of the ECO had
  already resized 943 cells (723 and 220), so the ECO's own resize had less
  left to take on the same paths.
  The gap between the route's estimate and the extraction, 90.6 ps here,
  is the cause to trace next; it is not the signal nets' RC alone, which
  run 30 found within 8%.
- Data transition improved (161 pins at SS against 247), and routing is
  clean after the ECO's route in new sessions.
- The release stays run 30. The flow at commit 860b34f gives this run's
  figures; commit 7389d4b gives run 30's.

Run 25: first detailed route with no violation, and a whole sign-off run on it
=============================================================================

What was run
------------

Run 24's build folder, whose stages up to the global route were built from
an empty folder (``runs/r24_clean_rebuild.rst``), at commit ce15507:

- ``make route NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=10``: every stage
  up to the global route was kept (inputs unchanged), and the route stage
  ran again from run 24's 5_1_grt.odb, since its bound is part of its key;
- ``make signoff NUM_CORES=7 DETAILED_ROUTE_END_ITERATION=10 ECO_REPAIR=0``
  in the same checkout: every stage up to the route kept, the ECO placing
  fill cells only, the finish (GDS), ``signoff run signoff/apurimac_l2.toml
  -j 7`` and the project's own checks (``tests/own_checks.sh``). The target
  took 57 minutes, of which the sign-off run 37 and the own checks 6.

The ECO's repair was left out so that a whole sign-off run could be made on
this layout in the same session; its own run is recorded below.

Detailed route
--------------

Pin access 7:13, then iterations 0 to 9 at 12 threads; 1:22:46 for the
router and 1:32:14 for the stage, at a peak of 24.5 GB.

========= ========== =========
Iteration Violations Elapsed
========= ========== =========
0         66,556     22:53
1         18,378     23:31
2         16,823     17:45
3          1,639      9:30
4            471      2:38
5             84      1:08
6             26      1:19
7             20      0:37
8             20      0:31
9              0      2:44
========= ========== =========

Iteration 0 repeats run 24's count. Runs 15 and 18, on run 14's placement
with the south crossbar box packed at 65%, still had 298 violations after
iteration 12; with the box at 50% (run 19 on) the tail is gone. Wire
length 1,477,024 um (M2 227,365, M3 559,971, M4 312,327, M5 230,049,
M6 123,840, M7 23,469 um), 1,702,433 vias.

ECO and finish
--------------

The ECO read the routed database with its extracted parasitics: setup WNS
-92.4 ps, TNS -15.40 ns, hold WNS -19.9 ps, 269 pins over the transition
limit, in the flow's own view (slow corner for setup, fast for hold).
Setup on global routes had been -62.7 ps after the second global route
(run 24). With ``ECO_REPAIR=0`` it placed the fill cells only.

Sign-off
--------

``signoff run`` (signoff 1.6d) ran every check in both modes at SS, TT and
FF in 2,240 s. Its verdict, FAIL: 22 passed; failed routing and lvs; open
drc, slack, electrical and record. Routing and lvs failed only because
their pending rows named no miss any more, and both rows are removed. The
rtl check passed at its default seed (2 of 67,348 compare points rest on
random cycles); its pending row stays, since its verdict followed the seed
on earlier netlists.

============================== ============================================
Figure                         Run 25 (report.json of the sign-off run)
============================== ============================================
routing                        0 violations, 0 shorts, 0 of 133,617 signal
                               nets open
LVS                            7 of 8 items pass; the eighth was the stale
                               pending row
DRC                            2 violations of V1.S.2 (via corner
                               spacing), at (161.78, 252.35) and
                               (223.62, 251.27) um, in the 169 of 841
                               windows that the deck ran on
setup WNS, func                -92.4 ps at SS (741 of 43,310 endpoints,
                               TNS -15.26 ns), +141.7 ps at TT,
                               +209.2 ps at FF
setup WNS, shift               +334.0 ps at SS, +584.7 ps at TT,
                               +713.7 ps at FF
hold WNS, both modes           -1.8 ps at SS (2 endpoints), -8.1 ps at TT
                               (33 endpoints), -16.5 ps at FF (363
                               endpoints, TNS -1.39 ns)
data transition over 100 ps    269 pins at SS, 93 at TT, 73 at FF; worst
                               454 ps at SS at wire23698/A, then 276 ps at
                               a response crossbar flop's scan enable
load                           no pin over its limit
clock (signoff)                mean arrival 282.1 ps at SS, skew 55.1 ps,
                               transition 44.3 ps, port skew 20.0 ps
static IR drop                 1.10% on VDD, 2.11% on VSS (at most 3%)
power, test=workload at TT     91.5 mW, of which SRAM macros 52.4 mW
                               (estimate: the macro's Liberty view)
utilization                    59.6% of the core, 132,723 placed cells
die                            284.688 x 285.120 um, 81,170 um2
============================== ============================================

The worst setup path at SS runs from bank 3's acknowledge queue head to a
response crossbar flop of core 3; the worst hold miss at FF is a scan path
between two of bank 1's directory groups, and at SS and TT a scan path in
bank 0's read-data registers. Each mode's and corner's worst paths are in
``runs/r25_worst_paths.txt``.

The worst transition, wire23698/A, is the input of a wire-repair buffer at
(139.3, 226.0) um, driven by a BUFx6f at (156.2, 172.8) um: a net of about
70 um from the channel beside bank 2's west SRAM to the north strip.

Own checks (second half of ``make signoff``): 5 passed, 1 failed. The
four-state reset run, the floorplan and scan check, the scan shift through
all nine chains of the final netlist and the SLVT share (5.57% of logic
cells, 5.51% of all standard cells) passed. ``tests/check_clock.tcl`` on
the routed database:

=================== ============== ============== =========
Figure              SS             FF             Limit
=================== ============== ============== =========
insertion           341.4 ps       240.0 ps       350 ps
skew                62.6 ps        49.9 ps        80 ps
clock transition    68.5 ps (miss) 64.3 ps (miss) 60 ps
trunk on M6/M7      78.0% (miss)   78.0% (miss)   95%
=================== ============== ============== =========

Both transition misses are at clk_leaf_99/A. After iteration 0 (run 24)
the same tree read 329.1 ps, 57.2 ps, 54.3 ps and 89.6%: the router's
later iterations moved trunk wire off M6 and M7. On the final database the
308 trunk nets carry 4,948 um on M6, 4,499 um on M7, 1,335 um on M4,
878 um on M5, 299 um on M3 and 151 um on M2; 196 nets have more than 5 um
off M6/M7, the most 43.0 um (clk_trunk_84_net).

Decision
--------

This layout is the first one routed clean. What stays open on it is
timing (setup at SS in func, hold at every corner), the transition misses
of data and clock, the trunk share and two via-spacing markers. The ECO's
repair on this database is the next step.

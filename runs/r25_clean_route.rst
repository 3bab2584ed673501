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

ECO with its repair
-------------------

``make eco NUM_CORES=7|8 DETAILED_ROUTE_END_ITERATION=10 ECO_REPAIR=1`` on a
copy of the build folder after the route, four times, each try mending
what stopped the one before:

========================= ===================================================
Try (commit)              Where it stopped
========================= ===================================================
1 (c6954f6)               repair session, global route, seven threads:
                          ORD-2018 in
                          sta::ArrivalVisitor::enqueueRefPinInputDelays,
                          then signal 6
2 (bac30ec, timer on one  ECO session, first timing update, one thread:
thread)                   ORD-2018 in the same place
3 (a888443, constraints   repair session, setup repair, iteration 180:
read once)                GRT-0229 (an edge usage of 65535); the worst
                          slack swung between -44 and -282 ps as changed
                          nets were routed again
4 (c525b9a, setup repair  ECO session, detailed route, 1:21 into
by sizing only,           iteration 0: DRT-1231, no access point on the scan
``ECO_REPAIR_ITERATIONS`` enable pin of u_response_crossbar.beat_front[212],
= 400)                    a flop in the south crossbar box whose nets the
                          repair had not touched; the retry did not start,
                          since the router's error carries only its code
========================= ===================================================

Try 2 showed that the crash of try 1 did not come from the threads: the
session had read the flow's 5_1_grt.sdc and then the constraints file over
it, and both hold the port budgets as input delays with reference pins.
From try 3 on the constraints are read once (``flow/eco_load.tcl``), and
the crash has not come back.

Try 4's repair session, by the ECO's own timer with the extracted
parasitics on the nets that it did not touch:

- before: setup -92.4 ps (1,058 endpoints), hold -19.9 ps (1,340 endpoints
  within the 3 ps margin), 269 transition misses;
- setup repair, 423 iterations: 550 cells resized, 460 of them to a faster
  threshold voltage, and pin swaps on 26; setup -11.4 ps, estimated;
- hold repair: 1,343 buffers; hold +3.0 ps and setup still -11.4 ps,
  estimated;
- changes: 1,343 new cells and nets, 516 new masters, 49 cells moved by
  legalization, 6,775 pin connections. The ECO session removed the wires
  of 2,599 nets and had 3,942 nets to route.

Try 4's changes were then applied and routed by a copy of ``flow/eco.tcl``
at commit 2022771, whose route retries on a pin without an access point,
with the extraction and the repair session left out and their outputs of
try 4 kept (the copy is not in the repository, and its result is not a
stage of ``make``), at 14 threads:

- the route stopped once on the same pin; the wire of its net (net15720,
  12 scan enable pins) was removed and the route run again;
- iterations 0 to 9 left 10,600, 951, 726, 53, 24, 14, 11, 11, 5 and 5
  violations (24:11 for the router). The five are in the north strip
  above bank 1's west SRAM, x 87-97 um, y 246-250 um: an M6 short between
  two signal nets, a V4 cut spacing between a directory group's gated
  clock and a leaf clock net, and three M7 shapes of clk_branch_97_net;
- the finish's report (``do-finish do-gds`` run by hand on that database):
  setup -57.8 ps (224 endpoints, TNS -4.41 ns), hold -2.6 ps (11
  endpoints), 240 transition misses, in the flow's own view. The repair's
  estimate had been -11.4 ps: the 3,942 nets routed again came out slower
  than their global routes.

A whole ``signoff run signoff/apurimac_l2.toml -j 14`` on that GDS (by
hand, not through ``make signoff``):

============================== ============================================
Figure                         Run 25 with the ECO's repair
============================== ============================================
setup WNS, func                -57.8 ps at SS (224 of 43,310 endpoints,
                               TNS -4.41 ns), +158.3 ps at TT, +219.7 ps
                               at FF; shift +334.0 ps at SS
hold WNS                       -1.6 ps at FF in both modes (2 endpoints);
                               +13.1 ps at SS, +7.5 ps at TT
static IR drop                 2.11% on VSS
data transition over 100 ps    240 pins at SS, 97 at TT, 77 at FF; worst
                               461 ps at wire23698/A
LVS                            1 short (_008681_ to net14758) and 1 open
                               (clk_branch_97_net: clk_leaf_563/A does not
                               reach clk_leaf_566/A), the router's five
                               violations
routing                        1 open, 1 short and 361 rule markers
                               (M6 spacing 336, M7 spacing 20, M6 corner
                               spacing 2, M7 minimum area 2, M6 end of
                               line 1), where the router counted 5;
                               318 of the 363 lie in the north strip
                               (y over 225 um), and 362 name a clock net
                               (without the repair: none)
parasitics                     fails on the open clock net
DRC                            the same 2 V1.S.2 markers in the same 169
                               windows
============================== ============================================

The project's own checks on that database (``tests/own_checks.sh``, by
hand): the four-state reset run, the floorplan and scan check, the scan
shift through all nine chains and the SLVT share (5.84% of logic cells,
5.75% of all standard cells) passed. ``tests/check_clock.tcl`` failed: one
clock driver's net, the open clk_branch_97_net, has no full parasitics,
so insertion, skew and transition were not measured, and the trunk share
read 77.7% (9,411 of 12,105 um).

Decision
--------

Run 25 without the ECO's repair is the first layout routed clean, and the
one that ``make signoff`` built end to end. With the repair, setup at SS
went from -92.4 to -57.8 ps and hold at FF from -16.5 to -1.6 ps, at the
cost of an open clock branch net, a short and 361 routing rule markers
(the router counted five violations). Next: the ECO stage run through ``make`` with the retry on pins
without access, a second ECO round from its extracted result (the repair's
estimate was 46 ps better than the routed result), the routing of the
trunk held on M6/M7 through the detailed router's later iterations, and the
transition misses.

Run 35: the build of the changed RTL from an empty build folder
===============================================================

What was run
------------

A fresh clone of commit 287fc0b with an empty build folder, then ``make
signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` and ``make views
NUM_CORES=14``, started at 18:33. The commit holds the RTL change of commit
67b8d82 (a bank's injection done pulse names the INJECT setting that it
used) and the route without resistance-aware layer assignment and without
the sizing on the final global routes (``ROUTE_RESISTANCE_AWARE`` and
``ROUTE_RESIZE`` at their default of 0), which is run 30's route plus the
second design repair and the ECO's route in new sessions. The testbench of
commit 6458b7f ran at the same time on the same machine, at most eight
threads, and a CI check at four.

The session stopped during the ECO's hold repair. The build folder held
every stage up to the detailed route, so the build went on from it in the
next session: the clone was moved to commit b5117f9, which changes the
testbench, the pending rows and documents but no file of the flow's stage
keys, and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` and ``make
views NUM_CORES=14`` ran again at 00:07. The stage keys of synthesis to the
detailed route matched, so those stages were not run again; the ECO's
repair ran again from its start, since it had not ended. Beside it ran only
the diagnosis sessions of this record, from the last minutes of ``make
views``: the clock check on two earlier databases (four threads) and one
timing report (one thread).

The sign-off verdict is SIGNOFF OPEN: every check passes except the two
pending items, setup at SS in ``func`` (-76.6 ps) and data transition (135
pins at SS). The own checks fail on the clock tree.

Stage times and results
-----------------------

============================ ========== ========== ========================================
Stage                        Run 35     Run 30     Result (run 35; run 30)
============================ ========== ========== ========================================
Synthesis                    2:42       2:21       100,341 cells; 100,034
Placement repair             1:21:43    1:03:01    setup -378.7 to -14.1 ps (ideal clocks);
                                                   -365.2 to -1.9 ps
Clock tree                   14:09      11:01      setup -76.9 ps after the tree (TNS
                                                   -20.6 ns); -73.75 ps; 1,375 hold buffers
Global route with repair     1:43:10    1:35:39    first route 4 minutes, no overflow;
                                                   ``repair_design`` 69 minutes (3,907
                                                   misses, 4,298 buffers); setup repair
                                                   -298.9 to -8.4 ps (run 30: -21.8);
                                                   design repair again, 51 misses, 118
                                                   buffers; 93 hold buffers; second full
                                                   route -142.5 ps (run 30: -46.1), hold
                                                   -4.7 ps (run 30: -3.1), 40 transition
                                                   misses, no overflow
Detailed route               1:06:12    59:15      0 violations after iteration 13 (run
                                                   30: iteration 8), peak 25.5 GB
ECO extraction               about 8               setup -153.9 ps, hold -34.8 ps, 114
                                                   transition misses (run 30: -84.6 ps,
                                                   -19.0 ps)
ECO setup repair             about 25              -153.9 to -1.6 ps on its estimate, 719
                                                   cells resized (run 30: +10.0 ps)
ECO repair, whole stage      45:00                 second session; hold repair to +3.0 ps on
                                                   its estimate, 1,823 buffers
ECO route and fill           1:22:00               four sessions: three stops on a pin
                                                   without an access point, then 0
                                                   violations
Finish and GDS               11:00                 finish report -76.6 ps
Sign-off run                 about 45   51         SIGNOFF OPEN (run 30: SIGNOFF FAIL)
Own checks                   about 12              five of six pass; clock tree fails
``make views``               about 9               every view written, each hand-off SDC
                                                   loads alone with no warning
============================ ========== ========== ========================================

The times of the last six rows are from the second session. To the GDS the
two sessions took about 6 hours 58 minutes of running (18:33 to 23:13 to
the detailed route, then 00:07 to 02:25), not counting the 35 minutes of
ECO repair that the stop cut short, against run 30's 5 hours 51 minutes.
The ECO's route in four sessions took 1 hour 22 minutes of it.

The placement repair ran its 20% of the violating endpoints (298 of 1,491)
and stopped on ``RSZ-0062`` at -14.1 ps, with 78 endpoints over. Run 30's
repair reached -1.9 ps in 18 minutes less. The RTL change adds 13 flops
(three in each bank and one in the control unit), but synthesis gave 307
more cells than run 30, so the netlists differ well beyond the change, and
the repairs meet a different set of paths.
Its first route ran extra iterations to remove overflow, took 4
minutes (run 30: 16) and ended with no overflow.

The setup repair on the first global route reached -8.4 ps, better than
run 30's -21.8, but the whole design routed again read -142.5 ps. The worst
path in the stage's report on the first route, before its repair
(-100.6 ps), runs from the request crossbar's queue 2
entry (``u_request_crossbar.g_queue[2].entry_bank[0][3]``) to its age
matrix (``u_request_crossbar.older[34]``), through 18 wire buffers in
five chains, so the crossbar's choice logic spans the die. The second
route uses M6 for 15.4% and M7 for 4.3% of their capacity, against 51.5%
on M3.

The detailed route's violations went 63,839, 16,079, 14,813, 1,247, 214,
62, 40, 22, 13, 13, 2, 1, 1 and 0. The ECO's extraction of the routed
database read 11.4 ps worse than the second global route's estimate, where
run 30's read 38.5 ps worse and run 32's 90.6 ps. Its setup repair, which
only resizes cells and swaps threshold voltages and pins, took the
worst slack from -153.9 ps to -1.6 ps on its estimate, with 719 cells
resized (515 of them to a faster threshold voltage) and 2 endpoints left
over. Its hold repair then began on 1,901 endpoints.

The ECO's repair in the second session read the same figures as in the
first up to the hold repair, which took the estimate to +3.0 ps of hold
with 1,823 buffers, and left setup at -1.6 ps on the estimate. The ECO's
route stopped three times on a pin without an access point, each time on a
scan input of a register (``u_request_crossbar.g_queue[6].entry[0][79]``,
``u_request_crossbar.g_queue[3].entry[0][6]`` and
``u_bank2.directory.gen_group[2].vector_inverted[44]``); each time that
net's wire was removed and a new session routed again, and the fourth
session ended with 0 violations.

Sign-off
--------

``signoff run`` on the final database (``make signoff``), version 1.6d:
SIGNOFF OPEN, 25 checks passed; open: ``slack`` and ``electrical``, both
only on their pending items. ``runs/signoff.csv`` now holds this run's
figures (``--record``).

======================= ================================== ==================================
Check                   Run 35                             Run 30 (release, RTL before the
                                                           change)
======================= ================================== ==================================
Setup, SS, ``func``     -76.6 ps, 261 of 43,328            -31.7 ps, 131 endpoints, TNS
                        endpoints, TNS -2.979 ns           -1.544 ns
Setup, TT and FF        +155.9 ps and +219.1 ps            +164.7 ps and +226.8 ps
Setup, ``shift``        +376.7 ps at SS                    +334.5 ps at SS
Hold                    +13.6 ps at SS, +6.7 ps at TT,     +15.6, +9.5 and +2.2 ps
                        +2.7 ps at FF, both modes
Data transition         135 pins at SS, 47 at TT, 27 at    247, 77 and 53 pins, worst
                        FF, worst 167.8 ps at wire9755/A   274.4 ps
Capacitance, port       pass (worst 7.1 fF of 23.04 at FF) not recorded item by item
buffers
Clock transition at     51.2 ps at TT, 0 of 21,424 pins    40.5 ps
register pins           over
Port skew, ``clk``      28.3 ps at SS (limit 55.6)
Routing                 0 violations, 0 opens, 0 shorts    1 violation
DRC, LVS, parasitics    pass                               pass
IR drop                 2.11% (14.7 mV) on VSS, 1.17% on   2.11% (14.75 mV)
                        VDD (estimate: SRAM model)
Power at TT, workload   91.2 mW, 52.4 mW of it the SRAMs   91.6 mW
                        (estimate: SRAM model)
Wire length             1,470,226 um
Cell area               19,701 um2
======================= ================================== ==================================

The worst setup path at SS (``runs/r35_worst_paths.txt``, written by
``flow/worst_paths.py`` from the sign-off run's reports) is the same one
that led the first global route's report: from the request crossbar's
queue 2 entry ``g_queue[2].entry_bank[0][3]`` to its age matrix bit
``older[41]``, with 1.12 ns of data path, 17 of whose cells are wire
buffers in five chains. The path stays in the north strip (y from 250 to
277 um) but crosses the die's width three times: the start is at x = 240
um, the logic goes west to x = 73 um, back east to x = 240 um, and ends at
x = 120 um (cell locations read from the final database). Its launch
clock arrives 307.1 ps after the edge and its capture clock 276.6 ps, both
through five trunk buffers. Run 30's worst path was from a bank's response
buffer to the response crossbar; in run 35 the request crossbar's age
matrix leads instead.

Own checks
----------

``tests/own_checks.sh``: the four-state reset simulation, the floorplan and
scan targets on a legal copy of the global placement, the scan shift of
all nine chains on the final netlist and the SLVT share (6.08% of logic
cells, 6.12% of all standard cells) pass. The clock tree check fails:

============================ ================= ================== =============
Figure (tests/check_clock)   SS                FF                 Limit
============================ ================= ================== =============
Insertion                    384.2 ps          279.2 ps           350 ps
Skew                         86.8 ps           75.4 ps            80 ps
Clock transition             82.2 ps at        80.3 ps at a clock 60 ps
                             clk_trunk_47/A    gate's CLK pin
Trunk on M6/M7               77.6% (9,721 of   77.6%              at least 95%
                             12,534 um)
============================ ================= ================== =============

The same check on the database after the clock tree stage (placement
estimate) read 340.7 ps of insertion, 49.3 ps of skew and 57.1 ps of
transition at SS, all within their limits, and on the detailed route before
the ECO 384.2 ps, 86.9 ps and 82.5 ps, so the ECO did not cause the misses:
routing did. The latest sinks are behind the directories' clock gates
(6,144 gated sinks, 303.4 to 384.2 ps at SS; ungated 297.3 to 362.8 ps).
A timing report of the clock path to a register of
``u_bank2.directory.gen_group[9]`` (slow libraries, the flow's final
parasitics) shows that group's clock gate driven straight from a trunk
net (``clk_trunk_66``, three loads, 28.4 fF) with 63.2 ps of transition at
its CLK pin, and 19.1 ps of wire delay from ``clk_root_1`` to
``clk_trunk_90`` alone. Of the 64 directory gates, three read over 60 ps at
CLK in that session (bank 2 groups 5 and 9 at 81.4 and 81.9 ps, bank 3
group 9 at 67.9 ps); the rest read 22.5 to 62.7 ps. Why the routed trunk
nets to these gates came out so much slower than in run 30 was not traced.

Views
-----

``make views`` wrote the GDS, the database, the netlist, the SPEF, the
abstract LEF (``SIZE 284.688 BY 285.12``, 1,256 pins), the Liberty models
at SS and FF (1,256 pins each, each from a session of its own) and the four
constraints files, each of which ``tests/check_views_sdc.sh`` loaded alone
with no warning. The views were not otherwise read through.

Not done
--------

``signoff run --release`` was not run, since two items are open and the
release bars allow none. Which of the netlist's changes moved the global
route's estimate from run 30's -46.1 ps to -142.5 ps, and the routed
clock trunk's extra delay to the directories' gates, were not traced.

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

The build was stopped during the ECO's hold repair, so this record gives
the stages that had ended. It has no sign-off verdict.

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
============================ ========== ========== ========================================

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

Not done
--------

The build was stopped during the ECO's hold repair, so the ECO's route,
the GDS, the sign-off run, the own checks and the views were not run. The build folder holds every stage up to the detailed route, and
``make signoff`` on it goes on from the ECO. If the folder is lost, the
build must start again from synthesis. Which of the netlist's changes
moved the global route's estimate from run 30's -46.1 ps to -142.5 ps was
not traced.

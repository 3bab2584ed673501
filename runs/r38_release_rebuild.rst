Run 38: the release database built again
=========================================

What was run
------------

A fresh clone of commit 7389d4b (release 1.0's RTL, constraints and
flow) with an empty build folder and ``make finish NUM_CORES=14``, as run
30 was built. It is the start of the ECO that carries both INJECT changes
to the release database, whose clock tree met insertion and skew (run 37).
Two to four one-thread sessions and a CI check at four threads ran beside
it for its first hour.

Results so far
--------------

======================== ================== ================== =========
Stage                    Run 38             Run 30             Time
======================== ================== ================== =========
Synthesis                100,034 cells      100,034 cells      2 min
Placement repair         24,019 buffers;    24,019 buffers;    1:08:56
                         setup -1.910 ps    setup -1.910 ps
Clock tree               setup -73.749 ps   setup -73.75 ps    11:18
                         after the tree     after the tree
======================== ================== ================== =========

The stages repeat run 30's figures exactly so far.

Not done
--------

The global route with its repair was running when this record was
written, and the end of the session stops it. So the routed
database, the frozen design's timing ECO, the GDS and sign-off have not
run. The stage outputs stay in the build folder.

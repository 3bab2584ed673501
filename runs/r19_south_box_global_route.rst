Run 19: the south crossbar box at 50%, from placement to global route
=====================================================================

Flow: ``make grt NUM_CORES=3`` at commit 80682b4 (placement inputs those
of commit fec22a3, as in run 17), in run 17's build folder, so that
synthesis and the floorplan were kept and the flow started at global
placement. Three threads only, beside run 18's detailed route at twelve.
This is run 17 done again to its end; run 17 was stopped in its
placement repair.

============================== ==================== ====================
Step                           Run 14               Run 19
============================== ==================== ====================
global placement               308 s                12:03 (3 threads)
placement repair, start        -330 ps (run 13)     -365.2 ps, 1,802 ends
placement repair, end          +0.134 ps            -1.9 ps, 1 endpoint
placement repair, time         1:30                 2:21 (3 threads)
setup repair after the tree    -66.3 to +0.052 ps   -73.3 to +0.244 ps
hold repair after the tree     -36.0 to +0.001 ps   -45.1 to +0.001 ps
first global route             no overflow,         no overflow,
                               1,679,850 um         1,696,929 um
repair on global routes, start -163.5 ps, 994 ends  -216.8 ps, 922 ends
============================== ==================== ====================

Times and slacks are from the stage logs (3_3_place_gp, 3_4_place_resized,
4_1_cts, 5_1_grt); run 14's are from its build folder.

Density after placement (``flow/density_map.py`` on 3_place.odb, 5 um
squares):

============================== ======== ========
Figure                         Run 14   Run 19
============================== ======== ========
squares above 70%              312      251
squares above 80%              107      71
squares above 90%              11       14
most signal pins in a square   713      565
densest squares                south    north
============================== ======== ========

The south crossbar box is no longer the densest place: run 14's densest
squares were at y 10-15 um (x 90-195 um), where run 15's router stalled;
run 19's are at y 270 um (x 225-265 um and x 25 um), in the north strip,
and at y 240-245 um. Whether the north strip holds the router's tail
instead is the question for the detailed route.

At this record the repair on global routes was still running: -32.3 ps
(TNS -3.94 ns) after 1,000 iterations, against run 14's +0.199 ps at the
end of that repair. The stage saves 5_1_grt.odb when it ends, and the
next detailed route starts from it.

Run 16: south crossbar box over the whole strip, stopped at placement repair
=========================================================================

Flow: ``make grt NUM_CORES=14`` at commit a575e60, in a build folder of
its own, from synthesis. The change against run 14: the south crossbar
box of ``flow/regions.tcl`` spans the south strip from the west column to
the east edge, as the north box does, packed at 50%
(``xbar_south 8962 instances, 50.0% of (11.2 8.9) (280.4 18.6)``).

At global placement the south strip left the densest squares
(``flow/density_map.py`` on 3_3_place_gp.odb, 5 um squares):

============================== ======== ========
Figure                         Run 14   Run 16
============================== ======== ========
squares above 70%              10       17
densest square                 76.4%    77.1%
where                          south    north
most signal pins in a square   626      538
============================== ======== ========

The repair after placement then started from a much worse timing than
run 13's, on the same netlist (placement repair log, before the first
move)::

    run 13:  0* | ... | -329.824 |  -32491.0 | -123145.3 | 1214 | u_response_crossbar.g_core\[3\].ack_held_tag\[13\]...
    run 16:  0* | ... | -746.055 | -109118.3 | -281563.9 | 1726 | u_response_crossbar.response_data\[335\]...

The response data registers of the crossbar sit in its box, and with the
box stretched over 269 um many of them lay far from the banks that feed
them. The run was stopped in the repair: a placement that starts 416 ps
further from the period is not worth the repair time and would cost
routing resources.

Decision: the south box keeps its span between banks 0 and 3 and is
packed at 50% (commit fec22a3, run 17).

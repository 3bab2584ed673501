Run 17: south crossbar box at 50% in its old span (in progress at this record)
===========================================================================

Flow: ``make grt NUM_CORES=14`` at commit fec22a3, in run 16's build
folder, so that synthesis and the floorplan (inputs unchanged) were kept
and the flow started at global placement. The change against run 14: the
south crossbar box keeps its span between banks 0 and 3 and is packed at
50% instead of 65%
(``xbar_south 8962 instances, 50.0% of (42.1 8.9) (224.1 23.3)``, 14.4 um
deep instead of 11.0).

Global placement took 567 s (run 14: 308 s). Its routability mode
inflated cells by 6.88% (run 14: none) and ended at a weighted congestion
of 1.199 (run 14: 1.356).

The repair after placement started from (placement repair log, before
the first move)::

    run 13:  0* | ... | -329.824 | -32491.0 | -123145.3 | 1214 | u_response_crossbar.g_core\[3\].ack_held_tag\[13\]...
    run 17:  0* | ... | -365.208 | -45859.2 | -199072.5 | 1802 | u_response_crossbar.g_core\[4\].ack_held_tag\[13\]...

The worst path is of the same kind as run 13's, 35 ps worse; the total is
worse by 76 ns over 588 more endpoints. repair_design before it inserted
24,008 buffers and resized 7,050 cells (run 16: 24,750 and 7,153).

After 450 iterations of the timing repair the worst slack was -123.8 ps
(TNS -93.9 ns over the same 1,802 endpoints)::

    450* | 72 | 332 | 29 | 1 | 19 | -0.0% | -123.824 | -23387.0 | -93891.2 | 1802 | u_bank0.queue.head\[36\]$_DFFE_PP_/D

The run was still in the timing repair at the end of this record, so its
placement, tree and route figures are not known yet. What decides it is
the density that the south box reaches after repair and the tree
(``flow/density_map.py``; run 14's global-route database had 135 squares
above 80% and 17 above 90%) and then the detailed router's tail.

Run 19 builds the same placement again, from global placement to the
global route (``r19_south_box_global_route.rst``).

Run 13: make signoff from a clean checkout, lost at global routing
=================================================================

Flow: ``make signoff NUM_CORES=10`` from a fresh clone of commit 671deee (RTL
frozen, outline fixed), in a new build folder. After the clock tree the run
was stopped and resumed with ``make signoff NUM_CORES=14``, so that global
and detailed routing had more threads; the stage keys do not include the
thread count, and the stages before were kept.

Stage times: synthesis 4:57, floorplan about 5 minutes, global placement
8:17, placement repair 1:29:55, detailed placement 7:01, clock tree 15:28,
global route 1:13:17 (failed). Synthesis, placement and the clock tree gave
the figures of run 12 (-15.37 ps and -0.09 ns after detailed placement,
1,140 hold buffers in the tree stage), so 10 threads and 8 threads give the
same result up to there.

Global routing
--------------

The first global route, with the trunk on M6 and M7 under its 160 nm rule,
ended without overflow after 8 extra iterations (pin access 797 s, route
407 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1371065        480934           35.08%             0 /  0 /  0
    M3             1851159        917179           49.55%             0 /  0 /  0
    M4             1426273        428076           30.01%             0 /  0 /  0
    M5             1672096        401260           24.00%             0 /  0 /  0
    M6             1485791        229585           15.45%             0 /  0 /  0
    M7             1328373         69932            5.26%             0 /  0 /  0
    Total          9134757       2526966           27.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1679850 um

So the trunk rule does not make global routing overflow on this placement,
which the trial of run 11 had feared.

The stock repair on global-route parasitics then ran: repair_design for
1,430 s (1,294 buffers, 181 resized), and repair_timing for 1,599 s, which
took setup from -169 ps over 1,027 endpoints to +0.155 ps and inserted 102
hold buffers::

    [INFO RSZ-0094] Found 1027 endpoints with setup violations.
        final |     211 |     503 |       58 |      3 |    52 |    -0.0% |    0.155 |   -76452.7 |        0.0 |      0 | ...
    [INFO RSZ-0046] Found 93 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 102 hold buffers.

The incremental route of the changed nets after that repair failed::

    global_route -end_incremental ...
    [ERROR GRT-0116] Global routing finished with congestion.

The stock step writes no database on that failure, so the whole stage was
lost. The incremental route cannot move the nets that are already routed,
and the first route had needed 8 extra iterations to clear its overflow, so
the regions were full. The fix (commit 6bc15bc) skips the stock repair, runs
the same repair in a post-route hook, and routes the whole design again
after it; global and detailed routing are now two stages, so that a
detailed route that is stopped starts again from the saved global route.

Not reached: detailed routing, the ECO, GDS, ``signoff run`` and the
project's own checks on a layout. The worst setup path after the repair on
global routes was in the response choice (``u_response_crossbar``), as in
placement.

Run 14: global route with the repair in a hook and a full route after it
=======================================================================

Flow: ``make grt NUM_CORES=14`` at commit 6bc15bc, on the clock-tree
database of run 13 (its stages up to the tree were kept, their inputs being
unchanged). The stock repair on global routes is off, and
``flow/route_repair.tcl`` repairs and then routes the whole design again. The
stage took 1:22:23 and wrote 5_1_grt.odb.

The first route, before the repair, equals run 13's (pin access 796 s,
route 422 s, no overflow). The repair in the hook:

- repair_design, 1,360 s: 1,294 buffers, 181 cells resized;
- repair_timing, 1,328 s: setup from -169 ps over 994 endpoints to
  +0.199 ps, then 99 hold buffers for 90 endpoints::

      [INFO RSZ-0094] Found 994 endpoints with setup violations.
          final |     178 |     481 |       48 |      0 |    31 |    -0.0% |    0.199 |   -76452.7 |        0.0 |      0 | ...
      [INFO RSZ-0046] Found 90 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 99 hold buffers.

The full route after the repair had no overflow either::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1371178        483551           35.27%             0 /  0 /  0
    M3             1851159        915196           49.44%             0 /  0 /  0
    M4             1426273        427007           29.94%             0 /  0 /  0
    M5             1672096        401690           24.02%             0 /  0 /  0
    M6             1485791        227445           15.31%             0 /  0 /  0
    M7             1328373         70329            5.29%             0 /  0 /  0
    Total          9134870       2525218           27.64%             0 /  0 /  0

With the parasitics of that new route the worst slack is -42.6 ps for setup
and -11.5 ps for hold (both corners in one session, slow derates at both, as
the flow times them). The full route moved wires that the repair had timed,
which is the price of not routing incrementally. These misses are left to
the ECO on the extracted routed database, which repairs with margins of
10 ps.

Not finished: detailed routing. ``make route NUM_CORES=14`` was started on
this database and stopped in track assignment; its pin access took
14:31 (2:34:45 of CPU time), as long as the global router's own. The
5_1_grt.odb and its stamp stay in the build folder, so the next
``make route`` starts from them if the folder is kept.

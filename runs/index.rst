Runs
====

Each row is one run of the flow on the full design at the slow corner (SS,
0.63 V, 100 C, 1.111 ns). Timing before the clock tree is with ideal clocks
and placement parasitics. A record of each run that decided something is
beside this table.

``signoff.csv`` holds the main figures of run 35's sign-off run, written by
``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``); sign-off's
record check compares each run with them.

``m01_protocol_models.rst`` records a run of the protocol models
(``make model``), which are not flow runs and have no row below.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Synth cells
     - Instances
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Utilization
   * - ``r01_first_placement.rst``
     - detailed placement
     - 92,593
     - 146,904
     - -2459
     - -4232
     - -4.8
     - 9.77% of tiles at global placement
     - not routed
     - 61.0%
   * - ``r02_timing_driven_placement.rst``
     - global placement (stopped)
     - 92,593
     -
     -
     -
     -
     -
     - not routed
     -
   * - ``r03_free_crossbar_gates.rst``
     - detailed placement
     - 92,593
     - 140,674
     - -2251
     - -2273
     - -0.6
     - 2.10% of tiles at global placement
     - not routed
     - 60.1%
   * - ``r04_registered_crossings.rst``
     - detailed placement
     - 99,564
     - 134,745
     - -455
     - -390
     - -1.1
     - 1.22% of tiles at global placement
     - not routed
     - 58.0%
   * - ``r05_stage_registers_in_boxes.rst``
     - repair_design (stopped)
     - 98,955
     -
     -
     -
     -
     - 1.97% of tiles at global placement
     - not routed
     -
   * - ``r06_placement_repair.rst``
     - detailed placement, setup repaired
     - 99,928
     - 135,026
     - -177
     - -54
     - -3.1
     - 1.68% of tiles at global placement
     - not routed
     - 58.2%
   * - ``r08_ring_queues.rst`` (run 7 stopped, see there)
     - detailed placement, setup repaired
     - 100,499
     - 136,297
     - -250
     - -87
     - -2.3
     - 1.63% of tiles at global placement
     - not routed
     - 58.2%
   * - ``r09_entry_writes.rst``
     - detailed placement, setup repaired
     - 100,034
     - 136,487
     - -38
     - -0.56
     - -2.7
     - 1.93% of tiles at global placement
     - not routed
     - 58.3%
   * - ``r10_full_width_box.rst``
     - detailed placement, setup repaired
     - 100,034
     - 136,465
     - -15
     - -0.09
     - -2.2
     - 1.71% of tiles at global placement
     - not routed
     - 58.4%
   * - ``r11_clock_tree.rst``
     - clock tree, setup and hold repaired
     - 100,034
     - 137,501
     - -66 (stage report)
     - -4.6
     - -295 (stage report)
     - not routed (run 10's placement)
     - not routed
     - 58.8%
   * - ``r12_frozen_outline_clock_tree.rst``
     - clock tree, setup and hold repaired (repeats runs 10 and 11 on the frozen RTL)
     - 100,034
     - 138,632 (every instance of 4_cts.odb)
     - +0.05 (in the tree stage), -30.4 (fresh session, default clock wire estimate)
     - -1.94 (fresh session)
     - +0.001 (in the tree stage), -46.4 (fresh session)
     - not routed
     - not routed
     - 59%
   * - ``r13_first_route.rst``
     - global route; stage lost at the incremental route after repair (GRT-0116)
     - 100,034
     - 
     - +0.155 after repair on global routes
     - 
     - 
     - 0 at the first global route; congestion after the incremental route
     - not routed
     - 
   * - ``r14_global_route.rst``
     - global route, repaired, routed again in full
     - 100,034
     - 
     - -42.6 (global-route parasitics after the full route; +0.199 before it)
     - 
     - -11.5
     - 0 after the repair and the full route
     - not routed
     - 
   * - ``r15_detailed_route.rst``
     - detailed route, stopped in iteration 13 (about four hours)
     - 100,034
     - 
     - 
     - 
     - 
     - 0 (run 14's global route)
     - 298 router violations after iteration 12, 272 of iteration 10's 397 in one strip
     - 
   * - ``r16_south_crossbar_full_strip.rst``
     - placement repair (stopped): south crossbar box over the whole strip
     - 100,034
     - 
     - -746 before repair (run 13: -330)
     - -281.6 before repair (run 13: -123.1)
     - 
     - 
     - not routed
     - 
   * - ``r17_south_crossbar_half_density.rst``
     - placement repair (in progress): south crossbar box at 50% in its old span
     - 100,034
     - 
     - -365 before repair (run 13: -330)
     - -199.1 before repair (run 13: -123.1)
     - 
     - 
     - not routed
     - 
   * - ``r18_first_gds.rst``
     - GDS and whole sign-off run (routing stopped after iteration 6, ECO without repair), from run 14's global route
     - 100,034
     - 128,939
     - -89.4 at SS (func); +415.5 (shift)
     - -23.53
     - -22.2 at FF
     - none at global route (run 14)
     - 1,035 router violations; 46 DRC in 169 of 841 windows
     - 59.1%
   * - ``r19_south_box_global_route.rst``
     - global route (repair in progress): south crossbar box at 50%, run 17 done again
     - 100,034
     -
     - -1.9 after placement repair; -216.8 before the repair on global routes
     -
     -
     - none at the first global route
     - not routed
     -
   * - ``r20_global_route_ten_threads.rst``
     - global route, and detailed route stopped in iteration 2: run 19's layout at ten threads
     - 100,034
     -
     - -1.2 after the repair on global routes; -31.6 after the second global route
     -
     - -1.1 (global routes)
     - none
     - 16,024 router violations after iteration 1 (run 18: 23,498)
     -
   * - ``r22_clock_tree_trials.rst``
     - clock tree only, three trunk settings on run 19's placement, without the repair after it; the kept one reads insertion 339.1 ps, skew 54.0 ps and transition 56.6 ps at SS
     - 100,034
     -
     -
     -
     -
     -
     - not routed
     -
   * - ``r21_eco_repair_session.rst``
     - the ECO's repair session on run 18's routed database (stopped before the ECO's route)
     - 100,034
     -
     - +10.1 after the setup repair, by the ECO's timer (run 18: -89.4)
     -
     - +7.2 against a 10 ps margin, by the ECO's timer
     -
     - not routed again
     -
   * - ``r23_scan_buffers_new_tree.rst``
     - global route (in progress): run 19's placement with buffered scan outputs, new clock tree
     - 100,034
     -
     - -1.9 after placement repair; +0.080 after the tree
     -
     - +0.001 after the tree
     - none at the first global route, once one branch net lost its trunk rule
     - not routed
     -
   * - ``r24_clean_rebuild.rst``
     - detailed route stopped after iteration 0: run 23 built again from an empty build folder, with a 20% transition margin in the repair on global routes; routed tree 329.1 ps insertion, 57.2 ps skew at SS, trunk 89.6% on M6/M7
     - 100,034
     -
     - -1.9 after placement repair; +0.080 after the tree; -358.9 before and -21.8 after the repair on global routes; -62.7 after the second global route
     -
     - -2.3 after the second global route
     - none, once one clock net lost its trunk rule in each global route
     - 66,556 router violations after iteration 0
     - 60%
   * - ``r25_clean_route.rst``
     - GDS and whole sign-off run (``make signoff``, ECO without repair): run 24's global route routed to no violation in ten iterations
     - 100,034
     - 132,723
     - -92.4 at SS (func); +334.0 (shift); -57.8 with the ECO's repair, routed by hand
     - -15.26; -4.41 with the repair
     - -16.5 at FF; -1.6 with the repair
     - none (run 24)
     - 0 router violations; 2 DRC (V1.S.2) in 169 of 841 windows; with the repair, 1 open, 1 short and 361 routing rule markers
     - 59.6%
   * - ``r26_eco_through_make.rst``
     - GDS and whole sign-off run (``make signoff``) after the first ECO with its repair built by ``make`` (``eco_repair``, then ``eco``) on run 25's route
     - 100,034
     - 134,069
     - -62.2 at SS (func), repair estimate +10.0; +334.0 (shift)
     - -4.41
     - -3.6 at FF
     - none (run 24)
     - 3 router violations; signoff: 1 open on a trunk net, 290 routing markers (282 spacing beside the trunk), 2 DRC (V1.S.2)
     - 59.8%
   * - ``r28_eco_trunk_width.rst``
     - the ECO's route (``make eco``) on run 25's route with run 26's repair, the clock trunk read back at its rule's width and fixed; finish, no sign-off run yet
     - 100,034
     - 134,069
     - -62.5 in the flow's final report (run 26's repair)
     - -4.45
     -
     - none (run 24)
     - 0 router violations after iteration 6; no spacing marker beside the trunk in a check of the north strip (run 26: 288)
     -
   * - ``r29_eight_threads.rst``
     - the flow from an empty build folder at 8 threads up to the clock tree, then a global route without repair and a detailed route to iteration 10; for the comparison of estimated and extracted RC, not made
     - 100,034
     - 138,023 after the clock tree
     - -1.9 after placement repair; -73.8 after the tree; -129.2 on global routes without repair
     - -6.39 after the tree
     - -3.4 on global routes
     - none
     - 11 router violations after iteration 10
     - 58.4%
   * - ``r30_release_build.rst``
     - the release build, ``make signoff`` from an empty build folder at 14 threads, commit 7389d4b; SIGNOFF FAIL
     - 100,026
     - 133,927
     - -1.9 after placement repair; -73.75 after the tree; -84.6 extracted after the detailed route; -31.7 at sign-off (131 endpoints)
     - -1.544 at sign-off
     - +2.2 at FF at sign-off
     - none
     - 1 routing violation and 0 DRC violations at sign-off
     - 59.8%
   * - ``r31_resistance_aware_route.rst``
     - four global routes of run 30's tree without repair, with and without the router's resistance-aware mode and a critical-net share
     - 100,034
     -
     - -129.2 without the mode (as run 29), -33.4 with it
     - -24.18 without, -2.60 with
     - -3.4 without, -3.6 with
     - none in all four
     - not routed
     -
   * - ``r32_resistance_aware_full.rst``
     - from run 30's tree: resistance-aware global routes, the design repair again after the setup repair, a sizing-only repair on the final global routes, the ECO's route in new sessions; ``make signoff`` at 14 threads, commit 860b34f; SIGNOFF FAIL
     - 100,026
     -
     - -75.8 after the global-route stage; +10.2 after the repair on the final routes; -80.4 extracted after the detailed route; -73.0 at sign-off (403 endpoints)
     - -5.98 at sign-off
     - +3.4 at FF at sign-off
     - none
     - 0 routing violations and 0 DRC violations at sign-off
     - 59.8%
   * - ``r33_eco_route_sessions.rst``
     - the eco stage alone on run 30's routed database and repair, with a new session for the route after each stop on a pin without access point, 8 threads
     - 100,026
     -
     - not timed
     -
     -
     - none
     - router's count 0 after iteration 6 of the third session (run 30's third attempt: a stale 6,469 to iteration 64)
     -
   * - ``r34_useful_skew_trial.rst``
     - the ECO's repair alone on run 30's routed database with useful skew (147 clock buffers), 6 threads; not routed
     - 100,026
     -
     - -84.6 extracted before the repair; +10.1 on the repair's estimate (run 30: +10.0)
     -
     - -7.3 on the repair's estimate (run 30: +3.0)
     - none
     - not routed
     -
   * - ``r35_injection_fix_build.rst``
     - the changed RTL (commit 67b8d82) from an empty build folder, route options off, 14 threads, commit 287fc0b; stopped during the ECO's hold repair and taken on from the detailed route at commit b5117f9 to GDS, sign-off, own checks and views; SIGNOFF OPEN
     - 100,341
     - 134,851 logic cells (``tests/check_electrical.py``)
     - -14.1 after the placement repair; -76.9 after the tree; -8.4 after the repair on the first global route; -142.5 on the second full route; -153.9 extracted after the detailed route; -76.6 at sign-off (SS, ``func``, 261 endpoints)
     - -20.6 after the tree; -2.979 at sign-off
     - +2.7 at sign-off (FF)
     - none
     - 0 routing violations and 0 DRC violations at sign-off
     - 60% (finish report)

   * - ``r36_eco_injection_and_clock.rst``
     - the ECO of ``eco/`` on run 35's final database (third INJECT setting, clock edits and sizes, threshold voltage swaps and hold buffers), 14 threads, commits 63b357d to 91fe091; to GDS, sign-off and own checks; SIGNOFF FAIL (goals: own targets of setup and skew; record); clock tree worse than run 35
     - 100,341 (run 35's)
     - run 35's and 8 ECO cells, 812 hold buffers, 1 clock buffer
     - -78.5 extracted after the change's route; -48.3 on the repair's estimate; -60.6 in the finish report; -60.6 at sign-off (SS, ``func``, 61 endpoints)
     - -0.761 at sign-off
     - +0.25 at sign-off (FF)
     - none
     - 0 routing violations after the ECO's route; 0 routing violations and 0 DRC violations at sign-off
     - cell area 19,785 um2 (sign-off)
   * - ``r37_clock_whatif.rst``
     - clock what-if on run 35's final database and its extraction (``eco/whatif/``), one thread a trial, not placed or routed
     - 100,341 (run 35's)
     - run 35's
     - -76.6 as routed; -86.1 with sizes only (latest sink 364.3 ps); -129.2 with the north-west quarter fed one level higher (latest sink 354.6 ps, estimate)
     - -2.979 as routed
     - not evaluated
     - not routed
     - not routed
     -
   * - ``r38_release_rebuild.rst``
     - the release build again, ``make finish`` from an empty build folder at 14 threads, commit 7389d4b; stopped during the global route with repair
     - 100,034
     -
     - -1.910 after placement repair; -73.749 after the tree (both as run 30)
     -
     -
     - not reached
     - not routed
     -

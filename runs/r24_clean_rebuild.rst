Run 24: run 23 built again from an empty build folder
=====================================================

Flow: ``make cts NUM_CORES=12``, then ``make grt NUM_CORES=10``, at commit
f480676, in an empty build folder on a new machine of the same kind, so
that every stage from the automotive setup and synthesis on was run again
from committed files. The placement, clock tree and routing inputs are
run 23's; the global-route stage has two changes since run 23
(``GRT_SLEW_MARGIN = 20`` in ``flow/route.mk``, commit 9a3bcd3, and the ECO's
single-thread timer update, commit 6b453a1, which the stage does not
read).

Every figure that the two runs share is the same to the last digit, so
the flow repeats from committed files at a fixed thread count, and run 23's
build folder, lost with its machine, is no loss:

================================== ==================== ====================
Figure (stage logs)                Run 23               Run 24
================================== ==================== ====================
synthesized cells                  100,034 (run 19)     100,034
placement repair, start            -365.2 ps, 1,802     -365.2 ps, 1,802
placement repair, end              -1.910 ps, 1         -1.910 ps, 1
setup repair after the tree        -73.7 to +0.080 ps   -73.749 to +0.080 ps
hold buffers after the tree        1,431                1,431
first global route                 1,699,179 um         1,699,179 um
trunk rule dropped                 clk_branch_96_net    clk_branch_96_net
================================== ==================== ====================

``tests/check_clock.tcl`` on run 24's 4_cts.odb (placement parasitics)
reads run 23's figures at FF: insertion 209.9 ps, skew 29.3 ps, transition
48.9 ps at clk_trunk_86/A, and passes.

Stage times (12 threads up to the clock tree, 10 in the global-route
stage):

================================== ==========
Step                               Time
================================== ==========
synthesis (Yosys)                  2:19
floorplan, macros, taps, grid      2:34
global placement                   7:19
placement repair                   1:20:15
detailed placement                 5:17
clock tree with its repair         15:03
pin access                         8:53
first global route                 24:44
================================== ==========

The placement repair is two steps: ``repair_design`` inserted 24,019
buffers on 8,592 nets in 29:40, and ``repair_timing`` took -365.2 ps to
-1.910 ps in 46:22.

The first global route's overflow
---------------------------------

The first global route again kept overflow through 50 extra iterations
and took the trunk rule off clk_branch_96_net. Its congestion report after
40 extra iterations names one gcell far beyond all others::

  violation type: Horizontal congestion
    srcs: net:u_bank1.directory.gen_group\[10\].gate.gated_clk
          net:u_bank1.directory.gen_group\[11\].vector\[54\]
          net:u_bank1.directory.gen_group\[9\].gate.gated_clk net:net20059
    comment: capacity:12 usage:305 overflow:293
    bbox = (93.4800, 230.8500) - (94.0500, 231.4200) on Layer -

The next worst gcells overflow by 1 to 4. The gcell lies in the north
strip, 6 um above the top edge of bank 1's lower SRAMs (y 224.9 um), at the
east edge of the west SRAM. The pins of 43 clk nets span the 20 um square
around it (read from 4_cts.odb); 14 of them carry the trunk rule and are
held on M6 and M7: seven gated clock nets of bank 1's directory (groups 6
to 15), each with three or four leaf buffers up to 37 um apart across the
channel, the nets of clk_branch_96 and clk_branch_97, and five trunk
nets. A usage of 305 from four nets is not a
count of wires; why the router reads it so has not been found.

The repair on global routes with a transition margin
----------------------------------------------------

Run 24 is the first run whose design repair on global routes aims 20%
below the transition limits (``GRT_SLEW_MARGIN = 20``), against run 18's
4,268 data pins over 100 ps at SS on extracted wires. From the 5_1_grt
log, against run 20, which had no margin:

=================================== ======================= =======================
Step (5_1_grt log)                  Run 20 (no margin)      Run 24 (20% margin)
=================================== ======================= =======================
transition repair                   640 nets, 1,175 buffers 2,242 nets, 4,268
                                                            buffers, 2,463 resized
transition repair, time             not read                4,417 s
setup repair, start                 -216.8 ps, 922 ends     -358.9 ps, 1,587 ends
setup repair, end                   -1.195 ps, 2 ends       -21.801 ps, 8 ends
setup repair, time                  1,424 s                 637 s
hold repair                         110 buffers, 188 s      110 buffers, 114 s
=================================== ======================= =======================

With the margin the repair found 3,825 transition misses, and its
buffers cost setup: the worst slack before the setup repair fell by
142 ps against run 20. The setup repair's table stayed at -67.1 ps at
u_bank1.acknowledge.slot_valid[2] from iteration 778 to its end at 1,993,
where the worst endpoint of the 1,587 did not move, and its last pass of
resizing ended 21.8 ps short at 8 endpoints. The ECO's setup repair has to take that up. Whether
the margin clears the transition misses on extracted wires is read only
after the detailed route.

The second global route, after the repair, again kept overflow through 50
extra iterations and took the trunk rule off one more clock net,
u_bank1.directory.gen_group[10].gate.gated_clk, a gated clock net of the
same spot. It then ended with no overflow and 1,706,575 um of wire, in
26:18. M3 is the busiest layer at 51.5%, M7 the least used at 4.3%.

=================================== ======================= =======================
After the second global route       Run 20                  Run 24
=================================== ======================= =======================
worst setup slack                   -31.6 ps                -62.7 ps
worst hold slack                    -1.1 ps                 -2.3 ps
cells legalized                     not read                132,723
stage time                          1:29:48                 2:32:42
=================================== ======================= =======================

Against run 20, which had run 19's clock tree and no margin, the stage
took an hour longer, most of it in the transition repair (4,417 s), and
ended 31 ps further from setup on global routes. The tree differs too, so
not all of the difference is the margin's. Two clock nets of the spot now
route without the trunk rule's width and spacing; whether they stay on M6
and M7 is read by the routed clock check.

Detailed route, iteration 0 only
--------------------------------

``make route NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=0``, so that a
routed database of this layout exists to read the routed clock tree from,
in the time that was left: pin access 7:28, iteration 0 in 22:52, the
stage in 33:02. Iteration 0 left 66,556 violations (run 20: 62,531; run
18: 69,948), with 1,476,919 um of wire and 1,693,546 vias. This database is
not a layout to sign off; the detailed route to zero violations is still
to run.

The routed clock tree
---------------------

``tests/check_clock.tcl`` in its routed mode on this 5_2_route.odb
(extraction with the platform's rules, one session per corner):

=============================== ===================== ===================== =====================
Figure                          SS                    FF                    Run 18, SS (routed)
=============================== ===================== ===================== =====================
insertion (limit 350 ps)        329.1                 228.2                 378.0
skew (limit 80 ps)              57.2                  43.8                  86.5
transition (limit 60 ps)        54.3 at clk_leaf_99/A 50.3 at a flop's CLK  96.7 at clk_leaf_136
trunk wire on M6/M7 (limit 95%) 89.6%, MISS           89.6%, MISS           78.3%
=============================== ===================== ===================== =====================

The trunk figure is 10,628 of 11,863 um of trunk wire on M6 and M7.

Insertion, skew and transition hold on routed wires at both corners, the
first time in this project. Against its own figures before routing
(317.6 ps and 42.6 ps at SS), routing added 11.5 ps of insertion and
14.6 ps of skew. The trunk
share misses: 1,235 um of trunk wire are off M6 and M7, against 2,687 um
in run 18. A short reading of the same database outside the check (the 306 nets
that keep the trunk rule and the two that lost it, wire shapes by layer)
gives M4 512.5 um, M5 518.2 um, M3 152.3 um and M2 52.7 um off the trunk
layers, about 4 um a net. It is spread thin: 85 nets have more than 5 um
off M6 and M7, the most is 17.7 um (a gated clock net of bank 3's
directory), and the two nets without the rule are not among the worst.
This points at the wires that reach the trunk pins from M6, and not at
a detour of a few nets; it has not been read pin by pin. The iteration-0 wires are the router's first try,
and the later iterations reroute some nets, so these figures are to be read
again on the closed route.

``tests/check_electrical.py`` on the same database: SLVT 5.57% of logic
cells (7,387 of 132,723) and 5.14% of all standard cells, against run 18's
4.50%; the repair on global routes made 1,087 of its 1,200 resizes
threshold-voltage swaps.

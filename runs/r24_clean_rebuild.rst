Run 24: run 23 built again from an empty build folder
====================================================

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

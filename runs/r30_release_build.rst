Run 30: the release build from an empty build folder at 14 threads
==================================================================

What was run
------------

A fresh clone of commit 7389d4b with an empty build folder, then
``make signoff NUM_CORES=14`` and ``make views NUM_CORES=14`` in one
command, started at 17:52. The GDS was written at 23:44 and the sign-off
run ended at 00:35. Nothing else ran beside it until the global
route, and from then on only the trials of run 31 and the parasitic
comparison below, at one to four threads.

Stage times and results
-----------------------

============================ ========== ========== ========================================
Stage                        14 threads Run 29 (8) Result
============================ ========== ========== ========================================
Synthesis                    2:21       3:49       100,034 cells
Floorplan, macros, grid      2:14       2:18
Global placement             6:10       7:52
Placement repair             1:03:01    1:51:09    24,019 buffers; setup -365.2 to -1.9 ps
                                                   (ideal clocks)
Detailed placement           3:30       6:08
Clock tree                   11:01      16:11      setup -73.75 ps after the tree
Global route with repair     1:35:39               4,268 buffers; setup -21.8 ps after the
                                                   repair, -46.1 ps on the second full route,
                                                   hold -3.1 ps; no overflow
Detailed route               59:15      about 2:30 0 violations after iteration 8
                                        (to 10)
============================ ========== ========== ========================================

The placement repair and the tree gave exactly run 29's figures (-1.910 ps
after the repair, -73.75 ps after the tree), so these stages repeat across
thread counts. Run 24's +0.08 ps after the tree came from an earlier commit,
not from its 12 threads. Of the placement repair, ``repair_design`` took
23 minutes and the setup repair 37. Of the global-route stage, the first
route took 16 minutes, ``repair_design`` 58 (4,268 buffers on 2,242 nets,
aiming 20% below the transition limits), the setup repair 7 (to its
500-iteration bound) and the hold repair 2 (110 buffers). The first route
again carried overflow through its extra iterations, with one gcell at
(96.3, 245.7) um in bank 1's directory far beyond all others (capacity 17,
usage 308), as in run 24, and ended with none.

The detailed route's violations went 64,957, 16,978, 14,427, 1,432, 306,
55, 41, 41 and 0, with a peak of 25.5 GB.

Estimate against extraction
---------------------------

The ECO's extraction of the routed database (``5_3_eco.spef``) read setup
at -84.6 ps and hold at -19.0 ps at SS, where the global route's estimate
had read -46.1 and -3.1 ps. We compared the two on the same netlist.
``flow/rc_estimate.tcl`` wrote the global router's estimate of
``5_1_grt.odb`` as SPEF, and ``flow/rc_compare.py`` compared it with
``5_3_eco.spef`` net by net:

================ ====== ========== ========== ======= ============ ============ =======
Estimate C (fF)  Nets   C est (fF) C ext (fF) C ratio R est (kohm) R ext (kohm) R ratio
================ ====== ========== ========== ======= ============ ============ =======
all              77,498 258,419    263,658    1.020   65,012       59,563       0.916
0.5 to 2         35,538 37,709     35,019     0.929   14,353       12,280       0.856
2 to 5           23,349 78,140     82,209     1.052   22,324       20,860       0.934
5 to 10          15,546 104,585    109,211    1.044   22,281       20,730       0.930
10 to 20         3,031  37,214     36,490     0.981   5,967        5,594        0.937
20 to 50         34     772        729        0.945   87           99           1.138
================ ====== ========== ========== ======= ============ ============ =======

Net by net the estimate is close: capacitance 2% low and resistance 8%
high over all nets, so scaling the layer RC would gain little. Timing
with each SPEF on the routed database and the flow's constraints
(``flow/rc_timing.tcl``, one corner a session) shows where the gap lies:

=================================== ========== ==========
Slow corner, flow constraints       Estimate   Extracted
=================================== ========== ==========
Worst setup slack                   -39.1 ps   -84.6 ps
Setup TNS                           -0.40 ns   -8.86 ns
Worst path's launch clock latency   268.9 ps   318.0 ps
Worst path's capture clock latency  218.6 ps   242.4 ps
Worst path's data delay             1,061.2 ps 1,081.7 ps
=================================== ========== ==========

The worst path (bank 3's acknowledge head to core 3's response
registers in the south crossbar) has the same cells in both. Its data
delay grows by 20.5 ps, but its launch clock arrives 49.1 ps later and its
capture clock only 23.8 ps later, so 25 ps of the 45 ps gap is clock skew
that the estimate does not see.

The clock nets show why. On the same two files the trunk's 90 nets have
2.1 times the estimated resistance (124,961 against 59,654 ohm in all),
the two root nets 3.5 times and the 151 branch nets 1.4 times, with 11%
less capacitance. The worst are trunk nets such as clk_trunk_84_net
(3,686 against 943 ohm), which in run 25 had the most wire off M6 and M7.
``tests/check_clock.tcl`` on the routed database reads the trunk at 78.7%
on M6 and M7 (9,553 of 12,144 um), as in run 25 (78.0%). The global router
keeps the trunk on the trunk layers and the estimate prices it there,
while the detailed router moves a fifth of it down to the thin layers. So
the trunk share of the clock targets and much of the setup gap have one
cause, and keeping the trunk on M6 and M7 through the signal route is the
first fix for both. The signal nets' RC needs no new scaling.

The same check on the routed database, before the ECO:

=================== ======================= =======================
Figure              SS                      FF
=================== ======================= =======================
Insertion delay     342.7 ps                240.2 ps
Skew                64.1 ps                 50.2 ps
Clock transition    68.9 ps at              65.2 ps (over 60 ps)
                    clk_leaf_155/A (over)
Trunk on M6/M7      78.7% (under 95%)       78.7%
=================== ======================= =======================

The ECO
-------

``make eco_repair`` read the extracted routed database at -84.6 ps of
setup and -19.0 ps of hold at SS, with 257 pins over the transition limit.
Its setup repair reached +10.0 ps on its own estimate (222 cells resized,
49 moved, 46 pin swaps) and its hold repair +3.0 ps (1,204 buffers), both
on global routes with the extraction on untouched nets. ``make eco`` then
took the wires off 1,788 nets and routed 2,992. Its detailed route stopped
twice on a pin without an access point (DRT-1231), each time on the SI pin
of a scan flop (``u_core1_port.main_request[40]`` and
``u_core3_port.rsp_data[32]``), and ran again after removing that pin's
net's old wire, as the ECO is written to do. Run 28's stop was on a scan
enable pin (``beat_front[212]/SE``). In each case the pin belongs to an
untouched cell and its access is taken by a wire that the ECO kept. Each
stop costs a route from the start (about 20 minutes here). Removing, ahead of the route, the wires of the nets on the pins next to
each changed cell would save those restarts. That is not yet written.

The third attempt did not converge on the router's own count. Its
violations went 13,968, 7,273, 7,011, 6,486 and then stayed at 6,469 from
iteration 4 to the router's last, iteration 64, and the stage went on to
the finish. The ECO's report (``5_3_eco_drc.rpt``) holds 3,109 shorts,
2,142 end-of-line keep-outs, 445 metal spacings, 378 end-of-line
spacings, 326 cut spacings and 67 cut shorts, most on M2 to M4 and in the
north strip. Sign-off's routing check on the final database, however,
finds one violation (below). Why the router's count and sign-off's differ
is not yet explained. One difference is that the router also sees the
rectangles of rule width that the ECO adds along the trunk's paths
(``flow/eco_wires.tcl``).

Sign-off
--------

``make signoff`` ran ``signoff run`` (signoff 1.6d) over every check in
both modes at SS, TT and FF, then the own checks. The verdict was
SIGNOFF FAIL, with 21 checks passed. drc, lvs and parasitics failed only
because their pending rows had nothing left to excuse. record failed
because setup moved from the recorded -62.2 ps. routing, slack and
electrical were open.

========================== ============================================
Figure                     Run 30 (report.json of the sign-off run)
========================== ============================================
Setup, func                -31.7 ps at SS (131 of 43,310 endpoints,
                           TNS -1.544 ns), +164.7 ps at TT, +226.8 ps
                           at FF
Setup, shift               +334.5 ps at SS
Hold, both modes           +15.6 ps at SS, +9.5 ps at TT, +2.2 ps at FF
Worst setup path           ``u_bank0.gen_response[1].response.write_count[2]``
                           to ``u_response_crossbar.response_data[341]``
Routing                    1 violation, a corner spacing on M5 between
                           clk_branch_127_net and net5010 at
                           (129.636, 257.350) um
DRC                        0 violations in the windows of the deck, and
                           147,299 markers of the stock deck
LVS, parasitics            pass
Data transition            247 pins over 100 ps at SS, 77 at TT, 53 at
                           FF; worst 274.4 ps at wire11880/A
Clock                      latency 280.9 ps at SS, skew 56.2 ps, port
                           skew 18.3 ps, transition at the registers
                           40.5 ps
Power, IR drop             91.6 mW at TT on the workload (52.4 mW of it
                           the SRAMs), drop 2.11%
Die, utilization           81,170 um2, 59.8%
Wire                       1,482,422 um, 1,696,120 vias
========================== ============================================

The own checks (``tests/own_checks.sh``) passed five of six steps: the
four-state reset simulation, the floorplan and scan targets on a legal copy
of the global placement, the scan shift through all nine chains of the
final netlist, and the SLVT share (5.62% of logic cells). The clock tree
step failed on the final layout: insertion 342.7 ps at SS and 240.2 ps at
FF and skew 64.2 and 50.3 ps pass, but clock transition reads 69.1 ps at
SS and 65.4 ps at FF at clk_leaf_155/A, and the trunk 78.7% on M6 and M7.
``make signoff`` therefore exited non-zero on both counts.

Against run 26 (the last whole sign-off run), setup at SS went from
-62.2 to -31.7 ps and from 248 to 131 endpoints, hold at FF from -3.6 to
+2.2 ps, and the open trunk net and its LVS and parasitics faults are
gone. The drc, lvs and parasitics rows are removed from
``signoff/pending``. The record check wants ``runs/signoff.csv`` written
again with ``--record`` on this build, and ``signoff run --release`` was
not run; neither was done in this session, because a whole sign-off run
takes 51 minutes here.

A ``signoff run --release`` on this build was started later and stopped
with the session after 2,433 s, at the drc check. Up to there it gave the
verdicts above, and failed lvs, parasitics and drc on their pending rows,
which still stood in that clone and are removed here since. Its end was not
reached, so it gives no verdict of its own.

Whole-die V1 spacing, as a diagnosis
------------------------------------

Sign-off's deck runs on 169 of the die's 841 windows, and had found two
V1.S.2 markers (via corner spacing) on runs 25 and 26. The kit's KLayout
deck for the flow holds the same rule. Its V1 width and spacing rules
(V1.W.1, V1.S.1 and V1.S.2), cut out of the deck into a scratch file and
run flat over this build's whole GDS with KLayout at three threads, gave
no marker. The next rule, V1.S.3, stopped for lack of memory under the
12 GB limit set for the run, so it and the later rules were not run over
the whole die. Which change since run 26 removed the two V1.S.2 markers
was not traced; a deck run on run 26's GDS, which is gone, would be needed.

Hand-off constraints
--------------------

``flow/views_sdc.tcl`` (commit 0f4ab81) wrote the constraints of both modes
at SS and FF from the final database, and ``tests/check_views_sdc.sh`` read
each alone in a fresh OpenSTA session on ``6_final.v`` and ``6_final.spef``.
All four loaded with no warning from the SDC on. The worst slacks that the
check prints, with the SDC's own derates and the one SPEF:

=================== ============ ============
File                Setup        Hold
=================== ============ ============
func at SS          -31.72 ps    +15.64 ps
func at FF          +226.84 ps   +2.25 ps
shift at SS         +334.54 ps   +11.72 ps
shift at FF         +714.00 ps   -0.56 ps
=================== ============ ============

Three of the four match sign-off's figures (-31.7, +226.8 and +334.5 ps of
setup, +2.2 ps of hold at FF in ``func``). In ``shift`` at FF the check
reads hold at -0.56 ps, where sign-off reads +2.2 ps. The check uses the
flow's ``6_final.spef`` for both corners, and sign-off uses its own
extraction at each, so a chip-level run with the handed-over SPEF will
read that hold miss too.

Looked up later with the same files: the miss is from ``core1_req_addr[13]``
through ``hold26009`` and ``input270`` to ``u_core1_port.spare_request[53]``,
the endpoint of sign-off's worst hold at FF. The ``shift`` file counts the
input budget from ``u_bank1.acknowledge.store_written[3]/CLK``, whose clock
arrives at 178.14 ps at FF, and the ``func`` file from
``u_request_crossbar.g_queue[4].entry[2][45]/CLK``, at 180.95 ps, so the
``shift`` file's launch is 2.81 ps earlier and the slack 2.81 ps smaller.
Both files take the register nearest the mean arrival, so the ``shift``
session takes that mean over a different set of registers. Why the set
differs was not traced.

Views, read once
----------------

``make views`` (at commit 7389d4b) wrote the GDS, the database, the
netlist, the SPEF, the flow's SDC, the abstract LEF and the timing models
at SS and FF. We read them once with short scripts of this session, which
are not kept:

- The LEF's SIZE is 284.688 by 285.120 um, the die. Its 1,254 signal pins
  are all on an edge: ``core0_`` to ``core2_`` on the north edge and
  ``core3_`` to ``core5_`` on the south edge on M5 (154 each), ``axi_``
  (226), ``apb_`` (81), ``clk``, ``pclk``, ``rst_n`` and ``presetn`` on the
  west edge on M4, and ``scan_`` (19) on the east edge on M4. VDD and VSS
  have 26 M9 straps each, and the obstruction covers M1 to M9.
- In the SS model the clock-to-output arcs of the core ports span 345 to
  644 ps over their tables' slew and load range, the fabric port's 358 to
  687 ps and the APB port's 164 to 476 ps. The setup arcs of the core and
  fabric inputs are at most -14.0 and +106.5 ps (``axi_rready``), against
  the 611 ps that the 500 and 600 ps budgets leave of the 1.111 ns period
  at the core ports and 511 ps at the fabric port. Sign-off's port checks
  on the same layout agree: the worst output setup slack is +263.8 ps at
  ``axi_bid[2]`` and the worst input hold +2.2 ps at ``core1_req_addr[13]``
  at FF.
- The four constraints files, written later by ``flow/views_sdc.tcl``, are
  covered in the section above.

- The FF model, read later the same way: the clock-to-output arcs span
  229 to 373 ps at the core ports, 239 to 397 ps at the fabric port and 90
  to 238 ps at the APB port, well under the SS model's, so the fast view
  carries the fast corner's delays. Its hold arcs at the core inputs reach
  158 ps (SS model: 200 ps), which follows from the clock's arrival of about
  200 ps at FF.

The views were not read at the nominal 5 fF load arc by arc.

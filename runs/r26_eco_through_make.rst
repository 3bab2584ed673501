Run 26: the ECO with its repair through make, and a whole sign-off run on it
============================================================================

What was run
------------

A copy of run 25's build folder, so that every stage up to the detailed
route was kept by its key (run 25's route, no router violation):

- at commit d5d7b39, ``make eco_repair NUM_CORES=8
  DETAILED_ROUTE_END_ITERATION=10 ECO_REPAIR=1`` (44 minutes: extraction,
  then the repair session) and ``make eco NUM_CORES=8
  DETAILED_ROUTE_END_ITERATION=10`` (80 minutes);
- at commit e42b586, which changes only the Makefile's sign-off line and
  text, ``make signoff NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=10
  SIGNOFF_ARGS=--record``: every stage up to the ECO kept, the finish
  (GDS), ``signoff run signoff/apurimac_l2.toml -j 14 --record`` and the
  own checks.

This is the first layout whose ECO, repair included, is a product of
``make``. Run 25's repair had been applied and routed by hand.

Repair (eco_repair)
-------------------

With the extracted wires: setup WNS -92.4 ps and hold WNS -19.9 ps before
the repair, 269 pins over the transition limit. The setup repair
(1,058 endpoints, default bound of 1,000 iterations) resized 433 cells, 331
of them to a faster threshold voltage, and swapped pins on 25; its own
estimate was +10.0 ps. The hold repair (1,342 endpoints) added 1,346
buffers, estimate +3.0 ps. The changes file holds 9,919 commands. Run 25's
repair, bounded lower, had stopped at an estimate of -11.4 ps.

ECO route (eco)
---------------

The ECO session read the routed wires back from DEF (133,602 nets), applied
the changes (1,739 cells new, resized or moved; 2,741 nets new or with
changed pins) and took the wires off 2,277 nets; 3,623 nets were routed.
The first route stopped on a pin with no access point
(u_response_crossbar.beat_front[212]/SE, as on run 25); the stage removed
that pin's net wire and routed again. Violations after iterations 0 to 9:
9,572, 929, 647, 64, 15, 15, 3, 3, 3, 3 (39:20 for the router at 8
threads, peak 26.0 GB). The three left are Rect Only markers on the M6
wires of clk_branch_97_net, a trunk net that the router had taken up and
laid again.

Sign-off
--------

``signoff run`` (signoff 1.6d) ran every check in both modes at SS, TT and
FF. Its verdict, FAIL: 21 passed; failed routing, lvs, parasitics and
record (the record's pending row named no miss once the figures were
written); open drc, slack and electrical. The rtl check passed at its
default seed, as on run 25.

============================== ============================================
Figure                         Run 26 (report.json of the sign-off run)
============================== ============================================
setup WNS, func                -62.2 ps at SS (248 of 43,310 endpoints,
                               TNS -4.41 ns); +157.8 ps at TT, +220.9 ps
                               at FF
setup WNS, shift               +334.0 ps at SS, +584.7 at TT, +713.7 at FF
hold WNS, both modes           +16.3 ps at SS, +6.5 ps at TT, -3.6 ps at
                               FF (9 of 43,305 endpoints, TNS -0.020 ns)
data transition over 100 ps    254 pins at SS, 98 at TT, 75 at FF, worst
                               448 ps at wire23698/A (SS)
routing                        1 open (clk_trunk_28_net: the clock gate
                               of bank 0's directory group 8 does not
                               reach clk_branch_95/A), 0 shorts, 290
                               markers: Metal Spacing 261 on M6 and 21 on
                               M7, all between a signal net and a trunk
                               net, Corner Spacing 3, end-of-line spacing
                               3, Min Area 2 on clk_trunk_28_net
LVS                            the same open; 6 of 7 items pass
parasitics                     the open net has partial parasitics at
                               each corner
DRC                            2 violations of V1.S.2 at (161.78, 252.35)
                               and (223.62, 251.27) um, as on run 25
IR drop                        1.10% on VDD, 2.11% on VSS (estimate)
power                          91.6 mW (estimate: the SRAM's power)
wire length                    1,481,181 um, 1,712,431 vias
placed cells, utilization      134,069; 59.8% of the core
============================== ============================================

The hold miss at FF is in bank 0's directory group 8, whose clock gate
sits on the open trunk net, so its clock arrival rests on partial
parasitics.

The own checks: five of six pass (four-state reset, floorplan on the legal
copy of the global placement, scan shift through the nine chains of the
final netlist, SLVT share 5.75% of logic cells). ``tests/check_clock.tcl``
failed: with one clock net without full parasitics it measured no
insertion, skew or transition, and the trunk share read 78.0% (9,436 of
12,101 um).

The figures were written to ``runs/signoff.csv`` by ``--record``; they are
the baseline of the record check.

What it decided
---------------

- The repair's estimate on global routes was 72 ps better than the routed
  result at SS (+10.0 against -62.2 ps), as it had been 46 ps on run 25. The
  five worst paths start at a flop that synthesis left unnamed (_169024_,
  placed at (229.9, 277.3) um, in the north-east corner) and end in bank
  0's request ring and head registers, through ten wire-repair buffers
  (about 330 ps of the path); run 25's repaired layout had the same cone
  from the request crossbar's queue 4 counter. A resize and
  threshold-voltage repair does not close them.
- The ECO's route left the spacing misses beside the clock trunk as on run
  25 (356 then, 282 now): reading the wires back from DEF, as committed in
  d5d7b39, did not change what the router sees. The router reads a path
  segment from the database at the layer's own width and leaves the width
  of the trunk rule out, so it took the 160 nm trunk wires for 32 nm ones.
  With each trunk path given a rectangle of the rule's width
  (``flow/eco_wires.tcl``, commit b160e21), ``drt::check_drc`` on this
  run's ECO database finds 263 M6 and 25 M7 spacing misses with trunk nets
  in the north strip (y above 225 um), against sign-off's 261 and 21 over
  the die, and on run 25's clean route it finds none beside the trunk in a
  20 x 25 um box where it finds 55 on this run's database.
- The router took up and laid again parts of two trunk nets, and left one
  of them open: the trunk's nets are now read back FIXED, so that the
  ECO's route keeps their wires (commit 4b68659).

Run 27 (the ECO with the trunk fixed, without the rectangles) was stopped
by the kernel's out-of-memory killer at its fifth router iteration, while
two ``drt::check_drc`` sessions over the whole north strip ran beside it;
it decided nothing. Run 28 runs the ECO with both changes.

Run 15: first detailed route, stopped in its tail on one crowded strip
=====================================================================

Flow: ``make route NUM_CORES=12`` at commit 36ec6dc, on run 14's
5_1_grt.odb (the route stage's inputs are those of run 14). The stage was
stopped after about four hours, in its thirteenth iteration, and wrote nothing.

Steps and times (elapsed, 12 threads):

- pin access 19:14 (2:37:13 of CPU time), track assignment 1:39;
- detailed routing, iterations 0 to 12, with the violations left after
  each:

  ========= ========== =========
  Iteration Violations Elapsed
  ========= ========== =========
  0         69,948     42:48
  1         23,498     44:07
  2         21,717     34:40
  3          5,831     23:52
  4          2,991      8:01
  5          1,484      4:32
  6          1,034      4:03
  7            831      4:10
  8            697      6:21
  9            626      7:04
  10           397      8:54
  11           300     10:30
  12           298     21:03
  ========= ========== =========

After iteration 0 the wire length was 1,455,392 um (M3 543,004 um,
M6 116,630 um, M7 30,224 um) with 1,654,872 vias. From iteration 8 on,
each iteration used about two threads' worth of CPU time: one region held
the router, and the last iteration removed two violations in 21 minutes.
At that rate the stock limit of 64 iterations was many hours away, so the
run was stopped.

Where the violations were
-------------------------

The router's reports after iterations 5 and 10
(5_route_drc.rpt-5.rpt and -10.rpt), binned by place:

- after iteration 5, 1,113 of 1,484 violations lay in x 60-140 um,
  y 0-20 um, and 359 in the north strip (x 80-160 um, y 240-280 um);
- after iteration 10, 385 of 397 lay in y 10-20 um, x 70-130 um, and 272
  of them in x 90-110 um. They were M2 end-of-line keep-outs (90 after
  iteration 11), M2 shorts (50), M3 and M4 keep-outs and cut spacing on V3.

That place is the south crossbar box of ``flow/regions.tcl`` (placement
log: ``xbar_south 8962 instances, 65.0% of (42.1 8.9) (224.1 19.9)``).
Read from 5_1_grt.odb in 5 um squares, its cells filled 73 to 96% of the
rows of y 10-20 um over x 60-140 um, with up to 685 signal pins in one
square (25 um2); the rows of y 20-30 um above it held 0 to 17%. In
x 90-110 um, y 8-22 um, the most common cells were AO222x2 (238), AO22x1
(188) and buffers of repair and hold (BUFx2 to BUFx6f, 627). The box was
packed at 65% at global placement, and repair, the tree and hold buffers
filled it further, since the regions are dropped before the repair.

``tests/check_floorplan.py`` passed this placement: it measures density
over each bank's whole south area (at most 60%), which the empty rows
above the box bring down. It does not see a crowded strip inside an
area; this is listed in ``signoff/pending``.

Decision
--------

The south crossbar box is packed at 50% instead of 65%, so that it grows
up into the empty rows above it. A first try spread it over the whole
south strip instead (commit a575e60), which cost too much setup slack
(run 16); the box kept its span in commit fec22a3, and run 17 builds that
from the placement. The north strip's crossbar keeps 65%, because the
bank regions beside it are limited by its room, and its violations were
gone by iteration 10.

The ECO stage (``flow/eco.tcl``) was also made ready for this database
while the route ran: it routes again every net whose pins the repair
changed (pin swaps and removed buffers move no cell), retries the router
after a pin without an access point, and reads the parasitics for each
corner. Both new paths were run on the platform's small example design,
the retry with a stand-in router failure.

Run 18: first GDS and first whole sign-off run, from run 14's global route
========================================================================

What was run
------------

Run 14's global route (the placement before the south crossbar box was
packed at 50%) was taken through detailed routing, the ECO stage, the
finish and a whole ``signoff run``, so that every stage and every check
has run once on this design, with the dirt that it has. The flow files
are those of commit 6572f8a, whose placement inputs are run 14's, with the
two settings of commits 80682b4 and c9f76cd added:

- ``make finish NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=6`` in run 14's
  build folder: detailed routing stopped after iteration 6;
- a copy of that folder after the route, with
  ``make signoff NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=6 ECO_REPAIR=0``:
  the ECO placed fill cells only, then the finish (GDS), the whole
  ``signoff run signoff/apurimac_l2.toml -j 8`` and the project's own
  checks (``tests/own_checks.sh``).

The database is therefore not a closed layout: 1,034 routing violations
and the routed setup and hold misses stay in it.

Detailed route
--------------

Pin access 19 min, then iterations 0 to 6 (12 threads), 2:57 for the
whole step. The violations after each iteration are those of run 15 to
the count (69,948, 23,498, 21,717, 5,831, 2,991, 1,484, 1,034), so the
router repeats itself at a fixed thread count. Wire length 1,456,488 um,
1,664,998 vias.

Where the 1,034 violations lie (router report, 20 um bins): 821 in
y 0-20 um, x 60-140 um, the south crossbar box of run 14's placement, and
213 in y 240-280 um, x 80-160 um, the north strip. The most common kinds
are M2 end-of-line keep-outs (249), M2 shorts (175), M4 end-of-line
keep-outs (124) and M3 shorts (83).

ECO
---

The ECO stage read the routed database and its extracted parasitics:
setup WNS -89.4 ps, TNS -23.68 ns, hold WNS -25.7 ps, in the flow's own
view (the slow corner for setup, the fast corner for hold).

The ECO with its repair, run on the same routed database as a third
try, did not complete:

- first try (12 threads): the repair came from -89.4 ps to -35.1 ps in
  100 iterations and then stopped with RSZ-0074 (the global route of the
  ECO's session reaches 9 of the 10 pins of one net); the session's global
  routes missed a pin on 47 nets;
- with the routing layers and the pins' access points of the
  global-route stage ahead of that route (commit 25a102e), 43 nets still
  missed a pin, and the repair crashed (signal 11) on the same net after
  50 iterations, at -44.0 ps from -89.4 ps (1,392 endpoints);
- a second try of the extraction session at 8 threads stopped once in
  reading the parasitics (ORD-2018); at 12 threads it passed.

Estimating the repair's nets from placement instead of the session's
global routes crashed the repair on the platform's small example design,
so that change was not kept. The ECO is open: see ``signoff/pending``.

Sign-off
--------

``signoff run signoff/apurimac_l2.toml -j 8`` (signoff 1.6d) ran every
check in both modes, ``func`` and ``shift``, at SS, TT and FF, in 80 min.
Its verdict was FAIL only because the pending list still held rows for
checks that now pass; those rows are removed. With them gone the run is
OPEN on rtl, routing, drc, lvs, slack, electrical and record, each listed
with its figure in ``signoff/pending``.

Passed on this layout: size, design, bench, coverage, mutants, structure,
equiv (every output, register and SRAM input proved equal to the
synthesized netlist), crossings, gatesim (the bench on the synthesized and
final netlists), placement, grid, macros, antenna (the kit has no antenna
rules), power, ir, corners, parasitics, clocks, sdc, constrained and
exceptions.

Main figures (report.json of that run):

============================== ============================================
Figure                         Run 18
============================== ============================================
setup WNS, func                -89.4 ps at SS (1,080 endpoints, TNS
                               -23.53 ns), +140.0 ps at TT, +211.3 ps at FF
setup WNS, shift               +415.5 ps at SS, +639.6 ps at TT,
                               +755.5 ps at FF
hold WNS, both modes           -6.2 ps at SS, -13.5 ps at TT, -22.2 ps at
                               FF (377 endpoints, TNS -1.56 ns)
clock arrival at clk pins      300.2 ps mean at SS, 208.0 ps at FF
port skew, clk                 31.1 ps at SS (at most 55.6)
clock transition               58.1 ps at TT (at most 60)
data transition over 100 ps    4,268 pins at SS, 168 at TT, 122 at FF
static IR drop                 1.08% on VDD, 2.11% on VSS (at most 3%)
power, test=workload at TT     91.3 mW, of which SRAM macros 52.4 mW
                               (estimate: the macro's Liberty view)
router violations              1,035; 280 shorts; 0 opens
DRC (169 of 841 windows)       46 in 9 rules
LVS                            117 shorts, no open
utilization                    59.1% of the core (128,939 placed cells)
die                            284.688 x 285.120 um, 81,170 um2
wire                           1,456,488 um, 1,664,998 vias
============================== ============================================

The worst path of each mode and corner is in ``runs/r18_worst_paths.txt``
(``flow/worst_paths.py``). The setup miss at SS is in bank 0's request
queue (``u_bank0.queue.head``). The worst hold miss in every corner is
at a directory flop's scan input, on a scan path from bank 0 to bank 1;
the other hold misses were not read one by one. The ECO's hold repair was
to fix them. The worst data transitions are at a wire-repair buffer's
input (``wire11448/A``) and at a response crossbar flop.

The project's own checks (``tests/own_checks.sh``, the second half of
``make signoff``): 5 passed, 1 failed. The four-state reset run, the
floorplan and scan check on a legal copy of the global placement, the
scan shift through all nine chains of the final netlist (2,668 or 2,669
flops on each ``clk`` chain, 67 on the ``pclk`` chain) and the SLVT share
(4.50% of logic cells) passed. The clock check
(``tests/check_clock.tcl``, routed mode) failed: insertion 378.0 ps and
skew 86.5 ps at SS (limits 350 and 80; 266.8 ps and 71.2 ps at FF), a
clock transition of 96.7 ps at SS at the input of ``clk_leaf_136``
(limit 60), and 78.3% of the trunk's wire on M6/M7 (9,677 of 12,364 um;
limit 95%). ``make signoff`` therefore ended with an error, as it
should.

Two results need reading before the next whole run: signoff's rtl check
finds 1,695 registers whose next states differ from the RTL on this
netlist, where equiv proves the netlist equal to the synthesized one and
the rtl check passed on the floorplan netlist; and two scan outputs,
``scan_out[0]`` and ``scan_out[2]``, are driven straight from flops with
no buffer to the port.

Next
----

The layout to close is run 19's (south crossbar box at 50%), whose global
route is the next detailed route. The ECO has to complete on this design
first: its repair must not depend on global routes that miss pins.

# Apurimac-L2

Apurimac-L2 is the shared 64 KB level-2 memory of a six-core automotive
real-time cluster. Six RV32 cores with write-through L1 data caches and one
AXI4 fabric port reach four line-interleaved banks, and each bank keeps a
sharer directory in flops, so that a store invalidates the other cores'
copies of its line before it is acknowledged. Every bank is 64 bits wide on
two `fakeram7_2048x39` macros with SEC-DED ECC per 32-bit word. An APB slave
on its own clock holds the ECC error log, counters and error injection. The
block is one flat level, `apurimac_l2`, built on ASAP7 for 900 MHz at the
slow corner (SS, 0.63 V, 100 C) under an automotive setup, with
OpenROAD-flow-scripts and our own hooks.

![Placed layout](runs/layout.png)

The picture is run 30's final database, the release build (`flow/layout_picture.py`,
cells only, no wires): macros dark grey, directories red, queue, lookup
and pending tables orange, read path green, response buffers blue, core
ports magenta, fabric port and control cyan, crossbars olive.

**Status: not signed off.** The outline is fixed (die 284.688 x 285.120 um,
81,170 um2; doc/plan.rst, RTL freeze). The RTL was frozen at commit 90ca7f8
and has changed once since, at commit 67b8d82: an INJECT write that meets an
injection of the old setting no longer loses its ARM (the INJECT write sweep
of `test=ecc` failed before the change). Run 30 and run 32 were laid out
from the RTL before that change. Run 35 (`runs/r35_injection_fix_build.rst`)
builds the changed RTL with the current flow from an empty build folder.
It was stopped during the ECO's hold repair, with the detailed route
clean and setup at -153.9 ps on the extraction and -1.6 ps on the ECO's
repair estimate after it (run 30: +10.0 ps, which signed off at -31.7), so no
layout of the changed RTL has a GDS or a sign-off verdict yet. Run 30 is
the release build: `make signoff` from a clean checkout
of commit 7389d4b with an empty build folder, at 14 threads: 5 hours 51
minutes to the GDS and 51 more for the sign-off run
(`runs/r30_release_build.rst`). Its
sign-off verdict is SIGNOFF FAIL. Setup at SS misses by 31.7 ps, and the
layout has one routing violation and 247 pins over the data transition
limit at SS. Hold is met at every corner, and DRC, LVS and parasitics pass.
The other failures are bookkeeping: the pending rows of drc, lvs and
parasitics have nothing left to excuse and are now removed, and the record
check wants `runs/signoff.csv` written again with `--record`, which this
build has not had.

Run 32 (`runs/r32_resistance_aware_full.rst`) ran the current flow (commit
860b34f) from run 30's clock tree through `make signoff
SIGNOFF_ARGS=--record`: resistance-aware global routes, the design repair
again after the setup repair, a sizing-only repair on the final global
routes and the ECO's route in new sessions. It is SIGNOFF FAIL with setup
at -73.0 ps at SS (403 endpoints), worse than run 30, while routing is
clean, data transition fell to 161 pins and hold is met (+3.4 ps at FF).
`runs/signoff.csv` holds run 32's figures. The release stays run 30 at
commit 7389d4b. Since then the resistance-aware routes and the repair on
the final routes are options and off (commit 287fc0b), because run 32's
extraction after the detailed route was no better than run 30's. The open
items, with the best figure that a run has given:

| Item | Best figure | Cause |
|---|---|---|
| Setup at SS in `func` | -31.7 ps, 131 endpoints, TNS -1.544 ns (run 30); run 32: -73.0 ps | Long nets between the banks and the response crossbar run through ten or more wire buffers in a row. The extraction reads far worse than the route's estimate (38.5 ps on run 30, 90.6 ps on run 32), and half of run 30's gap is clock skew, because the extracted clock trunk has 2.1 times the estimated resistance. Run 32's resistance-aware routes and repair on the final routes read better up to the extraction, but its ECO stopped at -20.0 ps on its estimate. |
| Data transition | 161 pins over 100 ps at SS, worst 465.1 ps (run 32); run 30: 247, worst 274.4 ps | Wire-repair buffers on long nets across the channels. The ECO repairs no transition, because doing so took run 18's setup from -89.4 to -348.4 ps. |
| Routing | 0 violations (run 32); run 30, the release: 1 corner spacing on M5 beside the trunk net clk_branch_127_net | Left by run 30's ECO route. Run 32's ECO routed in new sessions after each stop and ended clean. |
| Clock trunk on M6/M7 | 78.7% against at least 95% (run 30, routed; run 32: 77.9%) | The detailed router moves a fifth of the trunk to M4 and M5. |
| Clock transition | 69.1 ps at SS at the input of one leaf buffer, clk_leaf_155 (run 30; 68.5 ps in run 25; 73.2 ps in run 32) | The same trunk wires on thin layers. |

`signoff/pending` lists each with its run. Its rows for `slack` and
`electrical` name their items, `setup/func/SS` and `slew/*`, so any other
miss of those checks (hold at any corner, recovery, removal, clock gating,
pulse width, capacitance, fanout or port buffers) fails the sign-off run.
Hold met at every corner in runs 30 and 32 (+2.2 ps and +3.4 ps at FF).
Their capacitance, fanout and port-buffer items were not recorded one by
one, and no sign-off run has judged them under these rows yet. The `slew`
items also hold the clock pins, since the check does not split them from
data pins. The own checks passed five of
six steps; the clock tree step failed on the trunk share and the leaf
transition. Run 30's views were read once (`runs/r30_release_build.rst`),
and a `signoff run --release` on the build stopped at its drc check with
the session, so it gave no verdict.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock `clk` at SS | 1.111 ns, within about 5% after placement | -1.9 ps after the placement repair (ideal clocks); on the final layout -31.7 ps at SS in `func` (131 endpoints, TNS -1.544 ns), +164.7 ps at TT, +226.8 ps at FF, and +334.5 ps at SS in `shift` (estimate: rests on the SRAM model, doc/integration.rst) | run 30, `signoff run` at commit 7389d4b |
| Uncontended read latency | at most 8 cycles | 8 at every core port, 8 at the fabric port | bench `test=latency` |
| Sustained bank accesses per 1000 cycles | at least 3000 | 3193 | bench `test=workload` |
| Synthesized cells (plan about 50,000) | 100,000 planned, 150,000 allowed | 100,034 | run 12 synthesis (frozen RTL) |
| Starting utilization | 54% | 53.9% at the fixed outline, 59% after the clock tree (estimate: rests on the SRAM model, doc/integration.rst) | run 12 |
| Line and branch coverage | 90% | passes, in CI since commit 7412ee6 | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | passes, with survivors listed in `signoff/pending` | signoff mutants |
| Setup and hold at SS and FF, all modes | no violation | setup -31.7 ps at SS in `func`, every other corner and mode met; hold +15.6 ps at SS, +9.5 ps at TT and +2.2 ps at FF in both modes (estimate: rests on the SRAM model, doc/integration.rst) | run 30, `signoff run` at commit 7389d4b |
| Insertion delay, skew | 350 ps, 80 ps | 342.7 ps and 64.2 ps at SS, 240.2 ps and 50.3 ps at FF on the final layout (estimate: rests on the SRAM model, doc/integration.rst) | run 30, `tests/check_clock.tcl` |
| Clock trunk wire on M6/M7 | at least 95% | 78.7% (9,553 of 12,144 um) on the final layout, under the target; run 25: 78.0% | run 30, `tests/check_clock.tcl` |
| SLVT share of instances | at most 25% | 5.62% of logic cells, 5.57% of all standard cells | run 30, `tests/check_electrical.py` |
| Transition, data and clock | 100 ps, 60 ps | data over 100 ps at 247 pins at SS, 77 at TT, 53 at FF, worst 274.4 ps (`signoff`); clock 40.5 ps at the register pins (`signoff`), but 69.1 ps at SS and 65.4 ps at FF at the input of the leaf buffer clk_leaf_155 (`tests/check_clock.tcl`) | run 30 |
| Static IR drop per rail | 3% | 2.11% (14.75 mV) on the worse rail at the assumed bumps of `signoff/power_sources.toml`; 91.6 mW at TT on the workload, 52.4 mW of it the SRAMs (estimate: the SRAM's power is its Liberty view's plus the specification's 4 mW per macro) | run 30, `signoff run` |

Figures that rest on the abstract SRAM model (its typical-only timing, its
power, its pins and outline) are estimates, and are marked so in the table;
`doc/integration.rst` lists each with what a real SRAM's views would change.

## Tools

The project needs the tools of this machine's image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
platform, Verilator, Icarus Verilog, KLayout with its Python module, and the
sign-off command `signoff`, which is the project's sign-off. `make model`
installs rumur from Debian for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (`tests/ci.sh`): reference model, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, its messages, `signoff run --early`, the floorplan and scan check, and the cases of the hand-off SDC check and the parasitic comparison |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco_repair`, `eco`, `finish` | flow stages; each is redone only when the content of the files that its own steps read changes, or an earlier stage was redone |
| `make model` | the Murphi protocol models, outside CI |
| `make rc_compare` | the global router's parasitic estimate (`flow/rc_estimate.tcl`) against the final extraction, net by net (`flow/rc_compare.py`), outside CI; `RC_NETS=FILE` lists chosen nets |
| `make views`, `make signoff` | hand-off views in build/views, and the whole build to GDS with `signoff run` and the project's own checks (`tests/own_checks.sh`); `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |

`make route` runs global and detailed routing, with the clock trunk held on
M6 and M7 by `flow/route_layers.tcl`. On the first route the design repair,
the setup repair, the design repair again (the setup repair's moves left
203 transition misses on run 30) and the hold repair run, then the whole
design is routed again (`flow/route_repair.tcl`). Two options are off:
`ROUTE_RESISTANCE_AWARE=1` puts both global routes in the router's
resistance-aware mode (run 31), and `ROUTE_RESIZE=1` runs a setup repair
that only resizes cells on the final global routes, ahead of the detailed
route (`flow/route_resize.tcl`). With both, run 32's estimate after the
route read +10.2 ps and its extraction -80.4 ps, against run 30's -84.6 ps
without them.
The repair on global routes is given an
iteration bound (`GRT_REPAIR_ITERATIONS` in `flow/route.mk`), but run 20's
repair went on past it, and the number of threads set its time: 1,416
iterations in 24 minutes at ten threads, against 1,010 in about 80 minutes
at three in run 19. The timing ECO on the routed database is two stages.
`make eco_repair` (`flow/eco_prepare.tcl`) extracts the routed wires in a
session of its own, then runs the repair in a second session
(`flow/eco_repair.tcl`); a stage of its own, so that a change to the ECO's
route does not run the repair again. Both timing sessions read the
libraries, the database and the constraints file once (`flow/eco_load.tcl`):
read over the flow's written SDC, the input delays with reference pins
stopped the timer (ORD-2018). The repair session takes the detailed
wires off its copy, routes it globally as the global-route stage does, and
repairs setup with the extracted parasitics on the nets that it does not
touch. The setup repair resizes cells and swaps threshold voltages and
pins, but inserts and removes no buffer: with new nets routed again in the
global router's incremental mode, run 25's repair swung between -44 and -282 ps
and then stopped on a negative edge usage (GRT-0229). Its changes are
written, and the hold repair, which inserts buffers, follows with the
incremental global route; its changes replace the first ones only if it
completes. It leaves transition and load alone: a transition repair ahead
of the setup repair took run 18's worst setup slack from -89.4 to
-348.4 ps. The timer runs with one thread in both sessions, since its
updates crashed with several (signal 11 on run 18). The changes are
written as commands (`5_3_eco_changes.tcl`). `make eco` (`flow/eco.tcl`)
runs them on the routed database. It first writes the routed wires to DEF
and reads them back (`flow/eco_wires.tcl`), with each path of the clock
trunk given a rectangle of the trunk rule's width and the trunk's nets
fixed: the router reads a path from the database at the layer's own width
and leaves the rule's width out, so the ECO's routes on runs 25 and 26 laid
signal wires at a narrow wire's spacing beside the 160 nm trunk wires on M6
and M7 (356 and 282 misses that sign-off found and the router did not
count), and on run 26 it took up parts of two trunk nets and left one open.
Only the nets
of new, resized or moved cells and the nets whose pins changed are then
routed again, and the fill cells are
placed. Where the router stops on a pin without an access point (DRT-1231),
that net's wire is removed and the route runs again in a new session
(`flow/eco_route.tcl`, `flow/eco_retry.tcl`), since in one session the
router keeps the stopped route's markers and runs to its iteration bound
(run 33). `ECO_USEFUL_SKEW=1` adds clock buffers in front of registers that
miss setup with slack after them (`flow/eco_skew.tcl`); it is off, because
its trial left a hold miss (run 34). The kit's platform has no metal fill rules, so the GDS has fill
cells but no metal fill.

Three settings bound the time of a run, and each is part of the key of the
stages it changes: `DETAILED_ROUTE_END_ITERATION=N` stops the detailed
router after N iterations (default: the stock 64), in `make route` and in
the ECO's route, `ECO_REPAIR_ITERATIONS` bounds the ECO's setup repair
(default 1,000), and `ECO_REPAIR=0` leaves the ECO's repair out, so that it
places the fill cells only. A database made with `DETAILED_ROUTE_END_ITERATION`
or `ECO_REPAIR=0` is not a closed layout: its routing violations and timing
misses stay, and `signoff` reports them.

## Own checks

These cover what `signoff` does not measure. Each was seen to fail on a bad
input.

| Script | Checks | Seen to fail on |
|---|---|---|
| `tests/four_state_reset.sh` | no control output unknown after reset, in Icarus, with a store to every directory clock-gate group | a stand-in with one register's reset removed, and the RTL before its AXI response fields were reset |
| `tests/check_flow.py` | no tool error, no constraint that matches nothing, macros legal, every supply pin on its net | a placed database whose port buffers were not connected to the supplies (2,422 pins) |
| `tests/check_floorplan.py` | utilization, keep-outs, pin sides, macro orientation and band, density per channel and strip, routing layers, nine scan chains | a DEF with one SRAM turned and one pin moved to the wrong edge |
| `tests/scan_shift.sh` | a shift through each of the nine chains on the netlist of a placed or final database, in Verilator, with the chains' inversions counted | the same netlist with the middle flop of one chain bypassed (chain 3, and the `pclk` chain 8) |
| `tests/check_electrical.py` | SLVT share of the logic cells and of all standard cells, at most 25% | the run 3 placement with the limit tightened to 4%, and a DEF with two SLVT cells of six |
| `model/apurimac_l2.py check` | the reference model against outcomes typed in from the specification | a copy with the partial-store poisoning changed |
| `tests/own_checks.sh` | runs every check of this table that reads the final layout, and the floorplan check on a legal copy of the global placement, for `make signoff`; fails if any of them fails | a checkout with no layout (five of six steps failed, and the script exited 1) |
| `tests/check_views_sdc.sh` | each hand-off SDC of `make views` (modes `func` and `shift` at SS and FF) names no path and sources no file, and loads alone in a fresh OpenSTA session on the final netlist and SPEF with no warning | a two-flop case with a port that the netlist lacks, and one that sources a file (`tests/cases/views_sdc`, in `make test`) |
| `tests/check_clock.tcl` | insertion delay and skew over every register and SRAM clock pin, and clock transition, at SS and FF each in its own session; on a routed database also the trunk's share of M6 and M7 | limits tightened (insertion 300 ps, skew 40 ps, transition 50 ps), a copy with one SRAM clock pin off its leaf, routed mode on an unrouted database, and the trunk share required at 96% against 95.2% |

Transition at the automotive limits and hold at FF have no script of their
own: `signoff` checks both in every mode and corner (its `electrical` and
`slack` checks, with the limits of the constraints), and the project writes
no copy of its checks.

The main documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the protocol models (`protocol.rst`), the
reference model (`model.rst`), integration notes (`integration.rst`), the
design review (`design_review.rst`) and the release notes (`release.rst`). `runs/` holds the run table and the
record of each run that decided something.

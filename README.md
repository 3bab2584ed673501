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

The picture is run 36's final database, the ECO's layout
(`flow/layout_picture.py`, cells only, no wires): macros dark grey,
directories red, queue, lookup and pending tables orange, read path green,
response buffers blue, core ports magenta, fabric port and control cyan,
crossbars olive.

**Status: not signed off.** The outline is fixed (die 284.688 x 285.120 um,
81,170 um2; doc/plan.rst, RTL freeze). The RTL was frozen at commit 90ca7f8
and changed once, at commit 67b8d82: an INJECT write that meets an
injection of the old setting no longer loses its ARM. That RTL, with the
constraints and flow of commit 287fc0b, is the frozen design, and run 35
(`runs/r35_injection_fix_build.rst`) is its layout: SIGNOFF OPEN with setup
at -76.6 ps at SS in `func` and 135 pins over the data transition limit,
and its clock tree misses insertion (384.2 ps), skew (86.8 ps) and clock
transition (82.2 ps) in the own check.

One more RTL change stands as an ECO on run 35's final database (`eco/`,
see The ECO below): a third INJECT setting written before any store, whose
one-bit tag equals that of a setting that has injected, must still inject.
Its testbench case fails on the frozen RTL and passes on the ECO's copy
(`test=ecc`, and a planted fault in the ECO's sign-off configuration). The
ECO also repairs the clock tree and setup. Run 36
(`runs/r36_eco_injection_and_clock.rst`) is its first build, on run 35's
build folder. The change and the repair routed with 0 violations, and the
finish report reads setup at -60.6 ps at SS (TNS -1.131 ns), against run
35's -76.6 ps. The clock tree came out worse, not better: insertion
418.7 ps, skew 125.5 ps and clock transition 135.8 ps at SS, with 72.8% of
the trunk on M6 and M7 (`tests/check_clock.tcl`). The trunk nets that the
edits changed were routed again with much of their length on M4 and M5,
where the estimate that chose the edits (326.1 ps, 58.2 ps, 60.7 ps)
assumed the trunk layers. Its sign-off run on the ECO's configuration gave
SIGNOFF FAIL with 26 checks passed: the final netlist is proved equal to
the ECO's RTL and to its resynthesised copy, gate-level simulation, the
planted fault, hold (+0.25 ps at FF), routing, DRC and LVS pass, setup and
data transition (175 pins) are open on their pending rows, and the ECO's
own targets of setup and skew fail (sign-off's skew 112.4 ps), as does the
record check, which has no row for the ECO. Run 36 is not a release and
does not replace run 35's figures.

Run 37 (`runs/r37_clock_whatif.rst`) timed edits of run 35's routed tree
against its extraction before any routing. Feeding the late north-west
quarter one level higher brings the latest sink to 354.6 ps on the
estimate but costs 53 ps of setup, since run 35's repair relied on those
late clocks, and sizes alone reach 364.3 ps. The tree of release 1.0's
database met insertion and skew, so the next ECO carries both RTL changes
to that database instead. Run 38 (`runs/r38_release_rebuild.rst`) rebuilds
it from commit 7389d4b and has not yet reached the route.

Release 1.0 (`doc/release.rst`) is still run 30 at commit 7389d4b, laid out
from the RTL before both changes: SIGNOFF FAIL, with setup at -31.7 ps at
SS and one routing violation. Its RTL has the INJECT fault that
`doc/release.rst` describes, with a software workaround; the ECO's
testbench case was not run on it. Run 32
(`runs/r32_resistance_aware_full.rst`, commit 860b34f) tried
resistance-aware global routes and a sizing-only repair on the final global
routes: setup -73.0 ps at SS. Both are options and off, because its
extraction after the detailed route was no better than run 30's.

The open items, with the best figure that a run has given:

| Item | Best figure | Cause |
|---|---|---|
| Setup at SS in `func` | frozen design: -76.6 ps, 261 endpoints, TNS -2.979 ns (run 35); its ECO: -60.6 ps in the finish report (run 36); RTL before the change: -31.7 ps, 131 endpoints (run 30) | The ECO's repair swaps threshold voltages only, so that no wire moves, and stopped at -48.3 ps on its estimate with the worst paths' cells at the fastest flavour. Run 35's worst path goes from a request crossbar queue entry to the crossbar's age matrix (`u_request_crossbar.older[41]`) through 17 wire buffers in five chains, crossing the north strip's width three times. In runs 30 and 32 the worst paths were the long nets from the banks to the response crossbar. The global route's estimate moved from -46.1 ps (run 30) to -142.5 ps (run 35) on the same flow with a netlist of 307 more cells; which change did it was not traced. The extraction read 11.4 ps worse than the route's estimate on run 35, 38.5 ps on run 30 and 90.6 ps on run 32. |
| Data transition | 135 pins over 100 ps at SS, worst 167.8 ps (run 35) | Wire-repair buffers on long nets across the channels. The ECO repairs no transition, because doing so took run 18's setup from -89.4 to -348.4 ps. |
| Clock insertion and skew | run 30: 342.7 ps and 64.2 ps at SS, within 350 and 80; run 35: 384.2 ps and 86.8 ps; run 36 (the ECO): 418.7 ps and 125.5 ps; run 37 found no edit of run 35's routed tree under 350 ps without a setup loss | In run 36 the trunk nets that the ECO's clock edits changed were routed again largely on M4 and M5 (`clk_trunk_87_net`: 87 of 152 um, 46.1 ps of wire delay). In run 35 the latest sinks are behind the directories' clock gates. After the clock tree the same check read 340.7 ps and 49.3 ps; the misses come from the routed trunk nets: one traced gate (bank 2, group 9) hangs straight on a trunk net and sees 63.2 ps of transition at its CLK pin. |
| Clock trunk on M6/M7 | 78.7% against at least 95% (run 30; run 35: 77.6%; run 36: 72.8%) | The detailed router moves a fifth of the trunk to M4 and M5. |
| Clock transition | 68.5 ps at SS at the input of a leaf buffer (run 25; run 30: 69.1 ps; run 35: 82.2 ps at `clk_trunk_47/A`; run 36: 135.8 ps at `clk_trunk_63_west/A`) | The same trunk wires on thin layers. |

`signoff/pending` lists each with its runs. Its rows for `slack` and
`electrical` name their items, `setup/func/SS` and `slew/*`, so any other
miss of those checks (hold at any corner, recovery, removal, clock gating,
pulse width, capacitance, fanout or port buffers) fails the sign-off run;
in run 35 every other item of both checks passes (fanout has no item,
since neither Liberty nor the constraints limit it). The `slew` items also
hold the clock pins, since the check does not split them from data pins. Run 35's views were
written by `make views` and each hand-off SDC loaded alone with no warning
(`tests/check_views_sdc.sh`); they were not otherwise read through.
`signoff run --release` has not been run on run 35, since its bars allow
no open item.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock `clk` at SS | 1.111 ns, within about 5% after placement | -14.1 ps after the placement repair (ideal clocks); on the final layout -76.6 ps at SS in `func` (261 endpoints, TNS -2.979 ns), +155.9 ps at TT, +219.1 ps at FF, and +376.7 ps at SS in `shift` (estimate: rests on the SRAM model, doc/integration.rst) | run 35, `signoff run` |
| Uncontended read latency | at most 8 cycles | 8 at every core port, 8 at the fabric port | bench `test=latency`, in run 35's `signoff run` |
| Sustained bank accesses per 1000 cycles | at least 3000 | 3193 | bench `test=workload`, in run 35's `signoff run` |
| Synthesized cells (plan about 50,000) | 100,000 planned, 150,000 allowed | 100,333 standard cells and the 8 macros (100,341 in all) | run 35 synthesis (current RTL) |
| Starting utilization | 54% | 53.9% at the fixed outline (run 12); run 35: 54.6% on the floorplan check's copy of the global placement, 60% at the finish (estimate: rests on the SRAM model, doc/integration.rst) | runs 12 and 35 |
| Line and branch coverage | 90% | passes | run 35, `signoff run` (coverage) |
| Mutants caught | 26 of 30, 14 of 20 | passes, with survivors 11 and 13 listed in `signoff/pending` | run 35, `signoff run` (mutants) |
| Setup and hold at SS and FF, all modes | no violation | setup -76.6 ps at SS in `func`, every other corner and mode met; hold +13.6 ps at SS, +6.7 ps at TT and +2.7 ps at FF in both modes (estimate: rests on the SRAM model, doc/integration.rst) | run 35, `signoff run` |
| Insertion delay, skew | 350 ps, 80 ps | 384.2 ps and 86.8 ps at SS, 279.2 ps and 75.4 ps at FF on the final layout, over the limits at SS; run 30: 342.7 ps and 64.2 ps (estimate: rests on the SRAM model, doc/integration.rst) | run 35, `tests/check_clock.tcl` |
| Clock trunk wire on M6/M7 | at least 95% | 77.6% (9,721 of 12,534 um) on the final layout, under the target; run 30: 78.7% | run 35, `tests/check_clock.tcl` |
| SLVT share of instances | at most 25% | 6.08% of logic cells, 6.12% of all standard cells | run 35, `tests/check_electrical.py` |
| Transition, data and clock | 100 ps, 60 ps | data over 100 ps at 135 pins at SS, 47 at TT, 27 at FF, worst 167.8 ps (`signoff`); clock 51.2 ps at the register pins at TT (`signoff`), but 82.2 ps at SS at `clk_trunk_47/A` and 80.3 ps at FF at the CLK pin of a directory clock gate (`tests/check_clock.tcl`) | run 35 |
| Static IR drop per rail | 3% | 2.11% (14.7 mV) on VSS and 1.17% on VDD at the assumed bumps of `signoff/power_sources.toml`; 91.2 mW at TT on the workload, 52.4 mW of it the SRAMs (estimate: the SRAM's power is its Liberty view's plus the specification's 4 mW per macro) | run 35, `signoff run` |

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
| `make test` | the checks of every landing (`tests/ci.sh`): reference model, four-state reset simulation of the RTL and of the ECO's RTL, `signoff run --only lock,design,bench,coverage,mutants`, the same check's lock, design and bench on the ECO's sources, the flow through global placement, its messages, `signoff run --early`, the floorplan and scan check, and the cases of the hand-off SDC check and the parasitic comparison |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco_repair`, `eco`, `finish` | the frozen design's flow stages; each is redone only when the content of the files that its own steps read changes, or an earlier stage was redone |
| `make eco_sources`, `eco_synth`, `eco_apply`, `eco_layout_route`, `eco_layout_repair`, `eco_layout_eco`, `eco_layout` | the ECO's stages (`eco/`), keyed the same way, in the flow variant `eco` |
| `make signoff` | the whole build to the ECO's GDS, with `signoff run` on `signoff/apurimac_l2_eco.toml` and the project's own checks (`tests/own_checks.sh`) on the ECO's final database; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make signoff_frozen` | the same for the frozen design (`signoff/apurimac_l2.toml`) |
| `make views` | hand-off views of the ECO's final database in build/views |
| `make model` | the Murphi protocol models, outside CI |
| `make rc_compare` | the global router's parasitic estimate (`flow/rc_estimate.tcl`) against the frozen design's final extraction, net by net (`flow/rc_compare.py`), outside CI; `RC_NETS=FILE` lists chosen nets |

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

## The ECO

The design is frozen at the RTL, constraints and flow scripts of run 35.
The later change stands as an ECO in `eco/`, a script on run 35's final
database, which `make finish NUM_CORES=14` rebuilds from the frozen files
(run 35 was built at 14 threads; another thread count gives another
database, on which the ECO's clock sizes were not chosen).

| File | Role |
|---|---|
| `eco/inject_spent.patch` | the RTL change and its testbench case, applied by `eco/sources.sh` to a copy of `rtl/` and `tb/` in build/eco/src, with build/eco/design.json naming the copy |
| `eco/apply.tcl` | the change on the final database: an XNOR2 and an OA21 in front of each bank's `inject_spent` register, then the clock tree's edits (`eco/clock_edits.tcl`) and sizes (`eco/clock_sizes.tcl`); the wires of every changed net are removed |
| `eco/clock_sizing.tcl` | writes `eco/clock_sizes.tcl` from the frozen database, its extraction and the same edits, whose nets it estimates |
| `eco/whatif/` | clock what-if on the frozen database and its extraction (`clock_whatif.tcl`, with an edit file as `WHATIF_EDITS`, and `tree.py` for the table), outside the build |
| `eco/route.tcl` | routes the nets without wires, with the router's later sessions where it stops on a pin without an access point (`eco/route_retry.tcl`) |
| `eco/prepare.tcl`, `eco/repair.tcl`, `eco/eco.tcl` | the frozen design's timing ECO (`flow/eco_prepare.tcl`, `flow/eco_repair.tcl`, `flow/eco.tcl`), with setup repaired by threshold voltage swaps alone, whose cells keep their wires, and hold by buffers |
| `signoff/apurimac_l2_eco.toml` | the ECO's sign-off configuration: the same limits, the patched sources, the resynthesised copy (`make eco_synth`) for the equivalence check, a `[frozen]` table against run 35's final database, its own targets (setup no worse than release 1.0's -31.7 ps, and sign-off's skew within 80 ps), and a planted fault (`eco/faults/spent_state_kept.patch`) that the bench must catch |

After run 36 the ECO's two new nets in each bank were renamed apart from
their cells (`eco_inject_match_0_net` and so on): with the same names,
Yosys and Verilator refused the final netlist, and sign-off's netlist
checks could not run. That version of `eco/apply.tcl` has not been run
from the start; run 36's database was renamed the same way by hand for its
second sign-off run.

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
| `tests/own_checks.sh` | runs every check of this table that reads the final layout, and the floorplan check on a legal copy of the global placement, for `make signoff`; fails if any of them fails; `FINAL_RESULTS` and `OWN_RTL` name the ECO's final database and RTL copy | a checkout with no layout (five of six steps failed, and the script exited 1) |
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

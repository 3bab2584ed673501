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

The picture is the placed design of run 3 (`flow/layout_picture.py`):
macros dark grey, directories red, queue, lookup and pending tables orange,
read path green, response buffers blue, core ports magenta, fabric port and
control cyan, crossbars olive.

**Status: not signed off.** The design has been synthesized and placed. The
clock tree, routing, GDS and a full `signoff run` are not done yet, and
placed timing misses the period by about two periods, because the request and
response crossbars read all four banks or all seven ports in one cycle across
the macro band (runs/r03_free_crossbar_gates.rst). The open items are listed
in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock `clk` at SS | 1.111 ns, within about 5% after placement | WNS -2251 ps, TNS -2273 ns after detailed placement | run 3 |
| Uncontended read latency | at most 8 cycles | 7 | bench `test=latency` |
| Sustained bank accesses per 1000 cycles | at least 3000 | 3271 | bench `test=workload` |
| Synthesized cells (plan about 50,000) | 100,000 planned, 150,000 allowed | 92,593 | run 1 synthesis |
| Starting utilization | 54% | 54% at the floorplan, 60.1% after repair | run 3 |
| Line and branch coverage | 90% | passes | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | passes | signoff mutants |
| Setup and hold at SS and FF, all modes | no violation | not measured | |
| Insertion delay, skew | 350 ps, 80 ps | not measured | |
| Clock trunk wire on M6/M7 | at least 95% | not measured | |
| SLVT share of instances | at most 25% | not measured after repair | |
| Fabric read, first R beat after AR | 8 cycles | 9 | testbench trace, listed in signoff/pending |
| Transition, data and clock | 100 ps, 60 ps | not measured after repair | |
| Static IR drop per rail | 3% | not measured | |

Figures that rest on the SRAM macro's timing, which has only a typical
view, are estimates.

## Tools

The project needs the tools of this machine's image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7
platform, Verilator, Icarus Verilog, KLayout with its Python module, and the
sign-off command `signoff`, which is the project's sign-off. `make model`
installs rumur from Debian for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (`tests/ci.sh`): reference model, four-state reset simulation, `signoff run --only lock,design,bench,mutants`, the flow through global placement, its messages, `signoff run --early`, and the floorplan and scan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages; each is redone only when the content of its inputs changes |
| `make model` | the Murphi protocol models, outside CI |
| `make views`, `make signoff` | hand-off views in build/views, and the full sign-off run with the project's own checks |

The stages from `cts` on, `views` and `signoff` call the flow's stock steps
and have not been run on this design yet, since placed timing is not closed.

## Own checks

These cover what `signoff` does not measure. Each was seen to fail on a bad
input.

| Script | Checks | Seen to fail on |
|---|---|---|
| `tests/four_state_reset.sh` | no control output unknown after reset, in Icarus, with a store to every directory clock-gate group | a stand-in with one register's reset removed, and the RTL before its AXI response fields were reset |
| `tests/check_flow.py` | no tool error, no constraint that matches nothing, macros legal, every supply pin on its net | a placed database whose port buffers were not connected to the supplies (2,422 pins) |
| `tests/check_floorplan.py` | utilization, keep-outs, pin sides, macro orientation and band, density per channel and strip, routing layers, nine scan chains | a DEF with one SRAM turned and one pin moved to the wrong edge |
| `model/apurimac_l2.py check` | the reference model against outcomes typed in from the specification | a copy with the partial-store poisoning changed |

Not written yet: the scan shift simulation, and the scripts for insertion
delay, skew, trunk share, SLVT share, transition and hold at FF, which need
the clock tree.

The main documents are in `doc/`: the plan (`plan.rst`), the interface
specification (`interface.rst`), the protocol models (`protocol.rst`), the
reference model (`model.rst`), integration notes (`integration.rst`) and the
design review (`design_review.rst`). `runs/` holds the run table and the
record of each run that decided something.

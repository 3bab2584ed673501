Run 37: clock what-if on run 35's final database
================================================

What was run
------------

``eco/whatif/clock_whatif.tcl`` on run 35's final database, with the
extraction of that database read over an estimate of every net, at SS in
``func``, one OpenROAD session of one thread for each trial. Each trial
sources an edit file from ``eco/whatif/``, and ``eco/whatif/tree.py``
summarises the tree table that the script writes. Nothing was placed or
routed. With no edit, the script reads exactly sign-off's setup figures of
run 35 (-76.6 ps, TNS -2.979 ns, 261 endpoints) and the own clock check's
insertion, skew and transition (384.2, 86.8 and 82.2 ps).

The question was whether any edit of run 35's routed tree could bring
insertion under 350 ps without costing setup, before another ECO cycle of
about three hours was spent on it.

Where the tree is late
----------------------

``clk_root_1`` at (48, 145) um drives the two centre buffers at (156, 146)
um. The north-west quarter (``clk_trunk_87`` and below, 293 leaf buffers)
is then fed back west over about 110 um, and its sinks reach 320.7 to
384.2 ps. The north-east quarter spans 298.4 to 376.0 ps, its latest sinks
under ``clk_trunk_68``, and the south half 297.4 to 338.8 ps.

Results
-------

Figures in ps at SS. Edited nets are estimated at 0.018 kohm/um. With that
value the four top trunk nets, estimated with their topology unchanged,
put the latest sink 9.5 ps later, and setup 3.7 ps worse, than their
extraction does. Transition is the worst at the input of a tree cell.

======================================================== ======= ===== ========== ===========================
Trial (edit file)                                        Latest  Skew  Transition Setup WNS, TNS, endpoints
======================================================== ======= ===== ========== ===========================
Run 35 as routed (none)                                  384.2   86.8  82.2       -76.6, -2.979 ns, 261
Top four trunk nets estimated (``renamed_top``)          393.7   94.4  82.2       -80.3, -3.062 ns, 270
Sizes only (``sizes_only``)                              364.3   66.0  79.1       -86.1, -3.121 ns, 206
North-west quarter and ``clk_trunk_68`` fed one level    354.6   68.0  102.8      -129.2, -9.050 ns, 442
higher (``bypass``, estimate)
``clk_root_1`` as BUFx24 (``root_x24``)                  389.8   86.8  82.2       -76.6, -2.977 ns, 261
Both root buffers as BUFx16f (``roots_x16f``)            388.7   86.8  82.2       -76.6, -2.978 ns, 261
======================================================== ======= ===== ========== ===========================

Taking the late quarter's trunk from ``clk_root_1`` directly moves its
sinks 50 ps earlier, and its estimate lands near the limit. Setup then
loses 53 ps, because run 35's timing repair was made against the tree as
it was built: paths into the north-west quarter relied on its late
clocks. Sizes alone keep skew within 80 ps but miss insertion by 14 ps and
cost 9.5 ps of setup. Larger root buffers make the whole tree later, since
their input capacitance loads a 50 um wire from the clock port's buffer.

Decision
--------

No edit found here meets insertion without a setup loss larger than the
16 ps that run 36's threshold voltage swaps recovered. The tree of the
release database (run 30) met insertion and skew, so the next ECO carries
both RTL changes to that database. Run 38 rebuilds it from commit 7389d4b.

Not done
--------

The setup loss of the bypass was not traced path by path. Hold was not
evaluated in any trial. The fast corner was not run.

Run 2: timing-driven global placement (stopped)
===============================================

Flow: ``make place NUM_CORES=8`` with the region fix of run 1 and
``GPL_TIMING_DRIVEN = 1``.

Global placement reached its first timing-driven iteration at 63% overflow
and started its virtual repair_design pass::

    [INFO GPL-0101]    Iter: 196, overflow: 0.633, keep resizer changes at: 1, HPWL: 909509176
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     86594

The pass printed nothing more in 7 minutes, with OpenROAD on one core, while
the whole of wirelength-driven global placement takes about 3 minutes. Scan
replacement already drives ``scan_en`` through a buffer tree, so that net is
not the cause this time. We did not find which net held it up.

Decision: timing-driven global placement stays off, and the run was stopped.
Run 3 is the same flow with it off. The regions and the later repair steps
then carry timing.

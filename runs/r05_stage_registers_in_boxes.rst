Run 5: stage registers in the crossbar boxes (stopped)
======================================================

Flow: ``make place NUM_CORES=8`` with the changes listed at the end of the
run 4 record, except the store merge and the pending table fields, which came
later. The gates whose every load belongs to one unit joined that unit, with
no exception.

Global placement ended at 1.97% of the tiles overflowed (run 4: 1.22%), and
the ``xbar_south`` box held 16,201 instances against 8,602 in run 4. The rule
had pulled the read multiplexers of the response buffers out of the banks
into the crossbar box, because they drive only the crossbar's holding and
stage registers, so every stored beat of every buffer crossed the gap
instead of the chosen one.

repair_design had worked through 95,000 of about 103,000 nets after 46
minutes and was slowing, while run 6 of the corrected rules reached the same
point in about 30. We stopped run 5 there, so it has no timing figures.

Fix for run 6: a gate whose inputs all come from one other unit stays with
them, and only then does the load rule apply.

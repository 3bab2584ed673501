# Setup repair after placement, with ideal clocks
# The stock flow repairs setup only after the clock tree. We repair here as well, so that placed
# timing shows what the floorplan and the RTL allow and the tree starts from closed paths.
# The worst paths are repaired to the end, and total slack only over the worst fifth of the
# endpoints, which bounds the run time on the full netlist.
set ::env(TNS_END_PERCENT) 20
repair_timing_helper -setup

# Supplies of the new buffers
global_connect

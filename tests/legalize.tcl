# Legal copy of a globally placed database, for the floorplan check in CI
read_db $::env(PLACED_DB)

# As in the flow, the regions end with global placement
source flow/release_regions.tcl
detailed_placement
check_placement
write_db $::env(LEGAL_DB)

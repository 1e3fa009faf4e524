# Deliberately wrong copy of the placed tile, for showing that the floorplan check fails:
# one pin moved to the south edge, one cell's supply pin cut, one instance unplaced.
read_db $::env(RXEQ_GOOD_DB)
set block [ord::get_db_block]

place_pin -pin_name {la_map[3]} -layer M5 -location {20.004 0} -pin_size {0.024 0.096} -force_to_die_boundary

set inst [lindex [$block getInsts] 100]
[$inst findITerm VDD] disconnect

[lindex [$block getInsts] 200] setPlacementStatus NONE

write_db $::env(RXEQ_BAD_DB)

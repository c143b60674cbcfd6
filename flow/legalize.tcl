# Legal global placement for CI

read_db $::env(PLACED_ODB)

# Put every cell on a site and row, without the improvement passes of
# detailed placement. The early sign-off judges taps only for cells that
# lie on a row, and the keep-out check counts every overlap.
detailed_placement
check_placement

# connect the supply pins of the cells that global placement added
source [file join [file dirname [info script]] place.tcl]

write_db $::env(LEGAL_ODB)

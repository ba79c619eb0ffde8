# Sign-off's constraints of one mode and corner, in ps and fF, for the hand-off
source scripts/handoff/load.tcl

set slice_lib [expr {[info exists ::env(HANDOFF_SLICE_LIB)] ? $::env(HANDOFF_SLICE_LIB) : ""}]
read_corner_libraries $::env(HANDOFF_CORNER) $slice_lib
read_db $::env(HANDOFF_DB)
read_signoff_sdc $::env(HANDOFF_EFFECTIVE)

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 4 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# With set_units first, a reader whose units differ warns instead of reading
# every value 1,000 times too small or too large.
set handle [open $::env(HANDOFF_SDC) w]
puts $handle "# [[ord::get_db_block] getName], $::env(HANDOFF_MODE) mode at $::env(HANDOFF_CORNER): the constraints that sign-off timed"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle

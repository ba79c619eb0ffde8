# Liberty view of the routed top at one corner
source scripts/handoff/load.tcl

set corner $::env(HANDOFF_CORNER)
set library $::env(HANDOFF_LIB)
read_corner_libraries $corner $::env(HANDOFF_SLICE_LIB)
read_db $::env(HANDOFF_DB)
read_signoff_spef $::env(HANDOFF_SPEF)

# The model is timed on sign-off's constraints of func at this corner, with
# the driver on clk taken out: write_timing_model would add that driver's
# delay to every arc, as in the slice's views.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell .*\[get_ports \{clk\}\]$}]
if {[llength $lines] - [llength $kept] != 1} {
  error "$::env(HANDOFF_SDC) has no single driving cell on clk to take out"
}
set model_sdc $::env(HANDOFF_WORK)/[file rootname [file tail $library]].sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_signoff_sdc $model_sdc

# The model carries the tree's insertion in its arcs. No source latency is
# set: on lite_clk it would drop the path up to the divider's gate.
report_clock_latency -digits 1
report_checks -path_delay min_max -format end -digits 1
set name [file rootname [file tail $library]]
write_timing_model -library_name $name -cell_name hrw_top $library

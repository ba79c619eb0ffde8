# hrw_slice checks on the globally placed database, for continuous integration
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)
set_thread_count $::env(FLOW_THREADS)
read_corner_libraries
read_db $build/4_1_global_place.odb
set sdc $::env(CHECK_SDC)
read_checked_sdc $sdc

# In shift, OpenSTA passes no edge through a clock gate whose test enable is
# held high, so the gated registers would read as unclocked; that mode is
# checked for its names only.
if {$::env(CHECK_ENDPOINTS)} {
  check_constrained $build/reports/check_setup_[file rootname [file tail $sdc]].txt
}
check_macro_placement
check_pins_on_track
check_supply_connections
puts "placed database checks: pass"

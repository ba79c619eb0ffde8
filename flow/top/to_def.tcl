# hrw_top routed database to DEF, for the ECO and finish stages to read afresh
#
# After the global-route stage's clock rebalance, the routed database's
# instance name table no longer answers every lookup: filler placement then
# spun in dbInst::create's name check for over 30 minutes (it takes 7 s on
# the placed database), and an ECO's pin access stopped on an instance it
# could not find (DRT-0297) (run 13). The cause was not found. A DEF written
# from the database and read into a new one rebuilds the table.
source flow/top/load.tcl
read_physical_views
source flow/common/vt_swaps.tcl
read_db $::env(TOP_DEF_FROM)
# with the threshold-voltage stage's swaps, when it ran
if {[info exists ::env(TOP_VT_SWAPS)] && $::env(TOP_VT_SWAPS) ne ""} {
  write_def $::env(TOP_DEF_TO).unswapped
  apply_vt_swaps $::env(TOP_VT_SWAPS) $::env(TOP_DEF_TO).unswapped $::env(TOP_DEF_TO)
  file delete $::env(TOP_DEF_TO).unswapped
} else {
  write_def $::env(TOP_DEF_TO)
}

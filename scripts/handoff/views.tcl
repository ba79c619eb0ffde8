# Netlists of a level for simulation and LVS, and the top's LEF
source flow/common/platform.tcl
set_thread_count $::env(HANDOFF_THREADS)

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
file mkdir $out/netlist

# the simulation netlist, without taps, fillers and decaps
set ::env(NETLIST_DB) $::env(HANDOFF_DB)
set ::env(NETLIST_OUT) $out/netlist/$level.v
source scripts/write_netlist.tcl
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(HANDOFF_DB) holds [$block getName], not $level"
}

# The LVS netlist keeps every cell, as the layout does.
write_verilog -include_pwr_gnd $out/netlist/$level.pg.v

# The slice's LEF is the flow's own abstract, which the top was built on.
if {$level eq "hrw_top"} {
  file mkdir $out/lef
  write_abstract_lef -bloat_occupied_layers $out/lef/$level.lef
}

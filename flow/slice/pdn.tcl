# hrw_slice power grid
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/common/checks.tcl

set build $::env(SLICE_BUILD)
open_stage $build/2_floorplan.odb $::env(SLICE_SDC) $::env(FLOW_THREADS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 pairs come every 2.7 um. At 5.4 um the static drop read 0.97%
# against 0.4% (run 9): the cells hung on up to 2.7 um of M1 and M2 rail
# between M5 stacks, and the rails at the macros' placement halos had no
# stack at all, because the core straps ended at the same halo and left no
# room for the via enclosure. The power grid's macro halo is therefore 1 um
# inside the placement halo of 2 um, so that each core strap runs past the
# last rail beside a macro.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grids
# The SRAMs' supply pins are M4 rails across the macro; M5 straps over each
# macro join them to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage pdn $build/reports/summary.txt 0
save_stage $build/3_pdn.odb

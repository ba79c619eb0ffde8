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

# The southern third, below the template macros, holds the merge logic and
# draws the most current, so its M6 straps are at half the pitch.
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMin])}]
  }
}
set core [$block getCoreArea]
set south_height [expr {double($south_top - [$core yMin]) / $units}]
set north_height [expr {double([$core yMax] - $south_top) / $units}]
set south_straps [expr {int($south_height / 2.7)}]
set north_offset [expr {0.513 + $south_straps * 2.7}]
set north_straps [expr {int(($north_height + $south_height - $north_offset) / 5.4) + 1}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 \
  -number_of_straps $south_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $north_offset \
  -number_of_straps $north_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grids
# The SRAMs' supply pins are M4 rails across the macro; M5 straps over each
# macro join them to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage pdn $build/reports/summary.txt 0
save_stage $build/3_pdn.odb

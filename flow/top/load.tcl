# views shared by the top's OpenROAD stages
source flow/common/platform.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports

proc read_physical_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $::env(TOP_SLICE_LEF)
}

proc read_timing_views {} {
  global platform_dir corners
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    foreach file [cell_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $::env(TOP_SLICE_LIB_[string toupper $corner])
  }
}

# The kit gives M8 and M9 no resistance, which stops power-grid analysis
# (PSM-0021), so they get the extraction rules' values.
proc read_wire_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc read_flow_constraints {} {
  read_sdc $::env(TOP_SDC)
}

proc load_stage {database} {
  read_timing_views
  read_db $database
  read_wire_settings
  read_flow_constraints
}

# A routed stage is read back from the DEF that flow/top/to_def.tcl wrote of
# it (see there). A DEF carries no global connection rules, so they are given
# again: without them the fillers' supply pins stayed on no net (run 13b).
proc load_def_stage {def} {
  read_timing_views
  read_physical_views
  read_def $def
  read_wire_settings
  read_flow_constraints
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

# Repair and tree buffers join no group, so those named for a spine stage
# join its fence before legalization.
proc join_stage_fences {} {
  set block [ord::get_db_block]
  foreach stage {0 1 2 3} {
    set group [$block findGroup spine_stage_$stage]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq "NULL" && [string match u_spine_stage_$stage/* [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
}

# With both corners in one session, OpenSTA gives lite_clk the slow corner's
# latency up to its clock gate at the fast corner too. Hold between core_clk
# and lite_clk then reads about 250 ps worse than it is, and repair would pad
# those paths for nothing. The flow leaves those crossings to sign-off, which
# times one corner at a time; hold within each clock is repaired as usual.
proc skip_lite_crossing_hold {} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lite_clk]
  set_false_path -hold -from [get_clocks lite_clk] -to [get_clocks core_clk]
}

# Legalizes new and resized cells with the given cells held in place, so that
# their routed or guided pins stay. The detailed placer left one new buffer
# unmoved with the rest held: one inside a stage's fence, one on top of a
# tap (DPL-0033, run 16 and a trial of run 16a). Then it is run once more
# with every cell free; it moves only cells that are not legal.
proc legalize_holding {held} {
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    puts "legalization with [llength $held] cells held failed ($message); again with every cell free"
    detailed_placement
    check_placement -verbose
  }
}

# hrw_top synthesis at the slow corner, with hrw_slice as a black box
yosys -import
source flow/common/platform.tcl

set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set cell_libraries [cell_liberty_files ss]

# Cells and the slice's macros, which the slice's RTL names even as a black
# box. The slice itself comes from its RTL ports, so the netlist does not
# depend on the slice's views.
foreach file [concat $cell_libraries $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

set blackboxes {--blackboxed-module hrw_slice}
foreach name $macro_names {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top hrw_top {*}$blackboxes {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top hrw_top

# The spine stages stay modules of their own, so that the floorplan can fence
# each stage's cells by its instance name.
setattr -mod -set keep_hierarchy 1 hrw_spine_stage*

# Register arrays become flops here, one for each word and bit of the RTL.
# Left to synth, memory_share and opt_mem_widen pack the ingress credit
# counters four words to one (u_ingress.word_credit[0][35]), and those names
# then pair with the wrong RTL bits in the sign-off comparison with the RTL.
yosys proc
memory_collect
memory_map

# Flops also keep the RTL's state encoding and are never merged. An FSM
# recoded to one-hot reuses the register's name for more bits (command_slice
# grows from 3 to 8), and a merged flop leaves its twin without a partner
# (s_axil_rresp[1] into s_axil_bresp[1]). The sign-off comparison with the
# RTL loses both, and everything that reads them.
setattr -set keep 1 t:\$*dff*

# Generic synthesis, mapping left to abc. Carry chains are mapped as
# Han-Carlson prefix trees, because the ripple default puts the time of day's
# 64-bit add over a core cycle.
synth -top hrw_top -flatten -noabc -nofsm -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top hrw_top -flatten -noabc -run fine:
chformal -remove
delete t:\$print
opt -purge

# Flops take the names of the registers that they hold, so that the floorplan
# can find each unit's registers after flattening.
yosys rename -wire t:\$_*DFF*

# flops
set dont_use {}
foreach pattern $synthesis_dont_use_cells {
  lappend dont_use -dont_use $pattern
}
set flop_library [lsearch -inline $cell_libraries *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $flop_library {*}$dont_use
opt
setundef -zero

# combinational mapping, each input driven by a BUFx2 into four of its inputs
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.9"
close $handle
set liberty_arguments {}
foreach file $cell_libraries {
  lappend liberty_arguments -liberty $file
}
abc -D $::env(TOP_PERIOD_PS) {*}$liberty_arguments {*}$dont_use -constr $constraints

# netlist clean-up for OpenROAD
splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check -mapped
set stat_liberty {}
foreach file $cell_libraries {
  lappend stat_liberty -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$stat_liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

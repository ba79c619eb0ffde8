# hrw_slice synthesis at the slow corner
yosys -import
source flow/common/platform.tcl

set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports
set liberty_files [concat [cell_liberty_files ss] $macro_libs]

# cells and macros as black boxes
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

set blackboxes {}
foreach name $macro_names {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --ignore-assertions --top hrw_slice {*}$blackboxes {*}$::env(SLICE_RTL)
setattr -unset init
hierarchy -check -top hrw_slice

# generic synthesis, mapping left to abc
synth -top hrw_slice -flatten -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
set dont_use {}
foreach pattern $synthesis_dont_use_cells {
  lappend dont_use -dont_use $pattern
}
set flop_library [lsearch -inline [cell_liberty_files ss] *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $flop_library {*}$dont_use
opt
setundef -zero

# combinational mapping for the clock, from a BUFx2 into four of its inputs
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.9"
close $handle
set liberty_arguments {}
foreach file [cell_liberty_files ss] {
  lappend liberty_arguments -liberty $file
}
abc -D $::env(SLICE_PERIOD_PS) {*}$liberty_arguments {*}$dont_use -constr $constraints

# netlist clean-up for OpenROAD
splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
opt_clean -purge

# reports
tee -o $reports/synth_check.txt check -mapped
set stat_liberty {}
foreach file $liberty_files {
  lappend stat_liberty -liberty $file
}
tee -o $reports/synth_stat.txt stat {*}$stat_liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

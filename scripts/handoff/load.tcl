# Libraries and sign-off constraints for the hand-off sessions
source flow/common/platform.tcl

set_thread_count $::env(HANDOFF_THREADS)
dict set corners tt {library TT}

# One corner per session: with several corners loaded, OpenSTA gives every
# corner's model the slow delays.
proc read_corner_libraries {corner block_lib} {
  global macro_libs
  suppress_msg 1212
  foreach file [concat [cell_liberty_files [string tolower $corner]] $macro_libs] {
    read_liberty $file
  }
  if {$block_lib ne ""} {
    read_liberty $block_lib
  }
}

# Sign-off writes its effective constraints with times in ns and loads in
# fF, while the kit's libraries and the project's constraints are in ps.
# Times are read in ns and the commands go back to ps afterwards.
proc read_signoff_sdc {file} {
  if {![file isfile $file]} {
    error "no file $file"
  }
  set_cmd_units -time ns
  read_sdc $file
  set_cmd_units -time ps
}

# Sign-off's SPEF names hierarchy with the divider |, which the reader must
# take from its header; the session goes back to / after it.
proc read_signoff_spef {file} {
  if {![file isfile $file]} {
    error "no file $file"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef $file
  sta::set_path_divider /
}

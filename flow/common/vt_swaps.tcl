# Threshold-voltage swaps on a routed database: a cell changes flavour, not
# size, so its outline and pins stay and no wire moves. A swap in the
# database drops the cell's wires, so the swaps are chosen in one session
# and written into the routed DEF, which a later session reads.

proc base_cell {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "" base
  return $base
}

proc vt_swappable {iterm pattern} {
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp "^(.*)_ASAP7_75t_($pattern)\$" $master -> base] ||
      [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base] ||
      [[$iterm getNet] getSigType] eq "CLOCK"} {
    return ""
  }
  return $base
}

# Every cell on a path under setup_margin goes to its SLVT flavour, round by
# round until no such path has a cell left to swap; then every cell on a
# path under hold_margin at FF goes to RVT where its setup slack is at least
# setup_room. Registers, clock gates and the clock nets' cells keep theirs.
# An incremental global route must be open (a swap notifies the router).
proc choose_vt_swaps {setup_margin hold_margin setup_room} {
  global dont_use_cells
  set db [ord::get_db]
  for {set round 1} {$round <= 20} {incr round} {
    set chosen {}
    foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $setup_margin] {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set base [vt_swappable $iterm R|L]
        if {$base eq ""} continue
        set faster [$db findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern [$faster getName]]} {
            set barred 1
          }
        }
        if {$barred} continue
        dict set chosen [[$iterm getInst] getName] [list [$iterm getInst] $faster]
      }
    }
    # paths are read in full before any swap, which changes the timing graph
    dict for {name entry} $chosen {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts [format "vt swaps: round %d, %d cells to SLVT, setup %.1f ps" $round [dict size $chosen] \
      [sta::worst_slack -corner ss -max]]
    if {![dict size $chosen]} break
  }

  for {set round 1} {$round <= 20} {incr round} {
    # a slack read frees the paths, so their pins are gathered first
    set pins {}
    foreach path_end [sta::find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $hold_margin] {
      lappend pins {*}[[$path_end path] pins]
    }
    set chosen {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set base [vt_swappable $iterm L|SL]
      if {$base eq "" || [get_property $pin slack_max] < $setup_room} continue
      set slower [$db findMaster ${base}_ASAP7_75t_R]
      if {$slower eq "NULL"} continue
      dict set chosen [[$iterm getInst] getName] [list [$iterm getInst] $slower]
    }
    dict for {name entry} $chosen {
      lassign $entry inst master
      $inst swapMaster $master
    }
    puts [format "vt swaps: hold round %d, %d cells to RVT, hold %.1f ps" $round [dict size $chosen] \
      [sta::worst_slack -corner ff -min]]
    if {![dict size $chosen]} break
  }
}

# The changes of flavour against the masters before (name -> master), into
# swaps_file; a change of size is an error, since it would move pins.
proc write_vt_swaps {before swaps_file} {
  set handle [open $swaps_file w]
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the swaps added $name"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[base_cell $old] ne [base_cell $new]} {
      error "$name changed from $old to $new"
    }
    puts $handle "$name $old $new"
    incr kept
  }
  close $handle
  puts "vt swaps: $kept cells change flavour"
}

# The masters of swaps_file replaced in a DEF's COMPONENTS section.
proc apply_vt_swaps {swaps_file def_in def_out} {
  set swaps {}
  set handle [open $swaps_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign $line name old new
    dict set swaps $name [list $old $new]
  }
  close $handle
  set input [open $def_in]
  set output [open $def_out w]
  set section ""
  set applied 0
  while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set section components
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set section ""
    } elseif {$section eq "components" && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> lead name gap master rest] &&
              [dict exists $swaps $name]} {
      lassign [dict get $swaps $name] old new
      if {$master ne $old} {
        error "$name is $master in the DEF, not $old"
      }
      set line "$lead$name$gap$new$rest"
      incr applied
    }
    puts $output $line
  }
  close $input
  close $output
  if {$applied != [dict size $swaps]} {
    error "[dict size $swaps] swaps chosen, $applied found in the DEF"
  }
  puts "vt swaps: $applied masters replaced in the DEF"
}

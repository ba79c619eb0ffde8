# Checks that stop a stage: constraints, macros, pins and supplies

# Reads an SDC and fails on any warning it gives, which is how OpenSTA
# reports a name that matches nothing (STA-0366 and the like).
proc read_checked_sdc {sdc} {
  utl::redirectStringBegin
  set status [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$status} {
    error "$sdc: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING|ERROR|not found}]
  if {[llength $warnings]} {
    error "$sdc gives [llength $warnings] warnings: [join $warnings {; }]"
  }
}

# Fails on unconstrained endpoints, unclocked registers, registers with more
# than one clock, and combinational loops.
proc check_constrained {report_file} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::redirectStringEnd]
  set handle [open $report_file w]
  puts -nonewline $handle $text
  close $handle
  set findings [lsearch -all -inline -regexp [split $text \n] {^Warning}]
  if {[llength $findings]} {
    error "check_setup: [join $findings {; }] (see $report_file)"
  }
  puts "check_setup: clean"
}

# Every macro is placed and fixed, inside the core, on the manufacturing
# grid, clear of the other macros, with its pins on the M4 tracks.
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set m4_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -sorted -integer -exact $m4_tracks $centre] < 0} {
        lappend faults "$name/[[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
  if {![llength $boxes]} {
    lappend faults "no macros"
  }
  if {[llength $faults]} {
    error "macro placement: [join $faults {; }]"
  }
  puts "macro placement: [llength $boxes] macros legal"
}

# Every signal pin lies on the die edge, on a track of its layer and on the
# manufacturing grid.
proc check_pins_on_track {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die [$block getDieArea]
  set tracks {}
  set faults {}
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $tracks $layer]} {
          set track_grid [$block findTrackGrid [$box getTechLayer]]
          dict set tracks $layer x [lsort -integer -unique [$track_grid getGridX]]
          dict set tracks $layer y [lsort -integer -unique [$track_grid getGridY]]
        }
        set horizontal [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL"}]
        if {$horizontal} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set on_track [expr {[lsearch -sorted -integer -exact [dict get $tracks $layer y] $centre] >= 0}]
        } else {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set on_track [expr {[lsearch -sorted -integer -exact [dict get $tracks $layer x] $centre] >= 0}]
        }
        set on_grid [expr {!([$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid)}]
        set on_edge [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ||
          [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
          [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
        if {!$on_track || !$on_grid || !$on_edge || !$inside} {
          lappend faults "[$port getName] on $layer (track $on_track, grid $on_grid, edge $on_edge, inside $inside)"
        }
        incr count
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] pins misplaced: [join [lrange $faults 0 20] {; }]"
  }
  puts "pins: $count on track, on grid and on the die edge"
}

# Every supply pin of every instance is on VDD or VSS, by its kind.
proc check_supply_connections {} {
  set block [ord::get_db_block]
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr count
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins not on their supply: [join [lrange $faults 0 20] {, }]"
  }
  puts "supplies: $count supply pins connected"
}

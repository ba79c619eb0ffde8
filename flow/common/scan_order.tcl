# Scan chains stitched again once the clock tree is built

proc scan_source_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "$port_name reaches no scan input"
    }
    set net $next
  }
}

# Within each strip of stitch_scan_chains, consecutive flops share their clock
# leaf where they can: the leaves' groups of flops follow the chain's path up
# the west half and down the east half, and so do the flops inside a group.
# Stitching by location alone puts neighbours on leaves up to 70 ps apart,
# which took one hold buffer for every third flop. Buffers left without a
# load are removed. Returns the chain lengths.
proc restitch_scan_chains_by_clock {chains} {
  set block [ord::get_db_block]

  set sources {}
  set sinks {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sources [scan_source_net "scan_in\[$chain\]"]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "no scan_out_buffer_$chain"
    }
    lappend sinks [$buffer findITerm A]
  }

  set flops {}
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_nets [[$scan_input getNet] getName]
    }
    $scan_input disconnect
    lassign [instance_centre $inst] x y
    lappend flops [list $inst $x $y [[$inst findITerm CLK] getNet]]
  }
  foreach sink $sinks {
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect
  }

  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]

    # groups by clock leaf, placed on the path by their centre
    set groups {}
    foreach entry $strip {
      dict lappend groups [lindex $entry 3] $entry
    }
    set keyed {}
    dict for {leaf members} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
      set going_up [expr {$x < $middle}]
      set position [expr {$going_up ? $y : 2e9 - $y}]
      set members [lsort -integer -index 2 {*}[expr {$going_up ? "-increasing" : "-decreasing"}] $members]
      lappend keyed [list $position $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      lappend order {*}[lindex $group 1]
    }

    set previous [lindex $sources $chain]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    [lindex $sinks $chain] connect $previous
    lappend lengths [llength $order]
  }

  # buffers and nets that fed only scan inputs
  set removed 0
  set pending [lsort -unique $old_nets]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$input ne "NULL"} {
        lappend pending [$input getName]
      }
    }
    odb::dbNet_destroy $net
  }
  puts "scan restitch: chains $lengths, $removed unloaded buffers removed"
  return $lengths
}

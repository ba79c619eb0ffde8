# The top's four scan chains stitched along one path through its flops
#
# stitch_scan_chains cuts the flops into strips by x and runs each chain up
# and down its strip by y. At the top that made the chain through the spine
# stages zigzag along the central channel, where all its flops share one y:
# about 210 of the 490 nets that crossed the channel at one column were scan
# links (run 12). This order keeps every chain in one stretch of a single
# path instead:
#   - the flops of the west strip south of the central channel, in bands of
#     two rows from the south edge up, each band run west to east and the
#     next back;
#   - the flops east of the strip, in the central channel and in the
#     vertical channels between the columns, out to the east along the
#     channel's southern half and back along its northern half, so that
#     each channel column is crossed by a chain at most twice;
#   - the flops of the strip north of the channel, in bands as in the south.
# A link between the strip and a vertical channel at one height would cross
# a slice, where the top has no horizontal layer (the slices own M1 to M6),
# and the global router overflowed on such links rather than detour through
# the central channel.
# The path is cut into four chains of equal length, which are stitched anew
# between the ports' nets and the scan-out buffers that stitch_scan_chains
# left.

proc scan_path_order {flops central_low central_high strip_east band} {
  set south {}
  set channel {}
  set north {}
  set middle [expr {($central_low + $central_high) / 2}]
  foreach entry $flops {
    lassign $entry inst x y
    if {$x >= $strip_east} {
      set half [expr {$y < $middle ? 0 : 1}]
      lappend channel [list $inst [expr {$half ? -$x : $x}] $half]
    } elseif {$y < $central_low} {
      set row [expr {int($y / $band)}]
      lappend south [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    } elseif {$y > $central_high} {
      set row [expr {int($y / $band)}]
      lappend north [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    } else {
      set half [expr {$y < $middle ? 0 : 1}]
      lappend channel [list $inst [expr {$half ? -$x : $x}] $half]
    }
  }
  set order {}
  foreach part [list $south $channel $north] {
    # by band (or half), then along it; lsort is stable
    set part [lsort -integer -index 1 $part]
    set part [lsort -integer -index 2 $part]
    lappend order {*}[lmap entry $part {lindex $entry 0}]
  }
  return $order
}

# places: the flops' centres to order them by, by name; a flop not in it is
# taken where it stands
proc restitch_top_scan_chains {chains {places {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the central channel lies between the south row's top and the north
  # row's bottom
  set central_low 0
  set central_high 1e12
  set strip_east 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hrw_slice"} continue
    set box [$inst getBBox]
    set strip_east [expr {min($strip_east, [$box xMin])}]
    if {[$inst getOrient] eq "MX"} {
      set central_high [expr {min($central_high, [$box yMin])}]
    } else {
      set central_low [expr {max($central_low, [$box yMax])}]
    }
  }
  if {$central_low == 0 || $central_high == 1e12} {
    error "scan path: no slice rows found"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $places [$inst getName]]} {
      lassign [dict get $places [$inst getName]] x y
    } else {
      lassign [instance_centre $inst] x y
    }
    lappend flops [list $inst $x $y]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set order [scan_path_order $flops $central_low $central_high $strip_east [expr {2 * $row_height}]]
  if {[llength $order] != [llength $flops]} {
    error "scan path: [llength $order] of [llength $flops] flops ordered"
  }

  # chain ends: the scan-in ports' nets and the scan-out buffers
  set sources {}
  set sinks {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sources [port_net "scan_in\[$chain\]"]
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "scan path: no scan_out_buffer_$chain"
    }
    lappend sinks [$buffer findITerm A]
  }
  foreach entry $flops {
    [[lindex $entry 0] findITerm SI] disconnect
  }
  foreach sink $sinks {
    $sink disconnect
  }

  set count [llength $order]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [lindex $sources $chain]
    foreach flop [lrange $order $first $last] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    [lindex $sinks $chain] connect $previous
    set buffer [[lindex $sinks $chain] getInst]
    lassign [instance_centre [lindex $order $last]] x y
    $buffer setLocation $x $y
    lappend lengths [expr {$last - $first + 1}]
  }

  # A QN net that the stitch made for a chain link and that now feeds
  # nothing is removed.
  foreach net [$block getNets] {
    if {![string match *_scan [$net getName]] || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] < 2} {
      odb::dbNet_destroy $net
    }
  }
  return $lengths
}

# Every link of the top's chains, from a flop's QN through the buffers that
# repair put on it to the next flop's SI, is at most limit um long
# (Manhattan, between the cells' centres). The path's longest links join
# spine stages along the central channel (about 104 um in runs 28 and 28b);
# a longer one has left the path, as the link of 340 um across slice 0 in
# trial 28c did.
proc check_top_scan_links {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  set checked 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan path: [$inst getName] has no scan input"
    }
    set driver ""
    for {set hop 0} {$hop < 50} {incr hop} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[string match SDFH* [[$driver getMaster] getName]]} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        error "scan path: [$driver getName] on the scan input of [$inst getName] is no buffer"
      }
      set net [$input getNet]
    }
    # a chain's first flop hangs on its scan-in port
    if {$driver eq ""} continue
    if {![string match SDFH* [[$driver getMaster] getName]]} {
      error "scan path: no flop found behind the scan input of [$inst getName]"
    }
    lassign [instance_centre $inst] x1 y1
    lassign [instance_centre $driver] x0 y0
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    incr checked
    if {$length > $worst} {
      set worst $length
    }
    if {$length > $limit} {
      error [format "scan path: the link from %s to %s is %.1f um long, over %.1f" \
        [$driver getName] [$inst getName] $length $limit]
    }
  }
  if {!$checked} {
    error "scan path: no link between flops found"
  }
  puts [format "scan path: %d links, the longest %.1f um" $checked $worst]
}

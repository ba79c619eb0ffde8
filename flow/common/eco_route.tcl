# Detailed route of an ECO's changed nets alone, every other net's wires held
#
# The detailed router routes a routed database again from its guides, not
# only the nets whose wires an ECO destroyed: the slice's second ECO round
# rerouted 4,351 nets by intent, yet only 22,453 of its 61,440 signal nets
# kept the shapes that the first round had left (run 21's databases, trial
# 23a), so each round's repair, timed on the old wires, met new ones. The
# nets that an ECO leaves alone are therefore made special for the router's
# run, so that it does not route them, their wires shown to it as routing
# obstructions, and given back their own wires afterwards; the router then
# routes the changed nets alone (three nets in 49 s on the slice, trial
# 23a).
#
# Obstructions, not the held nets' own special wires: the router's check
# does not count corner spacing at a special wire's corners, and the slice's
# useful-skew stage left 30 corner-spacing markers against held wires (run
# 24). On run 24's routed slice, with the markers' first nets unheld and the
# rest held, the router's check found 7 of the 30 with special wires and 28
# with obstructions (trials 25a and 25b). Obstructions are not merged
# by net, so the router also sees corners inside a held net's own overlapping
# boxes (about 100 more in the same window) and keeps clear of them too.

# Copies a net's wire shapes (from wire_shapes) and patches (from
# wire_patches) into routing obstructions, a via as one box a layer. Returns
# the count of obstructions.
proc hold_wire_shapes {block shapes patches} {
  set count 0
  foreach shape [concat $shapes $patches] {
    lassign $shape via layer x1 y1 x2 y2
    if {$via ne ""} {
      lassign $shape via layer origin_x origin_y
      foreach box [$via getBoxes] {
        odb::dbObstruction_create $block [$box getTechLayer] \
          [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
        incr count
      }
    } else {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
      incr count
    }
  }
  return $count
}

# The patches that the router adds to wires (for minimum area and the like),
# by net name, each as a layer with a box, read from a DEF of the block
# written to def_file. The wire decoder gives them only through reference
# arguments, which Tcl cannot pass. Without them the router did not see the
# held nets' patches, and the slice's sign-off found 38 corner-spacing and
# end-of-line markers between held and new wires (run 23). The DEF is
# deleted once read.
proc wire_patches {def_file} {
  write_def $def_file
  set tech [ord::get_db_tech]
  set patches {}
  set handle [open $def_file]
  set in_nets 0
  set net ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    regexp {^\s*- (\S+)} $line -> net
    if {[string first RECT $line] < 0} continue
    # NEW M5 ( x y ) RECT ( ... ), or with TAPER or a taper rule after the
    # layer on a net of a non-default rule
    if {![regexp {(?:NEW|ROUTED|FIXED|COVER) (\S+)[^(]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
            $line -> layer_name x y x1 y1 x2 y2]} {
      error "a patch of $net that this reader does not parse: $line"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "a patch of $net on an unknown layer: $line"
    }
    dict lappend patches $net [list "" $layer [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  close $handle
  file delete $def_file
  return $patches
}

# A wire's path shapes: each a via with its origin and box, or a layer with
# a box.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via "" {*}[$shape getViaXY] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list "" [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Boxes ({x1 y1 x2 y2} in database units), each widened by margin, filed
# by the bins of bin_size that they cover, for wire_over_boxes.
proc file_boxes {boxes margin bin_size} {
  set bins [dict create size $bin_size]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set wide [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    lassign $wide x1 y1 x2 y2
    for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
        dict lappend bins $bin_x,$bin_y $wide
      }
    }
  }
  return $bins
}

# Whether a wire's shapes on the lowest three layers, or its vias between
# them, overlap one of the filed boxes.
proc wire_over_boxes {shapes bins} {
  set bin_size [dict get $bins size]
  foreach shape $shapes {
    if {[lindex $shape 0] ne ""} {
      lassign $shape via layer origin_x origin_y x1 y1 x2 y2
      if {[[$via getBottomLayer] getRoutingLevel] > 3} continue
    } else {
      lassign $shape via layer x1 y1 x2 y2
      if {[$layer getRoutingLevel] > 3} continue
    }
    for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
      for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
        if {![dict exists $bins $bin_x,$bin_y]} continue
        foreach box [dict get $bins $bin_x,$bin_y] {
          lassign $box box_x1 box_y1 box_x2 box_y2
          if {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Holds every routed signal net that is not named in changed (a dict keyed
# by net name), its patches read from a DEF written to patch_def; returns the
# held nets with their own wires and global-route guides. The router stops
# on a special net's guides (DRT-0218), so they are
# taken off for its run. A net whose wire on the lowest three layers comes
# within 0.1 um of one of clear_boxes (the changed cells' outlines) is not
# held: its wire is taken off and routed again within its guides, since a
# new cell's pins may short to it (a held M2 wire over a new clock buffer's
# output, trial 23b).
proc hold_routed_nets {changed clear_boxes patch_def} {
  set patches [wire_patches $patch_def]
  set block [ord::get_db_block]
  set ::eco_obstructions_before {}
  foreach obstruction [$block getObstructions] {
    dict set ::eco_obstructions_before [$obstruction getId] 1
  }
  set held {}
  set shapes 0
  set cleared 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set bins [file_boxes $clear_boxes [expr {$units / 10}] [expr {5 * $units}]]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set wire_shapes [wire_shapes $wire]
    if {[llength $clear_boxes] && [wire_over_boxes $wire_shapes $bins]} {
      odb::dbWire_destroy $wire
      incr cleared
      continue
    }
    set net_patches {}
    if {[dict exists $patches [$net getName]]} {
      set net_patches [dict get $patches [$net getName]]
    }
    incr shapes [hold_wire_shapes $block $wire_shapes $net_patches]
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides [zlib crc32 $wire_shapes]]
  }
  puts "eco: $cleared nets over the changed cells routed again"
  puts "eco: [llength $held] nets held as $shapes obstructions"
  return $held
}

# Gives the held nets their own wires and guides back and ends their
# special state; fails if a held wire's shapes changed.
proc release_held_nets {held} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {![dict exists $::eco_obstructions_before [$obstruction getId]]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set left [llength [$block getObstructions]]
  if {$left != [dict size $::eco_obstructions_before]} {
    error "$left obstructions after the ECO route, [dict size $::eco_obstructions_before] before it"
  }
  set changed {}
  foreach entry $held {
    lassign $entry net wire guides signature
    $net clearSpecial
    $wire attach $net
    if {[zlib crc32 [wire_shapes [$net getWire]]] != $signature} {
      lappend changed [$net getName]
    }
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper on_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $on_term
    }
  }
  if {[llength $changed]} {
    error "[llength $changed] held nets came back with other wires, such as [lrange $changed 0 4]"
  }
  puts "eco: [llength $held] held nets given back their wires and guides, each unchanged"
}

# The access points that the last detailed route left in the database: the
# router stopped on them with special signal nets (signal 11 in its writer,
# trial 23a), and computes them again from none.
proc clear_access_points {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}

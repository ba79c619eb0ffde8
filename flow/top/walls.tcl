# The slices' pin walls: each slice has its spine and configuration pins on
# its west edge, one every two M4 tracks over about 32 um beside the central
# channel, inside its M1 to M5 obstructions. A wire reaches such a pin only
# on its own M4 track from the west, so cells standing right in front of the
# wall take the M2 to M4 room in which those wires fan out; where no track
# is free, the router climbs to M7 over the slice and comes down through its
# M6 obstruction, which leaves markers at the wall.
#
# walls_keep_out puts a hard placement blockage of gap um in front of every
# slice's wall (its pins' span and margin um beyond each end, within the
# slice's own height) and returns them; walls_release removes them again.
# legalize_off_walls legalizes as legalize_holding does (flow/top/load.tcl),
# with the blockages in place while the placer runs and removed before the
# placement is checked, since the rows' end caps and the cells that the
# global placement left in front of a wall stand inside them. So an ECO's
# new cells are legalized off the walls, and the cells already there keep
# their places.

proc slice_wall_span {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e12
  set high -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] > 0} continue
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  if {$low > $high} {
    error "[$master getName] has no pin on its west edge"
  }
  return [list $low $high]
}

proc walls_keep_out {{gap 2.0} {margin 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap_dbu [expr {round($gap * $dbu)}]
  set margin_dbu [expr {round($margin * $dbu)}]
  set blockages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "hrw_slice"} continue
    lassign [slice_wall_span $master] low high
    set box [$inst getBBox]
    set height [$master getHeight]
    switch [$inst getOrient] {
      R0 {
        set y0 [expr {[$box yMin] + $low}]
        set y1 [expr {[$box yMin] + $high}]
      }
      MX {
        set y0 [expr {[$box yMin] + $height - $high}]
        set y1 [expr {[$box yMin] + $height - $low}]
      }
      default {
        error "[$inst getName] stands in [$inst getOrient], not R0 or MX"
      }
    }
    lappend blockages [odb::dbBlockage_create $block \
      [expr {[$box xMin] - $gap_dbu}] [expr {max($y0 - $margin_dbu, [$box yMin])}] \
      [$box xMin] [expr {min($y1 + $margin_dbu, [$box yMax])}]]
  }
  if {![llength $blockages]} {
    error "no slice found for the pin walls"
  }
  puts [format "pin walls: %d placement blockages of %.1f um in front of the slices" [llength $blockages] $gap]
  return $blockages
}

proc walls_release {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

proc legalize_off_walls {held} {
  rename ::detailed_placement ::detailed_placement_anywhere
  proc ::detailed_placement {args} {
    set blockages [walls_keep_out]
    set failed [catch {detailed_placement_anywhere {*}$args} message options]
    walls_release $blockages
    return -options $options $message
  }
  set failed [catch {legalize_holding $held} message options]
  rename ::detailed_placement {}
  rename ::detailed_placement_anywhere ::detailed_placement
  return -options $options $message
}

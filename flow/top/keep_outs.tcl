# Routing keep-outs for the top's ECO routes

# Routing keep-outs at the slices for an ECO's route, as lists of a layer
# and a box: M6 over each slice's whole outline and 0.1 um beyond its west
# and east edges, and M1 to M5 over the strip between the slice's
# obstructions and its outline. The top's M6 obstructions over a slice leave
# its supply straps 0.072 um of clearance, and at the straps' ends, in the
# strip, the router laid M6 in that clearance and shorted to the strap; in
# the strip it also ran M4 and M5 against the obstructions' edge (run 28's
# final ECO passes, 42 and then 65 markers). The keep-outs are made after
# hold_routed_nets, so that release_held_nets takes them off.
proc slice_keep_outs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set beyond [expr {$units / 10}]
  set keep_outs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "hrw_slice"} continue
    if {[$inst getOrient] ni {R0 MX}} {
      error "[$inst getName] stands in [$inst getOrient]"
    }
    set outline [$inst getBBox]
    set x1 [$outline xMin]
    set y1 [$outline yMin]
    set x2 [$outline xMax]
    set y2 [$outline yMax]
    lappend keep_outs [list [$tech findLayer M6] [expr {$x1 - $beyond}] $y1 [expr {$x2 + $beyond}] $y2]
    # R0 and MX keep x, so the obstructions' x range holds as in the LEF
    foreach level {1 2 3 4 5} {
      set layer [$tech findLayer M$level]
      set obs_x1 ""
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box yMin] > 0 || [$box yMax] < [$master getHeight]} {
          error "an obstruction of hrw_slice on M$level does not span its height"
        }
        set obs_x1 [expr {$obs_x1 eq "" ? [$box xMin] : min($obs_x1, [$box xMin])}]
        set obs_x2 [expr {[info exists obs_x2] ? max($obs_x2, [$box xMax]) : [$box xMax]}]
      }
      if {$obs_x1 eq ""} {
        error "hrw_slice has no obstruction on M$level"
      }
      if {$obs_x1 > 0} {
        lappend keep_outs [list $layer $x1 $y1 [expr {$x1 + $obs_x1}] $y2]
      }
      if {$obs_x2 < [$master getWidth]} {
        lappend keep_outs [list $layer [expr {$x1 + $obs_x2}] $y1 $x2 $y2]
      }
      unset obs_x2
    }
  }
  if {![llength $keep_outs]} {
    error "no slice found for the keep-outs"
  }
  return $keep_outs
}

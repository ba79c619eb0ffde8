# hrw_top power grid and bump map
source flow/top/load.tcl
load_stage $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own rows take followpins on M1 and M2, joined straight to the M7
# straps, and wide M8 and M9 carry the supply from the bumps. M7 pairs come
# every 5 um. At a 10 um pitch each 12 um vertical channel held one pair near
# one of its sides, so the spine stages' cells on the other side hung on up
# to 9 um of M1 and M2 rail, and the static drop there read 4.2% against
# 2.0% with the bumps as sources (run 13b).
# The slices' west edges, where their spine pins stand on M4, fall at 0.0 to
# 0.14 and 5.05 to 5.14 um past a multiple of 10 um. With the pair at an
# offset of 2.728 um, a strap ended 56 nm short of the second column's edge,
# and its stacked vias down to the rails (M2 to M7) took the pins' access:
# 400 of the 414 markers left by detailed routing were spine wires shorted
# to them (run 13). At 1.1 um the pair covers 0.83 to 3.37 um of each 10 um:
# it ends 1.7 um short of the edges at 5.05 um, and lies 0.7 um inside the
# slices whose edges are at 0.0 um, where the top has no rails and so no
# stacked vias. The pairs added at 5 um stand 0.78 um inside the slices whose
# west edges are at 5.05 um.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 5.0 -offset 1.1
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}

# Cut pitches keep the vias to the kit's V6 spacing and V8 rules.
# Each rail's stack up to M7 is three cuts wide. At the strap's full width,
# seven cuts, its M3 pads ran 0.496 um across every rail under every strap,
# and the router's last 8 markers were M3 wires through or beside them, 5 of
# them on the scan enable pins of flops that sit under a strap (run 21). At
# three cuts the pads are 0.184 um wide and leave about eight more M3 tracks
# under each strap. The stack's single V5 cut limits its resistance anyway:
# on run 21's routed top, with the grid rebuilt at three cuts, sign-off's
# static drop read 1.89% on VDD and 1.31% on VSS (1.73% and 1.24% at seven);
# at two cuts it read 2.01% (trial 22a).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 3
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, fed at their M6 pins by every M7 strap that crosses them
define_pdn_grid -macro -name slice -cells hrw_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# west edge
# The stream ports enter on M4 at the west edge, and the first M7 pair's
# stacked vias down to the rails put M3 pads of VSS at 0.83 to 1.37 um, where
# the router turns the port wires: 10 M3 spacings to VSS there after routing
# (run 17). Those stacks are taken out, and the VSS rails there hang from the
# next VSS strap at 5.83 um; the strap itself still joins M8. The pair's VDD
# strap at 2.83 um keeps its stacks: with them gone too, the VDD rails of the
# 3,300 cells within 4 um of the edge hung from the strap at 7.83 um, and
# sign-off's static drop peaked there at 2.0044% on VDD, at an input port's
# buffer at x 1.2 um (run 32).
set edge_limit [expr {round(2.0 * $dbu)}]
set edge_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox xMax] > $edge_limit} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[regexp {^VIA(23|34|45|56|67)} [$via getName]]} {
        odb::dbSBox_destroy $sbox
        incr edge_vias
      }
    }
  }
}
puts "west edge: $edge_vias stacked vias of the first M7 pair removed"

# channel mouth
# Runs 14 and 15 cut the M7 pairs at the central channel's west mouth, where
# the spine turned from the strip into the channel past stage 0, because
# their via stacks took the tracks there (217 global-route overflows with
# them, run 14a). The strip's rows beside the mouth then hung on up to 8 um
# of rail, and the drop read 3.7 to 4.0% there (runs 14 and 15). With stage 0
# in the strip beside the first slices' pins (see the floorplan), the full
# grid routed with no overflow (run 16a), so no pair is cut.

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# slices' M6
# The slices route M1 to M6, so the top's wires must keep off M6 over them.
# Their abstract has no M6 obstruction, because the global router would
# then close M7 over them too, so every part of a slice's M6 that its pins
# leave free is made a routing obstruction here. The obstructions keep
# 0.072 um (the spacing to a wide strap) clear of the pins, so that the M7
# straps' vias down to the pins lie in none: sign-off counts a supply wire
# in an obstruction as a short. They come after pdngen, so that the grid is
# built as before.
set m6 [[ord::get_db_tech] findLayer M6]
set clearance [expr {round(0.072 * $dbu)}]
set obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hrw_slice"} continue
  set outline [$inst getBBox]
  set west [$outline xMin]
  set east [$outline xMax]
  # The slices stand in R0 (south row) or MX (north row).
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "[$inst getName] stands in $orient"
  }
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} continue
        if {$orient eq "R0"} {
          set low [expr {[$outline yMin] + [$box yMin]}]
          set high [expr {[$outline yMin] + [$box yMax]}]
        } else {
          set low [expr {[$outline yMax] - [$box yMax]}]
          set high [expr {[$outline yMax] - [$box yMin]}]
        }
        lappend pins [list [expr {$west + [$box xMin] - $clearance}] [expr {$low - $clearance}] \
          [expr {$west + [$box xMax] + $clearance}] [expr {$high + $clearance}]]
      }
    }
  }

  # Bands between the pins' edges, each obstructed where no pin spans it.
  set edges [list [$outline yMin] [$outline yMax]]
  foreach pin $pins {
    foreach y [lmap index {1 3} {lindex $pin $index}] {
      if {$y > [$outline yMin] && $y < [$outline yMax]} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend spans [list $x0 $x1]
      }
    }
    set x $west
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        odb::dbObstruction_create $block $m6 $x $low [expr {min($x0, $east)}] $high
        incr obstructions
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $east} {
      odb::dbObstruction_create $block $m6 $x $low $east $high
      incr obstructions
    }
  }
}
puts "slices' M6: $obstructions routing obstructions"

# slices' edge strips
# The slice's obstructions on M1 to M5 end 1.08 um short of its east edge,
# and its M6 straps 1.08 um short of both edges, so the bands above leave a
# strip along the east edge free on M1 to M5 and 0.072 um of M6 at each end
# of every strap. Run 28's router laid signal wires in both, beside the
# slice's obstructions and straps, and left 54 markers there that no ECO
# pass removed (trial 28a), so both are obstructed here as well, before any
# route: M1 to M5 over the east strip, and M6 from each edge to the straps'
# ends.
set strips 0
set strip_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "hrw_slice"} continue
  set outline [$inst getBBox]
  set west [$outline xMin]
  set east [$outline xMax]
  set low [$outline yMin]
  set high [$outline yMax]
  # R0 and MX keep x, so the LEF's x ranges hold
  set strap_x1 ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} continue
        set strap_x1 [expr {$strap_x1 eq "" ? [$box xMin] : min($strap_x1, [$box xMin])}]
        set strap_x2 [expr {[info exists strap_x2] ? max($strap_x2, [$box xMax]) : [$box xMax]}]
      }
    }
  }
  if {$strap_x1 eq ""} {
    error "hrw_slice has no M6 pin"
  }
  lappend strip_boxes [odb::dbObstruction_create $block $m6 $west $low [expr {$west + $strap_x1}] $high]
  lappend strip_boxes [odb::dbObstruction_create $block $m6 [expr {$west + $strap_x2}] $low $east $high]
  incr strips 2
  unset strap_x2
  foreach level {1 2 3 4 5} {
    set layer [[ord::get_db_tech] findLayer M$level]
    set obs_x2 ""
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} continue
      if {[$box yMin] > 0 || [$box yMax] < [$master getHeight]} {
        error "an obstruction of hrw_slice on M$level does not span its height"
      }
      set obs_x2 [expr {$obs_x2 eq "" ? [$box xMax] : max($obs_x2, [$box xMax])}]
    }
    if {$obs_x2 eq ""} {
      error "hrw_slice has no obstruction on M$level"
    }
    if {$obs_x2 < [$master getWidth]} {
      lappend strip_boxes [odb::dbObstruction_create $block $layer [expr {$west + $obs_x2}] $low $east $high]
      incr strips
    }
  }
}
# No supply wire or via of the grid may lie in them: sign-off counts that a
# short.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$wire getTechLayer]]
      }
      foreach obstruction $strip_boxes {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ni $layers} continue
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] &&
            [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          error "[$net getName] has a wire in an edge strip's obstruction on [[$box getTechLayer] getName] at [$wire xMin] [$wire yMin]"
        }
      }
    }
  }
}
puts "slices' edge strips: $strips routing obstructions"

# Bumps are 16 um pads on a 50 um grid, centred on the die, with VDD and VSS
# alternating along both axes. Each pad feeds the M9 straps of its net under
# its footprint, at four points a strap.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

proc strap_centres {net_name layer_name} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $centres
}

set bump_file [open $build/3_bumps.csv w]
puts $bump_file "bump,net,x_um,y_um,points"
set points {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps($net) [strap_centres $net M9]
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set count 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_low strap_high
      if {abs($strap_x - $x) > $pad_size / 2} continue
      foreach step {-6 -2 2 6} {
        set point_y [expr {$y + $step}]
        if {$point_y < $strap_low || $point_y > $strap_high} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        incr count
      }
    }
    if {!$count} {
      error "bump at $x $y has no $net strap under it"
    }
    puts $bump_file [format "B%d_%d,%s,%.3f,%.3f,%d" $row $column $net $x $y $count]
  }
}
close $bump_file

set toml [open $build/3_bumps.toml w]
puts $toml "# hrw_top bumps: source points on the M9 straps under each 16 um pad"
puts $toml "# Generated by flow/top/pdn.tcl; signoff/hrw_top.bumps.toml is its committed copy."
puts $toml "\[power.sources\]"
foreach net {VDD VSS} {
  puts $toml "$net = \["
  puts $toml "  [join [dict get $points $net] ",\n  "],"
  puts $toml "\]"
}
close $toml
puts "bumps: [expr {$rows * $columns}], points VDD [llength [dict get $points VDD]] VSS [llength [dict get $points VSS]]"

write_db $build/3_pdn.odb

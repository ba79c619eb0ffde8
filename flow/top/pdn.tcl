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
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, fed at their M6 pins by every M7 strap that crosses them
define_pdn_grid -macro -name slice -cells hrw_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# channel mouth
# Where the central channel meets the west strip, the spine's wires turn
# from the strip into the channel. There the pairs added at 5 um took the
# tracks of their via stacks, and the global route overflowed 217 times at
# the mouth against 40 with M7 every 10 um (run 14a). With all of them cut
# 15 um either side of the channel, the strip's rows that end beside the
# mouth hung on up to 8 um of rail from the nearest stack, under the stage
# clock buffers placed there, and read 3.97% of drop (run 14). With the pair
# nearest the strip's east edge kept outside the channel's own rows, the
# global route overflowed 105 times in the 10 um below the mouth, where the
# spine turns from the strip into the channel, and 8 times above it (run
# 15a). So that pair is kept north of the channel only, and cut from 15 um
# below it to its north edge; the pairs further west, and those over the
# first slice, are cut 15 um either side of it.
set channel_low 1e9
set channel_high 0
set strip_east 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hrw_slice"} continue
  set box [$inst getBBox]
  set strip_east [expr {min($strip_east, [$box xMin])}]
  if {[$inst getOrient] eq "MX"} {
    set channel_high [expr {max($channel_high, [$box yMin])}]
  } else {
    set channel_low [expr {min($channel_low, [$box yMax])}]
  }
}
set mouth_east [expr {$strip_east + 10 * $dbu}]
set edge_pair_west [expr {$strip_east - 5 * $dbu}]
set cut 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre_x > $edge_pair_west && $centre_x < $strip_east} {
        set mouth_low [expr {$channel_low - 15 * $dbu}]
        set mouth_high $channel_high
      } else {
        set mouth_low [expr {$channel_low - 15 * $dbu}]
        set mouth_high [expr {$channel_high + 15 * $dbu}]
      }
      if {$centre_x > $mouth_east || [$box yMax] < $mouth_low || [$box yMin] > $mouth_high} continue
      if {[$box xMax] - [$box xMin] > $dbu || fmod($centre_x / double($dbu), 10.0) < 4.0} continue
      if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M8 M9}} continue
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
        odb::dbSBox_destroy $box
        if {$y_low < $mouth_low} {
          odb::dbSBox_create $swire $layer $x_low $y_low $x_high $mouth_low STRIPE
        }
        if {$y_high > $mouth_high} {
          odb::dbSBox_create $swire $layer $x_low $mouth_high $x_high $y_high STRIPE
        }
      } else {
        odb::dbSBox_destroy $box
      }
      incr cut
    }
  }
}
puts "channel mouth: $cut supply shapes cut, x < [expr {$mouth_east / double($dbu)}] um, y [expr {$channel_low / double($dbu)}] to [expr {$channel_high / double($dbu)}] um and 15 um either side, but for x [expr {$edge_pair_west / double($dbu)}] to [expr {$strip_east / double($dbu)}] um from 15 um below to its north edge"

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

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

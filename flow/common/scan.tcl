# Scan insertion on the database: flops swapped for scan flops, then chains
# stitched by location. OpenROAD's scan_replace crashes on ASAP7.

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Each plain flop becomes the scan flop of its size and flavour, with SE on
# the scan enable and SI left for stitching. Returns the number swapped.
proc replace_scan_flops {scan_enable} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set plain_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      lappend plain_flops [list $inst [dict get $scan_twins $size]_ASAP7_75t_$flavour]
    }
  }
  foreach entry $plain_flops {
    lassign $entry inst twin_name
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  set unswapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      puts "not scanned: [$inst getName] ([$master getName])"
      incr unswapped
    }
  }
  if {$unswapped} {
    error "$unswapped flops have no scan twin"
  }
  return [llength $plain_flops]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains of equal length over vertical strips, west to east. Chain k enters
# at scan_in[k], climbs the west half of its strip, comes back down the east
# half and leaves at scan_out[k] through a buffer, so both ends sit on the
# south edge. SDFH has only QN, so every stage inverts the shifted data.
proc stitch_scan_chains {chains buffer_cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [instance_centre $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low, maybe behind a port buffer; the tie cell
    # gives way to the chain's own buffer.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && ![string match TIE* [[$driver getMaster] getName]]} {
      set out_net [[$driver findITerm A] getNet]
      set driver [net_driver $out_net]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied low as the RTL leaves it"
    }
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [instance_centre [lindex $order end 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  return $lengths
}

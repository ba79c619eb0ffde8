# Flat timing of hrw_top with its slices' netlists
source flow/common/platform.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set slice_netlist $::env(SLICE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set top_spef $::env(TOP_SPEF)
set report_file $::env(FLAT_REPORT)
foreach file [list $sdc $slice_netlist $top_netlist $slice_spef $top_spef] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
set libraries {SS ss FF ff}
if {![dict exists $libraries $corner]} {
  error "corner $corner is neither SS nor FF"
}

# libraries
# The SRAMs have a typical view only, which serves both corners. The
# sequential libraries come from run-time copies whose clock gate passes
# its edges when shift holds it open (see flow/common/open_gates.tcl).
source flow/common/open_gates.tcl
suppress_msg 1212
set mended [file rootname $report_file]_liberty
foreach file [concat [cell_liberty_files [dict get $libraries $corner]] $macro_libs] {
  read_liberty [open_gate_liberty $file $mended]
}

# netlists
# No Liberty view of hrw_slice is read, so every slice links to its netlist.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design hrw_top
set slices [get_cells -filter "ref_name == hrw_slice" *]
if {[llength $slices] != 8} {
  error "hrw_top holds [llength $slices] hrw_slice instances, not 8"
}
foreach slice $slices {
  if {![llength [get_cells [get_full_name $slice]/*]]} {
    error "[get_full_name $slice] has no cells: the slice netlist did not link"
  }
}

# parasitics
# Sign-off writes a SPEF with the divider | when names hold a slash, and the
# reader must then take the slash as part of a name. The top's SPEF goes
# first: a slice's port nets join the top's networks, which a later read of
# the top's SPEF would replace.
foreach file [list $top_spef $slice_spef] {
  set divider($file) [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
}

# The top's flat net names hold slashes (u_spine_stage_0/_076_). The Verilog
# reader keeps them escaped, and a name read with the divider | did not
# match: 107,026 nets of the spine stages went unread in run 13b. The top's
# SPEF is read from a run-time copy whose name map escapes the slash, with
# the divider /.
if {$divider($top_spef) eq "|"} {
  set escaped [file rootname $report_file]_top.spef
  exec awk -f scripts/escape_spef_names.awk $top_spef > $escaped
  set divider($escaped) /
  set top_spef $escaped
}
proc read_parasitics {} {
  global top_spef slice_spef slices divider
  sta::set_path_divider $divider($top_spef)
  read_spef $top_spef
  sta::set_path_divider $divider($slice_spef)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  sta::set_path_divider /
}
read_parasitics

# constraints
# The top's constraints carry no derate for the SRAMs inside the slices, so
# the slice's 10% for a typical-only view is set here.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach macro {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# A load set after the first arrival reaches the timer only once the
# parasitics are read again.
read_parasitics

# annotation
# A driver counts as unannotated only when it has a load: the tree's dummy
# loads and unused ties drive no net, and no SPEF names them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    || ![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "unexpected annotation report: [string range $annotation 0 200]"
}
set unannotated 0
set section {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {$section ne "unannotated" || $line eq ""} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "cannot read the annotation report line '$line'"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "annotation report names $name, which is no pin"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    incr unannotated
  }
}

# slack
set lines [list "mode $mode corner $corner"]
lappend lines [format "setup wns %.1f tns %.1f" [worst_slack -max] [total_negative_slack -max]]
lappend lines [format "hold wns %.1f tns %.1f" [worst_slack -min] [total_negative_slack -min]]
lappend lines "unannotated drivers $unannotated partial $partial"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# clock insertion
# Each register's and SRAM's clock pin counts, with the late arrival of the
# rising clock edge, measured from that edge's arrival at the clk port.
proc rising_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      if {![dict exists $found $clock] || [dict get $found $clock] < [$path arrival]} {
        dict set found $clock [$path arrival]
      }
    }
  }
  $paths finish
  return $found
}

set port_arrivals [rising_arrivals [sta::get_port_pin [get_ports clk]]]
if {[dict size $port_arrivals] != 1} {
  error "clk carries [dict size $port_arrivals] propagated clocks, not one"
}
set origin [lindex [dict values $port_arrivals] 0]
set sinks [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
set insertions {}
foreach pin $sinks {
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} {
    error "no propagated clock reaches [get_full_name $pin]"
  }
  dict for {clock arrival} $arrivals {
    dict lappend insertions $clock [expr {1e12 * ($arrival - $origin)}]
  }
}
foreach clock [lsort [dict keys $insertions]] {
  set values [dict get $insertions $clock]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend lines [format "clock %s sinks %d min %.1f mean %.1f max %.1f skew %.1f" \
    $clock [llength $values] $low $mean $high [expr {$high - $low}]]
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

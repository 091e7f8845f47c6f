# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed route, fill and views of the timing ECO
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set stage_output     [expr {[info exists ::env(MME_ECO_OUTPUT)] ? $::env(MME_ECO_OUTPUT) : "7_eco.odb"}]
set tag              [file rootname $stage_output]
set stage_input      ${tag}_grt.odb
set read_constraints 1
source flow/common.tcl

# common.tcl reuses the name for the threshold voltages
set tag [file rootname $stage_output]
set block [ord::get_db_block]

source scripts/stage_report.tcl

unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The router keeps the wires of every unchanged net, which the repair
# session saved as the route left them, and routes the nets whose wires
# that session removed, so it needs fewer passes than a full route.
# The clock nets with a non-default rule are routed again from their
# guides. Read back from the database, their tapered pin connections are
# judged at the rule's double spacing, which left 1,592 markers against
# the supply rails after two passes, most on M1 and M2, and the router
# did not clear them.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ndr_nets
  }
}
puts "Clock nets with a non-default rule routed again: $ndr_nets"

# Access points chosen again. A cell's neighbours take part in the
# choice, so pins of cells that the ECO left in place can get other access
# points, and a net whose kept via stands at the old one stopped the
# router with DRT-1231 in its third pass (twice, on other pins each time).
# Such nets are routed again.
proc preferred_access {} {
  set points [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend access [$point getPoint] [[$point getLayer] getName]
      }
      dict set points [$inst getName]/[[$iterm getMTerm] getName] $access
    }
  }
  return $points
}
set access_before [preferred_access]
pin_access
set access_nets 0
dict for {pin_name access} [preferred_access] {
  if {[dict exists $access_before $pin_name] && [dict get $access_before $pin_name] eq $access} {
    continue
  }
  lassign [split $pin_name /] inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr access_nets
  }
}
puts "Nets routed again for moved access points: $access_nets"

# Nets on which an earlier attempt stopped with DRT-1231 lose their
# wires too
set reroute_nets 0
if {[info exists ::env(MME_ECO_REROUTE)] && [file exists $::env(MME_ECO_REROUTE)]} {
  set fh [open $::env(MME_ECO_REROUTE)]
  foreach pin_name [split [string trim [read $fh]] "\n"] {
    if {$pin_name eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr reroute_nets
    }
  }
  close $fh
}
puts "Nets routed again after DRT-1231: $reroute_nets"

set drc_report $reports/${tag}_drc.rpt
file delete $drc_report
set route_start [clock milliseconds]
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
set route_minutes [expr {([clock milliseconds] - $route_start) / 60000.0}]

set markers 0
if {[file exists $drc_report]} {
  set fh [open $drc_report]
  set text [read $fh]
  close $fh
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "no marker could be read from $drc_report"
  }
}

# ----------------------------------------------------------------------
# Fill, supplies and views
# ----------------------------------------------------------------------

set fillers {}
foreach vt_tag [string map {VT ""} $::env(MME_VT)] {
  lappend fillers FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db      $build/$stage_output
write_def     $build/$tag.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/$tag.v

# ----------------------------------------------------------------------
# Extracted timing after the ECO
# ----------------------------------------------------------------------

# The platform's via resistances in ohms, as in eco_timing.tcl
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$tag.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build/$tag.spef
}
set after_timing [timing_summary]
set after_checks [format "  slew %d pins, capacitance %d drivers" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set summary $reports/$tag.rpt
file copy -force $reports/${tag}_repair.rpt $summary
set fh [open $summary a]
puts $fh "Extracted timing after\n$after_timing\n$after_checks"
puts $fh ""
puts $fh [format "%-32s %10.1f min" "detailed route" $route_minutes]
puts $fh [format "%-32s %10d" "rule markers" $markers]
puts $fh [format "%-32s %10d" "clock nets routed again" $ndr_nets]
puts $fh [format "%-32s %10d" "nets with moved access points" $access_nets]
puts $fh [format "%-32s %10d" "nets routed again on DRT-1231" $reroute_nets]
close $fh
clock_summary $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/${tag}_paths.rpt

if {$markers > 0} {
  puts "WARNING: the ECO route left $markers rule markers, listed in $drc_report"
}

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

free_scan_enable

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Every signal net is routed again from the guides of the repair session.
# Over kept wires the router stopped in its third pass with DRT-1231 on
# pins of cells that the ECO left alone, on another pin in each of four
# attempts, although every pin had a preferred access point, and the clock
# nets with the tree's non-default rule kept about 1,600 markers against
# the supply rails (run eco-03).
set routed_again 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr routed_again
}
puts "Signal nets routed again from their guides: $routed_again"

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
puts $fh [format "%-32s %10d" "signal nets routed again" $routed_again]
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

# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing to a clean rule check
# ----------------------------------------------------------------------

set stage_input      5_grt.odb
set read_constraints 0
source flow/common.tcl

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set drc_report $reports/5_route_drc.rpt
file delete $drc_report

# A trial can stop the search and repair after fewer passes with
# DROUTE_END_ITER, which leaves markers for the sign-off run to show.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]

set route_start [clock milliseconds]
# Layers come from set_routing_layers (common.tcl), M2 to M7
detailed_route \
  -droute_end_iter      $end_iteration \
  -output_drc           $drc_report \
  -drc_report_iter_step 10 \
  -verbose 1
set route_minutes [expr {([clock milliseconds] - $route_start) / 60000.0}]

# ----------------------------------------------------------------------
# Rule check and save
# ----------------------------------------------------------------------

# A report that holds text but no marker it can count is an error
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

set fh [open $reports/5_route.rpt w]
puts $fh [format "%-32s %10.1f min" "detailed route" $route_minutes]
puts $fh [format "%-32s %10d" "rule markers" $markers]
close $fh

# Saved before any extraction, which would drop the router's patches.
# A database with markers left is saved too, so that the final stage and
# the sign-off run show every class of violation, and the markers fail
# the sign-off command's routing check.
write_db $build/5_route.odb
if {$markers > 0} {
  puts "WARNING: detailed routing left $markers rule markers, listed in $drc_report"
}

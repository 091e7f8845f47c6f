# ----------------------------------------------------------------------
# global_route.tcl
# Global routing, congestion and repair on routed wires
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input      5_cts.odb
set read_constraints 1
source flow/common.tcl

set block [ord::get_db_block]

source scripts/stage_report.tcl

# scan_en stays free, as in the tree stage, so that the chains keep
# their hold repair
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7 (common.tcl). M8 and M9 carry
# the supply mesh only.
set_global_routing_layer_adjustment M2-M7 0.25

proc route_globally {tag} {
  global reports
  utl::redirectStringBegin
  set failed [catch {
    global_route -congestion_report_file $reports/5_grt_congestion_$tag.rpt -verbose
  } message]
  set output [utl::redirectStringEnd]
  puts $output
  if {$failed} {
    write_db $::build/5_grt_failed.odb
    error "global routing ($tag) left overflow: $message"
  }
  return $output
}

# Final congestion table of a global route, one line a layer
proc congestion_table {output} {
  set lines [split $output \n]
  set start [lsearch -regexp $lines {Final congestion report}]
  if {$start < 0} {
    error "no congestion report in the global router's output"
  }
  set table {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    lappend table $line
    if {[string match "Total*" [string trim $line]]} {
      break
    }
  }
  return [join $table \n]
}

pin_access
set route_start [clock milliseconds]
set first_route [route_globally first]
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

estimate_parasitics -global_routing
set grt_timing [timing_summary]
puts "Timing on global-route parasitics\n$grt_timing"

# No repair is run on the routed wires. On this design, repair_design
# with global-route parasitics had not finished its first pass after an
# hour, so every repair is made in the tree stage and this stage reports
# the timing that detailed routing starts from.
if {![regexp -line {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
        [congestion_table $first_route] -> overflow]} {
  error "the congestion table has no total overflow"
}
if {$overflow > 0} {
  error "the global route has $overflow overflow"
}

# ----------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------

set summary $reports/5_grt.rpt
set fh [open $summary w]
puts $fh [format "%-32s %10.1f s" "global route" $route_seconds]
puts $fh [format "%-32s %10d" "overflow" $overflow]
puts $fh ""
puts $fh "Congestion"
puts $fh [congestion_table $first_route]
puts $fh ""
puts $fh "Timing on global-route parasitics"
puts $fh $grt_timing
close $fh
clock_summary $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/5_grt_paths.rpt

write_db $build/5_grt.odb

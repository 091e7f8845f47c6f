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
free_scan_enable

# The port budgets follow the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read only here, on the
# tree stage's estimates, they picked in route-14 and route-15 a register
# that the stage's last report clocked at 660.6 ps at SS, against 542.1
# to 542.7 ps at the AXI read-data registers, whose inputs missed setup
# there by up to 147.8 ps. The router needs the
# clock from the first route on, so the constraints are read here and
# again on the wires of each whole global route. A second reading
# replaces each port's delay and its reference pin (OpenSTA 3.1.0, a
# two-flop case read twice with the reference moved either way).
proc read_constraints_on_wires {} {
  read_constraints_files
  free_scan_enable
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signals on M2 to M7, clocks on M4 to M7 (common.tcl). M8 and M9 carry
# the supply mesh only.
set_global_routing_layer_adjustment M2-M7 0.25

# The tree builder gives the root nets of each tree a double-spacing rule.
# The result buffer has 64 entries, each behind its own clock gate, and
# each entry's 32 flops stand in the bit slices of the buffer, so every
# entry's tree spans the whole buffer (a mean half perimeter of 106 to
# 149 um in routes 12 to 14) and the 64 trees overlap on the clock
# layers. With the rule, the global router could not clear their overflow
# and took it off a few of these nets at a time, starting its extra rounds
# again each time: route-14's diagnostic route had not ended after 70
# rounds, and the stage's timing-driven route of route-13 ran over an
# hour. With the rule taken off every tree net, the same route of
# route-14 ended with no overflow in 168 s. The rule is removed here,
# before the first route; it sets spacing only, and extraction and
# sign-off time the wires that the router lays.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rule taken off $ndr_nets tree nets"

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
read_constraints_on_wires
set grt_timing [timing_summary]
puts "Timing on global-route parasitics\n$grt_timing"

proc route_overflow {output} {
  if {![regexp -line {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
          [congestion_table $output] -> overflow]} {
    error "the congestion table has no total overflow"
  }
  return $overflow
}
set first_overflow [route_overflow $first_route]
if {$first_overflow > 0} {
  error "the first global route has $first_overflow overflow"
}

# ----------------------------------------------------------------------
# Clock moves on global-route wires
# ----------------------------------------------------------------------

# The same moves as the timing ECO, made here so that the block reaches
# detailed routing near closure: on route-04 they took setup from -105.5
# to -25.4 ps on extracted wires (eco-01), where each further round costs
# a detailed route. Slow leaves get a stronger buffer, launch registers
# move up their balancing chains, and capture registers with room after
# them are clocked later, before setup repair.
# The moves are chosen on global-route parasitics, but insert_buffer
# stops on them (EST-0104, also inside an incremental route), so the
# skew buffers go in on placement estimates and the changed nets are
# routed again before the parasitics come back from the global route.
source flow/clock_balance.tcl
rename delay_clock_pins delay_clock_pins_on_tree
proc delay_clock_pins {groups prefix} {
  estimate_parasitics -placement
  return [delay_clock_pins_on_tree $groups $prefix]
}
global_route -start_incremental
set leaves_resized [resize_slow_leaves]
set pulled  [pull_registers $pull_margin_ps]
set skewed  [skew_registers $balance_step_ps grt]
global_route -end_incremental
estimate_parasitics -global_routing
set moved_timing [timing_summary]
puts "Clock leaves resized [llength $leaves_resized], launch registers pulled $pulled, capture skew buffers $skewed"
puts "Timing after the clock moves\n$moved_timing"


# ----------------------------------------------------------------------
# Design, setup and hold repair on global-route wires
# ----------------------------------------------------------------------

# Nets that run across the block were buffered on placement estimates.
# On routed wires, 373 pins broke the 320 ps slew limit and 48 drivers
# their capacitance limit (sign-off run of route-02), on buffered nets
# of 26 to 42 loads spread over the banks. An earlier repair here made
# no progress in an hour, but only because scan_en then reached this
# stage unbuffered; the tree stage now buffers it. Hold is repaired
# again for the step from placement estimates to routed wires, with
# few buffers, since the tree stage has repaired it once. The changed
# cells are legalized, and the block is routed again from the start,
# whose congestion table is the one judged.
# Routed wires run longer than the global route's (route-05: 141 slew
# misses after its detailed route, which has no repair of its own), so
# the design repair keeps a margin on both limits.
set repair_start [clock milliseconds]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um -verbose
set repair_seconds [expr {([clock milliseconds] - $repair_start) / 1000.0}]

set setup_start [clock milliseconds]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set setup_seconds [expr {([clock milliseconds] - $setup_start) / 1000.0}]

# Hold fell by 9.1 ps at FF from the final global route to the extracted
# route in route-05 (+0.1 to -9.0 ps). A margin of 15 ps to cover that
# put 12,688 endpoints in the repair, which went through about 110 of
# them a minute on global-route parasitics (route-06), so the margin stays
# small and the swap stage mends the step on extracted wires.
set hold_start [clock milliseconds]
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement -verbose
set repair_seconds [expr {$repair_seconds + ([clock milliseconds] - $hold_start) / 1000.0}]
set repaired_timing [timing_summary]
puts "Timing after repair, before routing again\n$repaired_timing"

set route_start [clock milliseconds]
set final_route [route_globally final]
set route_seconds [expr {$route_seconds + ([clock milliseconds] - $route_start) / 1000.0}]
set overflow [route_overflow $final_route]
if {$overflow > 0} {
  error "the global route after repair has $overflow overflow"
}
estimate_parasitics -global_routing
read_constraints_on_wires
set final_timing [timing_summary]
puts "Timing on the final global route\n$final_timing"

# ----------------------------------------------------------------------
# Repair on the final global route
# ----------------------------------------------------------------------

# The final route is made from scratch, so its nets need not follow the
# routes that the repair was timed on. Routed again, route-06's repaired
# block lost 18.5 ps of hold at FF (+5.0 to -13.5 ps), on short paths such
# as queue entries to the read stage, and route-08's lost 439 ps of setup
# (-6.3 to -445 ps) through a select tree of the result merge, whose net of
# 24 loads read 70 fF on the final route. Design rules, setup and hold are repaired once more
# on the final route's wires, and only the changed nets are routed again.
# From this estimate to the extracted route, 1% of the hold endpoints of
# route-06 lost more than 7.4 ps and 25 of its extracted misses had 10 ps
# or more here, so this hold repair keeps 10 ps. That takes about 1,100
# endpoints, against 11,900 at 15 ps, where most scan links between flops
# of one leaf lie.
#
# Slew is repaired here with a margin of 25%: route-08's 22 pins over the
# 320 ps limit at SS after routing (the sign-off run's) read 248 to 287 ps
# on this route, under the 10% margin that the repair then had, and 330 to
# 373 ps extracted, 26 to 34% more, all far loads of long nets (scan links
# from SDFHx1 outputs, a write-data bit into two banks, gain-buffer inputs).
#
# In route-14 the router stopped inside this setup repair with GRT-0228
# (an edge usage of 65533, a count gone below zero) while the repair was
# taking back moves that it had tried: the buffers it had removed rose
# from 9 to 25 and its worst slack swung between -39.9 and -236.9 ps
# from one iteration to the next. Removing a buffer joins two routed nets
# and taking the removal back splits them again, under the incremental
# router. Here, on routed wires, the setup repair keeps every buffer.
# The database is saved before the repair, with the placement that the
# final route was made on, so that a stop inside the repair can be
# studied without the stage's first hour.
#
# Only new and resized cells move in the legalizations of this repair. In
# route-14 the legalizer moved sinks of 385 tree nets (half perimeters up
# to 6.2 um longer), and the incremental router then routed those nets
# again around the wires already laid: the leaf net of result-buffer entry
# 51 went from 28.2 fF on the final route to 61.9 fF, its flops' clock
# slew from 99 to 560 ps at FF, and hold on that entry from +132.6 to
# -102.9 ps, while the same placement routed from scratch read 34.5 fF and
# +46.9 ps. Every cell that the repair leaves as it was is therefore
# locked, so that no tree net changes. With one legalization after both
# repairs (route-15), hold then met at FF within 5.7 ps, but setup fell
# from -20.0 ps after the setup repair to -149.7 ps. On route-14's saved
# database, routed again to its final route, the setup repair's cells lost
# 22.2 ps when legalized and routed before the hold repair (-47.5 to -69.7
# ps), and the hold repair after that lost none; legalized once after both
# repairs, the same database ended at -219.0 ps. Each repair is therefore
# legalized and its changed nets routed before the next.
proc legalize_new_cells {master_before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $master_before $name]
        && [dict get $master_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "Cells locked for the legalization: [llength $locked]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

write_db $build/5_grt_final_route.odb
set second_start [clock milliseconds]
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length $max_wire_um -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
legalize_new_cells $master_before
global_route -end_incremental
estimate_parasitics -global_routing
set second_setup_timing [timing_summary]
puts "Timing after the setup repair on the final route\n$second_setup_timing"

global_route -start_incremental
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose
set_dont_use {HB*xp67_ASAP7_75t_*}
legalize_new_cells $master_before
global_route -end_incremental
estimate_parasitics -global_routing
set second_seconds [expr {([clock milliseconds] - $second_start) / 1000.0}]
set rerouted_timing [timing_summary]
puts "Timing after the second repair\n$rerouted_timing"

# ----------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------

set summary $reports/5_grt.rpt
set fh [open $summary w]
puts $fh [format "%-32s %10.1f s" "global route" $route_seconds]
puts $fh [format "%-32s %10.1f s" "setup repair" $setup_seconds]
puts $fh [format "%-32s %10.1f s" "design and hold repair" $repair_seconds]
puts $fh [format "%-32s %10.1f s" "repair on the final route" $second_seconds]
puts $fh [format "%-32s %10d" "clock leaves resized" [llength $leaves_resized]]
puts $fh [format "%-32s %10d" "launch registers pulled" $pulled]
puts $fh [format "%-32s %10d" "capture skew buffers" $skewed]
puts $fh [format "%-32s %10d" "overflow" $overflow]
puts $fh ""
puts $fh "Congestion after repair"
puts $fh [congestion_table $final_route]
puts $fh ""
puts $fh "Timing on the first global route"
puts $fh $grt_timing
puts $fh "Timing after the clock moves"
puts $fh $moved_timing
puts $fh "Timing on the final global route"
puts $fh $final_timing
puts $fh "Timing after the setup repair on the final route, legalized and routed"
puts $fh $second_setup_timing
puts $fh "Timing after the second repair, with its nets routed again"
puts $fh $rerouted_timing
close $fh
clock_summary $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/5_grt_paths.rpt

write_db $build/5_grt.odb

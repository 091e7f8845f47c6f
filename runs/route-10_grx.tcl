# runs/route-10_grx.tcl: scratch trials of run route-10, not a flow stage.
# Global route of a tree database and its output ports timed on the
# global route, with EXP = base, critical, wire (WIRE_UM) or near.
set ::clock_tree_built 1
set stage_input 5_cts.odb
set read_constraints 1
source flow/common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
unset_case_analysis [get_ports scan_en]
set_global_routing_layer_adjustment M2-M7 0.25
set exp $::env(EXP)
proc stamp {msg} { puts "GRX [clock format [clock seconds] -format %H:%M:%S] $msg" }
# Port buffers: the buffer on each data port's net
proc port_buffers {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in {clk rst_n scan_en}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
      set m [[$it getInst] getMaster]
      if {[string match BUF* [$m getName]] && [llength [$net getITerms]] == 1} {
        lappend found [list $bterm [$it getInst]]
      }
    }
  }
  return $found
}
if {$exp eq "wire"} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(WIRE_UM) -verbose
  detailed_placement
  stamp "wire repair done"
}
if {$exp eq "near"} {
  set core [$block getCoreArea]
  set moved 0
  foreach pair [port_buffers] {
    lassign $pair bterm inst
    set bb [$bterm getBBox]
    set px [expr {([$bb xMin] + [$bb xMax]) / 2}]
    set py [expr {([$bb yMin] + [$bb yMax]) / 2}]
    set x [expr {max([$core xMin], min($px, [$core xMax] - 2000))}]
    set y [expr {max([$core yMin], min($py, [$core yMax] - 1080))}]
    $inst setLocation $x $y
    incr moved
  }
  stamp "port buffers moved beside their pins: $moved"
  detailed_placement
  check_placement
}
set t0 [clock seconds]
if {$exp eq "critical"} {
  global_route -critical_nets_percentage 10 -verbose
} else {
  global_route -verbose
}
stamp "global route [expr {[clock seconds]-$t0}] s"
estimate_parasitics -global_routing
stamp "setup slow [worst_slack -max -scene slow] fast [worst_slack -max -scene fast] tns slow [total_negative_slack -max -scene slow]"
set worst {}
foreach p [get_ports -filter "direction == output"] {
  set s [get_property $p slack_max]
  if {[string is double -strict $s] && $s < 0} { lappend worst [list $s [get_full_name $p]] }
}
set worst [lsort -real -index 0 $worst]
stamp "failing outputs [llength $worst]: [lrange $worst 0 9]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $build/grx_$exp.rpt

# runs/eco-04.tcl: scratch trial of run eco-04, not a flow stage.
# Last hold and slew misses of a routed database mended by new cells and
# routed over the kept wires. Run from the project root with MME_BUILD
# holding in.odb and in.spef (links to a routed 8_swap.odb and its SPEF).
set ::clock_tree_built 1
set stage_input in.odb
set read_constraints 1
source flow/common.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
foreach scene {slow fast} { read_spef -corner $scene $build/in.spef }
proc stamp {msg} { puts "FIX [clock format [clock seconds] -format %H:%M:%S] $msg" }
proc figures {} {
  return [format "setup %.1f hold-fast %.1f hold-slow %.1f slew %d" \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow] [sta::max_slew_violation_count]]
}
stamp "before: [figures]"
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
stamp "incremental route started"
repair_design -slew_margin 5 -cap_margin 5 -verbose
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 2 -max_buffer_percent 1 -verbose
set_dont_use {HB*xp67_ASAP7_75t_*}
stamp "after repair: [figures]"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
stamp "changed cells [llength $changed], nets [dict size $nets]: [lmap i $changed {$i getName}]"
global_route -end_incremental -verbose
stamp "global route done"
write_db $build/fix_grt.odb
set r [catch {detailed_route -output_drc $build/fix_drc.rpt -verbose 1} msg]
stamp "detailed route returned $r: $msg"
set fillers {}
foreach vt_tag [string map {VT ""} $::env(MME_VT)] { lappend fillers FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag }
filler_placement $fillers
global_connect
write_db $build/fix.odb
stamp "written"

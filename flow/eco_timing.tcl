# ----------------------------------------------------------------------
# eco_timing.tcl
# Timing and electrical ECO on the routed database
# ----------------------------------------------------------------------
#
# MME_ECO_INPUT and MME_ECO_OUTPUT name the databases in the build folder
# (default 6_final.odb to 7_eco.odb). eco_extract.tcl first writes the
# parasitics of INPUT in a session of its own. This session repairs and
# routes globally, and writes OUTPUT's name with _grt; eco_route.tcl then
# routes in detail in a session of its own, since the parasitics held here
# and the router together came within 1 GB of the machine's memory.
# MME_ECO_DRY=1 stops before any routing, for a look at what the repair
# would do. MME_ECO_FROZEN=1 is the mode of the late change, whose start
# cells must keep their places: no cell of the input changes its width or
# moves, no buffer of it is removed, and the guard reserve is left to the
# cells placed in it. MME_ECO_PARASITICS=global_route times an input that
# has no detailed route, such as a closed block taken after its global
# route, on the estimates of that route instead of an extraction.

set ::clock_tree_built 1
set stage_input      [expr {[info exists ::env(MME_ECO_INPUT)] ? $::env(MME_ECO_INPUT) : "6_final.odb"}]
set stage_output     [expr {[info exists ::env(MME_ECO_OUTPUT)] ? $::env(MME_ECO_OUTPUT) : "7_eco.odb"}]
set read_constraints 0
source flow/common.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tag   [file rootname $stage_output]
set frozen [expr {[info exists ::env(MME_ECO_FROZEN)] && $::env(MME_ECO_FROZEN)}]

source scripts/stage_report.tcl

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set parasitics [expr {[info exists ::env(MME_ECO_PARASITICS)] ? $::env(MME_ECO_PARASITICS) : "extracted"}]
if {$parasitics ni {extracted global_route}} {
  error "MME_ECO_PARASITICS must be extracted or global_route, not '$parasitics'"
}

# The extraction is written by eco_extract.tcl in a session of its own,
# since extraction here would rewrite the routed wires that this session
# saves. The constraints follow the parasitics, so that the port budgets'
# reference register is chosen on the extracted wires, as at sign-off.
# Without a detailed route the whole block is routed globally, as in the
# closed flow's global-route stage, with the constraints read first so
# that the router knows the clock nets. The incremental router keeps no
# routes of nets that it did not route itself. The route is cut at 10
# congestion iterations and may keep overflow, which its report gives:
# on route-12's tree database the router restarted its 50 iterations
# each time it dropped a clock net's spacing rule (31 nets in five
# rounds, over 100 minutes), and the closed flow's own global route ran
# for over three hours.
if {$parasitics eq "extracted"} {
  set spef $build/${tag}_in.spef
  if {![file exists $spef]} {
    error "$spef is missing: run flow/eco_extract.tcl first"
  }
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  read_constraints_files
} else {
  read_constraints_files
  remove_fillers
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -congestion_iterations 10 -verbose
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# scan_en stays free, as in the repair stages, so that shift paths keep
# their hold repair
free_scan_enable

set dry_run [expr {[info exists ::env(MME_ECO_DRY)] && $::env(MME_ECO_DRY)}]

proc violation_counts {} {
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  return [format "  slew %d pins, capacitance %d drivers" $slew $cap]
}

# Frozen, the late change's own endpoints are also timed apart: the D
# pins of the registers that the patch changed and of its new flops, as
# its report lists them
set patch_pins {}
if {$frozen} {
  set fh [open $reports/7_patch.rpt]
  set section ""
  while {[gets $fh line] >= 0} {
    if {[string trim $line] eq ""} {
      set section ""
    } elseif {[string index $line 0] ne " "} {
      set section $line
    } elseif {$section eq "Endpoints changed" && [llength $line] == 2} {
      lappend patch_pins [lindex $line 0]/[lindex $line 1]
    } elseif {$section eq "Flops added"} {
      lappend patch_pins [lindex $line 0]/D
    }
  }
  close $fh
  if {[llength $patch_pins] == 0} {
    error "$reports/7_patch.rpt lists no changed endpoints"
  }
}

# Worst setup and hold slack over those pins, at either corner
proc patch_summary {pins} {
  if {[llength $pins] == 0} {
    return "  no patch endpoints"
  }
  set setup 1e30
  set hold  1e30
  set setup_misses 0
  set hold_misses  0
  # The report gives each pin's exact name, which find_pin looks up as
  # it stands. As patterns in get_pins, with their brackets escaped, only
  # 7 of 178 names were found on a patch of route-13's tree database.
  set found {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend found $pin
    }
  }
  if {[llength $found] != [llength $pins]} {
    error "[llength $found] of the [llength $pins] patch endpoints are in the design"
  }
  foreach pin $found {
    set slack [get_property $pin slack_max]
    set setup [expr {min($setup, $slack)}]
    if {$slack < 0} {
      incr setup_misses
    }
    set slack [get_property $pin slack_min]
    set hold [expr {min($hold, $slack)}]
    if {$slack < 0} {
      incr hold_misses
    }
  }
  return [format "  patch endpoints %d: setup WNS %.1f ps, %d failing; hold WNS %.1f ps, %d failing" \
    [llength $pins] $setup $setup_misses $hold $hold_misses]
}

set source_name [expr {$parasitics eq "extracted" ? "Extracted" : "Global-route"}]
set before_timing [timing_summary]
set before_checks [violation_counts]
set before_patch  [patch_summary $patch_pins]
puts "$source_name timing before the ECO\n$before_timing\n$before_checks\n$before_patch"

# ----------------------------------------------------------------------
# Cells as they stand
# ----------------------------------------------------------------------

# Master and location of every cell, to find afterwards what moved,
# grew or is new
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set start_state [cell_state]
set start_cells [dict size $start_state]

# Pins of every signal net, to find afterwards the nets whose pins
# changed without a change of their cells (clock pins hung elsewhere)
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set start_pins [net_pins]

if {$parasitics eq "extracted"} {
  remove_fillers
  global_route -start_incremental
}

# ----------------------------------------------------------------------
# Guard reserve
# ----------------------------------------------------------------------

# The reserve beside the log is kept for the late change as a hard
# blockage from here to the final database, which the late change
# removes before it places its cells
set fh [open flow/outline.txt]
while {[gets $fh line] >= 0} {
  if {[lindex $line 0] eq "reserve"} {
    set reserve [lmap value [lrange $line 1 end] {expr {round($value * $dbu)}}]
  }
}
close $fh
if {!$frozen} {
  odb::dbBlockage_create $block {*}$reserve
}

# Area of standard cells inside a box, in um2
proc cell_area_in {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
    set dy [expr {min($y1, [$cell yMax]) - max($y0, [$cell yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

source flow/clock_balance.tcl

set leaves_resized {}
if {!$frozen} {
  set leaves_resized [resize_slow_leaves]
}
puts "Clock leaf buffers resized: [llength $leaves_resized] $leaves_resized"

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

# Slew and capacitance first, with a margin for the placement of the
# new buffers, then setup, then hold with the delay cells freed.
# Frozen, no start cell is given a larger master. The kit's Liberty has
# no cell_footprint, which OpenROAD takes as equal for every cell, so
# -match_cell_footprint would not stop it.
if {$frozen} {
  set_opt_config -limit_sizing_area 1.0
}
set repair_start [clock milliseconds]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um -verbose

# ----------------------------------------------------------------------
# Launch and capture registers
# ----------------------------------------------------------------------

# Frozen, the tree keeps its sinks and cells, which [frozen] clock_tree
# holds
set pulled [expr {$frozen ? 0 : [pull_registers $pull_margin_ps]}]
puts "Launch registers clocked earlier: $pulled"

# Capture registers clocked later by whole buffers where the paths they
# start have room, as in the tree stage, now on extracted wires
set skewed [expr {$frozen ? 0 : [skew_registers $balance_step_ps eco]}]
puts "Buffers that clock capture registers later: $skewed"
puts "Timing after the clock moves\n[timing_summary]"

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

set port_regs [port_registers]
set port_before [port_skew_line "Port registers before" $port_regs]
puts $port_before
set ports_moved [expr {$frozen ? 0 : [balance_port_registers $port_regs]}]
puts "Port registers moved to another clock net: $ports_moved"
set port_after [port_skew_line "Port registers after" $port_regs]
puts $port_after

# In the frozen mode only moves that keep every start cell's footprint
# and place: threshold swaps, pin swaps and new buffers or clones
if {$frozen} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap,swap,buffer,clone,split" -verbose
} else {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
}
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
set_dont_use {HB*xp67_ASAP7_75t_*}

# Design repair may still have sized a start cell up: in the frozen mode
# it gets back a cell of its old width, its own master
set reverted 0
if {$frozen} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name]} {
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex [dict get $start_state $name] 0]]
    if {[[$inst getMaster] getWidth] != [$old_master getWidth]} {
      replace_cell [get_cells [$inst getName]] [$old_master getName]
      incr reverted
    }
  }
  puts "Start cells given back their width: $reverted"
}
set repair_seconds [expr {([clock milliseconds] - $repair_start) / 1000.0}]

set repaired_timing [timing_summary]
set port_repaired [port_skew_line "Port registers after repair" $port_regs]
puts $port_repaired
set repaired_checks [violation_counts]
set repaired_patch  [patch_summary $patch_pins]
puts "Timing after repair, on [string tolower $source_name] and estimated wires\n$repaired_timing\n$repaired_checks\n$repaired_patch"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_repair_paths.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/${tag}_repair_paths.rpt

# ----------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move,
# and cells that stand in the guard reserve, which leave it
proc overlaps {inst box} {
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  return [expr {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name] || (!$frozen && [overlaps $inst $reserve])} {
    continue
  }
  set same_master [expr {[lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]}]
  if {($same_master || $frozen) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells: added, removed, resized or moved
set end_state [cell_state]
set added   {}
set removed {}
set changed {}
dict for {name state} $end_state {
  if {![dict exists $start_state $name]} {
    lappend added $name
  } elseif {[dict get $start_state $name] ne $state} {
    lappend changed $name
  }
}
dict for {name state} $start_state {
  if {![dict exists $end_state $name]} {
    lappend removed $name
  }
}
puts [format "Cells added %d, removed %d, resized or moved %d" \
  [llength $added] [llength $removed] [llength $changed]]

if {$dry_run} {
  puts "Dry run: no routing"
  exit
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# Every net on a changed cell loses its wires and is routed again from
# the updated guides. Supply nets are left to global_connect.
set rerouted {}
foreach name [concat $added $changed] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $rerouted $net_name]} {
      continue
    }
    dict set rerouted $net_name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set reconnected 0
dict for {net_name names} [net_pins] {
  if {[dict exists $rerouted $net_name] ||
      ([dict exists $start_pins $net_name] && [dict get $start_pins $net_name] eq $names)} {
    continue
  }
  dict set rerouted $net_name 1
  incr reconnected
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $rerouted], of which $reconnected only for changed pins"
global_route -end_incremental -verbose

write_db $build/${tag}_grt.odb

# First part of the stage summary, which eco_route.tcl completes
lassign $reserve x0 y0 x1 y1
set reserve_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
set reserve_cells [cell_area_in $reserve]
set fh [open $reports/${tag}_repair.rpt w]
puts $fh [format "%-32s %10d" "cells before" $start_cells]
puts $fh [format "%-32s %10d" "cells after" [dict size $end_state]]
puts $fh [format "%-32s %10d" "cells added" [llength $added]]
puts $fh [format "%-32s %10d" "cells removed" [llength $removed]]
puts $fh [format "%-32s %10d" "cells resized or moved" [llength $changed]]
puts $fh [format "%-32s %10d" "clock leaves resized" [llength $leaves_resized]]
puts $fh [format "%-32s %10d" "launch registers pulled" $pulled]
puts $fh [format "%-32s %10d" "capture skew buffers" $skewed]
puts $fh [format "%-32s %10d" "port registers moved" $ports_moved]
puts $fh [format "%-32s %10d" "start cells given back" $reverted]
puts $fh [format "%-32s %10d" "nets routed again" [dict size $rerouted]]
puts $fh [format "%-32s %10.1f s" "repair" $repair_seconds]
puts $fh [format "%-32s %10.1f um2 of %.1f, %.1f%% free" "guard reserve, cells inside" \
  $reserve_cells $reserve_area [expr {100.0 * (1.0 - $reserve_cells / $reserve_area)}]]
puts $fh ""
puts $fh "$source_name timing before\n$before_timing\n$before_checks\n$before_patch"
puts $fh "After repair, before routing\n$repaired_timing\n$repaired_checks\n$repaired_patch"
puts $fh $port_before
puts $fh $port_after
puts $fh $port_repaired
close $fh

#!/usr/bin/env -S openroad -no_init -exit
# ----------------------------------------------------------------------
# measure_vt.tcl
# Threshold-voltage mix and SLVT share of cells
# ----------------------------------------------------------------------
#
# MEASURE_DB=build/mme/4_place.odb openroad -no_init -exit scripts/measure_vt.tcl
# MEASURE_NETLIST=build/mme/synth/mme.v openroad -no_init -exit scripts/measure_vt.tcl
#
# Standard cells are counted by the flavor in their name. Taps, fill and
# decaps are left out, because they carry no logic and the kit's taps
# come in one flavor only. Macros are left out too.

set max_slvt_pct 25.0

set counts [dict create R 0 L 0 SL 0]
set areas  [dict create R 0.0 L 0.0 SL 0.0]
set unknown {}

proc count_cell {master_name area} {
  global counts areas unknown
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [string match fake* $master_name]} {
    return
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
    lappend unknown $master_name
    return
  }
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

if {[info exists ::env(MEASURE_DB)]} {
  read_db $::env(MEASURE_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    count_cell [$master getName] [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
} elseif {[info exists ::env(MEASURE_NETLIST)]} {
  # Instance lines of a flat netlist, areas not known
  set fh [open $::env(MEASURE_NETLIST)]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name]
        && $master_name ni {module input output inout wire reg assign}} {
      count_cell $master_name 0.0
    }
  }
  close $fh
} else {
  error "set MEASURE_DB or MEASURE_NETLIST"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
set failures {}
if {$total == 0} {
  lappend failures "no standard cells found"
} else {
  puts [format "%-20s %d" cells $total]
  foreach {flavor name} {R rvt L lvt SL slvt} {
    puts [format "%-20s %d" cells_$name [dict get $counts $flavor]]
    puts [format "%-20s %.2f" cells_${name}_pct [expr {100.0 * [dict get $counts $flavor] / $total}]]
    if {$total_area > 0} {
      puts [format "%-20s %.2f" area_${name}_pct [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
    }
  }
  set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
  if {$slvt_pct > $max_slvt_pct} {
    lappend failures [format "SLVT share %.2f%% of cells, at most %.0f%%" $slvt_pct $max_slvt_pct]
  }
}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "measure_vt: [llength $failures] item(s) failed"
}
puts "PASS SLVT share"

#!/usr/bin/env -S openroad -no_init -exit
# ----------------------------------------------------------------------
# clock-01_trace.tcl
# Clock arrivals and paths of chosen sinks
# ----------------------------------------------------------------------
#
# MEASURE_DB=build/mme/5_cts.odb MEASURE_CORNER=slow \
#   openroad -no_init -exit -threads 4 runs/clock-01_trace.tcl
#
# Run clock-01's diagnostic, outside the build and CI. It loads the
# database as scripts/measure_clock.tcl does (placement estimates unless
# MEASURE_SPEF is given), prints the percentiles and a 25 ps histogram of
# the rising clock's arrival over every register and SRAM clock pin, and
# traces the sinks at the 0th, 50th, 90th and 100th percentiles back to
# the clock port, one line per cell with its arrival and place.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set srams    {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set corner $::env(MEASURE_CORNER)
set process [dict get {slow SS fast FF} $corner]
define_corners $corner
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_${process}_nldm_*.lib*]
if {[llength $libs] == 0} {
  error "no $process Liberty in $lib_dir"
}
foreach lib $libs {
  if {[regexp {_(R|L|SL)VT_} $lib]} {
    read_liberty -corner $corner $lib
  }
}
foreach sram $srams {
  read_liberty -corner $corner $lib_dir/$sram.lib
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# A tree exists once clk reaches the sinks through buffers
set clock_net [[$block findBTerm clk] getNet]
set tree_cells 0
foreach iterm [$clock_net getITerms] {
  if {[regexp {^(BUF|CLKBUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
    incr tree_cells
  }
}
set tree_built [expr {$tree_cells > 0}]
# Wires from placement, unless SPEF from the routed layout is given
if {$tree_built} {
  set_propagated_clock [all_clocks]
  if {[info exists ::env(MEASURE_SPEF)]} {
    read_spef $::env(MEASURE_SPEF)
  } else {
    # The flow's own estimate: clock wires on M5 (flow/common.tcl)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------
# Arrivals and paths
# ----------------------------------------------------------------------

# Every register clock pin and SRAM clock pin, with its arrival
set sinks [all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
    lappend sinks $pin
  }
}
set rows {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
    lappend rows [list [get_full_name $pin] $arrival]
  }
}
set rows [lsort -real -index 1 $rows]
set count [llength $rows]
puts "sinks $count"

# Row at a percentile of the sorted arrivals
proc row_at {rows percentile} {
  set last [expr {[llength $rows] - 1}]
  return [lindex $rows [expr {min($last, int($percentile / 100.0 * $last + 0.5))}]]
}
foreach percentile {0 1 5 10 25 50 75 90 95 99 100} {
  lassign [row_at $rows $percentile] name arrival
  puts [format "p%-3d %7.1f %s" $percentile $arrival $name]
}

# Histogram in 25 ps bins
set bins [dict create]
foreach row $rows {
  dict incr bins [expr {int([lindex $row 1] / 25) * 25}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "bin %4d %6d" $bin [dict get $bins $bin]]
}

# Cells from the clock port to a sink: each cell's clock input, found
# through the net driver, back to the port, printed from the port on
proc trace_back {pin_name} {
  set pin   [get_pins $pin_name]
  set lines {}
  while {1} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set box   [$inst getBBox]
    lappend lines [format "  %8.1f  %-28s %-50s (%.1f, %.1f)" \
      [get_property $pin arrival_max_rise] [[$inst getMaster] getName] \
      [get_full_name $pin] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set net    [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      lappend lines "  (port) net [$net getName]"
      break
    }
    set driver_inst [$driver getInst]
    set input ""
    foreach other [$driver_inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" &&
          [[$other getNet] getSigType] eq "CLOCK"} {
        set input $other
      }
    }
    if {$input eq ""} {
      foreach other [$driver_inst getITerms] {
        if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
          set input $other
        }
      }
    }
    if {$input eq ""} {
      lappend lines "  (no clock input) [$driver_inst getName]"
      break
    }
    set pin [get_pins [$driver_inst getName]/[[$input getMTerm] getName]]
  }
  return [join [lreverse $lines] \n]
}
foreach percentile {0 50 90 100} {
  set name [lindex [row_at $rows $percentile] 0]
  puts "path p$percentile $name"
  puts [trace_back $name]
}

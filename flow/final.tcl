# ----------------------------------------------------------------------
# final.tcl
# Fill, supply connections, final views and extracted timing
# ----------------------------------------------------------------------

set ::clock_tree_built 1
set stage_input      5_route.odb
set read_constraints 0
source flow/common.tcl

set block [ord::get_db_block]

source scripts/stage_report.tcl

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# Plain fillers only. Decap cells carry M1 shapes that can break spacing
# to the routed wires.
set fillers {}
foreach tag [string map {VT ""} $::env(MME_VT)] {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Every row must be full, since the deck checks well continuity
set dbu         [$block getDbUnitsPerMicron]
set row_area    0.0
set placed_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set empty_area [expr {($row_area - $placed_area) / $dbu / $dbu}]
if {$empty_area > 0.01} {
  error [format "%.2f um2 of the rows is left without a cell" $empty_area]
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Written before extraction, which drops the router's patches. The
# netlist leaves out taps and fillers, which have no function.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# The extractor takes via resistance from the technology layers, which
# the kit's LEF leaves at zero: the platform's values in ohms
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $build/6_final.spef
}

# Constraints once the parasitics are in, so that the port budgets'
# reference register is chosen on the extracted wires, as at sign-off
read_constraints_files

# scan_en stays free, as in the repair stages
free_scan_enable

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set summary $reports/6_final.rpt
set fh [open $summary w]
puts $fh [format "%-32s %10d" "cells (no taps or fill)" $cells]
puts $fh [format "%-32s %10.1f um2" "cell area" $cell_area]
puts $fh ""
puts $fh "Extracted timing"
puts $fh [timing_summary]
close $fh
clock_summary $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/6_final_paths.rpt

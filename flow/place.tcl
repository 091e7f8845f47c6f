# ----------------------------------------------------------------------
# place.tcl
# Design repair, legal placement and setup repair
# ----------------------------------------------------------------------

set stage_input      4_gpl.odb
set read_constraints 1
source flow/common.tcl

set block [ord::get_db_block]

# The partial blockages of the floorplan steer global placement only. The
# legalizer takes them as hard and then rejects the taps inside them.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_um

detailed_placement
optimize_mirroring

# Setup repair is judged at the slow corner. The fast corner stays
# loaded so that no move opens a hold miss beyond what the tree fixes.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used_area 0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set summary $reports/4_place.rpt
set fh [open $summary w]
puts $fh [format "%-24s %10d" "cells" $cells]
puts $fh [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $fh [format "%-24s %10.1f %%" "utilization" [expr {100 * $used_area / $core_area}]]
close $fh
report_worst_slack -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.rpt

write_db $build/4_place.odb

# ----------------------------------------------------------------------
# floorplan_faults.tcl
# Placed design with one fault per floorplan check
# ----------------------------------------------------------------------
#
# Loads the database in CHECK_DB, breaks it in memory and runs the
# floorplan check on it, which must fail on every fault below.

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Utilization: unplaced decaps worth four points of the core, named as
# synthesis would name them
set core   [$block getCoreArea]
set decap  [$db findMaster DECAPx10_ASAP7_75t_R]
set extra  [expr {0.04 * [$core dx] * double([$core dy]) / ([$decap getWidth] * double([$decap getHeight]))}]
for {set i 0} {$i < $extra} {incr i} {
  odb::dbInst_create $block $decap "u_fault.decap_$i.cell"
}

# Halo: a row just below the first bank SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank $inst
    break
  }
}
set row  [lindex [$block getRows] 0]
set site [$row getSite]
set bank_x [[$bank getBBox] xMin]
set bank_y [[$bank getBBox] yMin]
set row_y  [expr {$bank_y - [$site getHeight]}]
odb::dbRow_create $block fault_row $site $bank_x $row_y R0 HORIZONTAL 20 [$site getWidth]

# Macro orientation: the bank SRAM turned away from its channel
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "MY" ? "R0" : "MY"}]
$bank setLocation $bank_x $bank_y
$bank setPlacementStatus LOCKED

# Pin order: the first two write-address ID bits swapped
set first  [lindex [[lindex [[$block findBTerm {axi_awid[0]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {axi_awid[1]}] getBPins] 0] getBoxes] 0]
set first_x  [expr {([$first xMin] + [$first xMax]) / 2.0 / $dbu}]
set second_x [expr {([$second xMin] + [$second xMax]) / 2.0 / $dbu}]
place_pin -pin_name {axi_awid[0]} -layer M7 -location [list $second_x 0] -pin_size {0.032 0.5} -force_to_die_boundary
place_pin -pin_name {axi_awid[1]} -layer M5 -location [list $first_x 0] -pin_size {0.024 0.5} -force_to_die_boundary

# Scan: one scan flop back to a plain flop
foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
    dict for {pin net} $nets {
      [$plain findITerm $pin] connect $net
    }
    break
  }
}

# Outline: die and core one site wider to the east, as a netlist of a
# few more cells would have made them before the outline was frozen
set site_width [$site getWidth]
set die  [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $site_width}] [$core yMax]]

# Routing layers: signals allowed up to M9
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M9] getRoutingLevel]

# Routing layers: one signal net routed on M8, with no non-default rule,
# so that the check walks a wire to its end
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
    $encoder addPoint [$core xMin] [$core yMin]
    $encoder addPoint [expr {[$core xMin] + 10 * $site_width}] [$core yMin]
    $encoder end
    puts "planted: [$net getName] routed on M8"
    break
  }
}

source scripts/check_floorplan.tcl

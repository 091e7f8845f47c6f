# ----------------------------------------------------------------------
# eco_patch.tcl
# Functional patch of the closed database
# ----------------------------------------------------------------------
#
# Reads 8_swap.odb from the closed build folder (MME_BUILD) and writes
# 7_patch.odb into the ECO's (MME_ECO_BUILD). MME_CLOSED_NETLIST and
# MME_ECO_NETLIST name the two synthesized netlists. The report
# (reports/7_patch.rpt) gives the scan chain lengths that the checks of
# the ECO's database hold its chains to.

set stage_input      8_swap.odb
set read_constraints 0
source flow/common.tcl

# The patch runs beside other jobs, at a fixed count
set_thread_count 4

set eco_build $::env(MME_ECO_BUILD)
set reports   $eco_build/reports
file mkdir $reports

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Scan chains as they stand
# ----------------------------------------------------------------------

# Traced before the patch changes any net
source flow/scan_order.tcl
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set start_chains  [scan_chains $block $chain_count]
set start_lengths [lmap chain $start_chains {llength $chain}]

# ----------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------

# The layout's own netlist is written from this database, so that the
# patch names exactly the nets that it has
set layout_netlist $eco_build/7_patch_start.v
write_verilog -remove_cells {TAPCELL* FILLER*} $layout_netlist

set liberty {}
foreach vt $::env(MME_VT) {
  lappend liberty {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
foreach sram $srams {
  lappend liberty $lib_dir/$sram.lib
}

# The guard's compare reads the log level alone: the occupancy register
# and the push flag, which synthesis keeps as count_logged_reg, since the
# two registers are equal
set guard_leaves {^(log_occupancy\[[0-9]+\]_reg|count_logged_reg)$}

set patch_file $eco_build/7_patch_cones.tcl
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/eco_cones.py \
  --closed $::env(MME_CLOSED_NETLIST) \
  --eco $::env(MME_ECO_NETLIST) \
  --layout $layout_netlist \
  --patch $patch_file \
  --report $reports/7_patch_cones.rpt \
  --guard-leaves $guard_leaves \
  {*}$liberty >@ stdout 2>@ stderr
source $patch_file

# ----------------------------------------------------------------------
# Names in the database
# ----------------------------------------------------------------------

# Names from a netlist keep their brackets, which the database escapes
# except on ports
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}

# New gates and nets take the prefix eco_ and lose their brackets
proc new_name {name} {
  return eco_[string map {[ _ ] _} [string trim $name _]]
}

# Every net whose pins change, by name, to lose its wires
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# Net that a patch reference stands for
proc patch_net {reference} {
  lassign $reference kind name
  switch -- $kind {
    net {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $::block [new_name $name]]
        if {$net eq "NULL"} {
          error "the name [new_name $name] of $name is taken"
        }
        dict set ::new_nets $name $net
      }
      return [dict get $::new_nets $name]
    }
    layout {
      set net [find_net $name]
      touch $net
      return $net
    }
    constant {
      return [tie_net $name]
    }
  }
  error "unknown patch reference $reference"
}

# One tie cell of each kind serves the patch
set tie_masters {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L}
set tie_pins    {0 L 1 H}
set tie_nets    [dict create]
set new_nets    [dict create]
set new_flops   [dict create]
set created     {}

proc tie_net {value} {
  if {![dict exists $::tie_nets $value]} {
    set name eco_tie_$value
    set inst [odb::dbInst_create $::block [$::db findMaster [dict get $::tie_masters $value]] $name]
    set net  [odb::dbNet_create $::block $name]
    [$inst findITerm [dict get $::tie_pins $value]] connect $net
    lappend ::created $inst
    dict set ::tie_nets $value $net
  }
  return [dict get $::tie_nets $value]
}

# ----------------------------------------------------------------------
# Cells as they stand
# ----------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# The guard reserve, frozen with the outline
set fh [open flow/outline.txt]
while {[gets $fh line] >= 0} {
  if {[lindex $line 0] eq "reserve"} {
    lassign [lrange $line 1 end] reserve_x0 reserve_y0 reserve_x1 reserve_y1
  }
}
close $fh
if {![info exists reserve_x1]} {
  error "flow/outline.txt gives no reserve"
}
set guard_box [list $reserve_x0 $reserve_y0 $reserve_x1 $reserve_y1]

remove_fillers
global_route -start_incremental

# The closed flow keeps the reserve free with a hard blockage, which
# goes now that the patch is placed in it
set blockages_removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] > round($reserve_x0 * $dbu) && [$box xMin] < round($reserve_x1 * $dbu)
      && [$box yMax] > round($reserve_y0 * $dbu) && [$box yMin] < round($reserve_y1 * $dbu)} {
    odb::dbBlockage_destroy $blockage
    incr blockages_removed
  }
}
puts "Blockages over the reserve removed: $blockages_removed"

# ----------------------------------------------------------------------
# New flops and gates
# ----------------------------------------------------------------------

# Each new flop is built as the scan twin of its synthesized master, as
# the scan stage does for the closed block
foreach flop $patch_flops {
  lassign $flop name master clock output
  if {![regsub {^DFFHQN(x[0-9])} $master {SDFH\1} twin]} {
    error "$name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [escaped $name]]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  [$inst findITerm QN] connect [patch_net $output]
  lappend created $inst
  dict set new_flops $name [list $inst $clock]
}

foreach entry $patch_inverters {
  lassign $entry output input
  set out_net [patch_net $output]
  set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] \
    [new_name inv_[lindex $output 1]]]
  [$inst findITerm A] connect [patch_net $input]
  [$inst findITerm Y] connect $out_net
  lappend created $inst
}

foreach gate $patch_gates {
  set pins [lassign $gate name master]
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
  if {$inst eq "NULL"} {
    error "could not create $name ($master)"
  }
  foreach pin $pins {
    lassign $pin pin_name reference
    [$inst findITerm $pin_name] connect [patch_net $reference]
  }
  lappend created $inst
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

# A changed register keeps its scan pins and has only D moved to the
# new cone. A changed output port is fed at its buffer.
set old_nets {}
set endpoints_changed {}
foreach entry $patch_endpoints {
  lassign $entry target reference
  set net [patch_net $reference]
  if {[lindex $target 0] eq "pin"} {
    lassign $target kind name pin
    if {[dict exists $new_flops $name]} {
      set iterm [[lindex [dict get $new_flops $name] 0] findITerm $pin]
    } else {
      set iterm [[find_inst $name] findITerm $pin]
      lappend endpoints_changed "$name $pin"
    }
  } else {
    set port [$block findBTerm [lindex $target 1]]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "output [lindex $target 1] has no buffer to feed"
    }
    set iterm [[$driver getInst] findITerm A]
    lappend endpoints_changed [lindex $target 1]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
    touch $old
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------
# Clocks of the new flops
# ----------------------------------------------------------------------

# Each new flop takes the leaf net whose buffer stands nearest to the
# reserve, among those that clock registers of the same source
set reserve_x [expr {round(($reserve_x0 + $reserve_x1) / 2.0 * $dbu)}]
set reserve_y [expr {round(($reserve_y0 + $reserve_y1) / 2.0 * $dbu)}]

proc nearest_clock_net {clock} {
  set best ""
  set best_distance 0
  foreach name [dict get $::patch_clock_nets $clock] {
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } elseif {[llength [$net getBTerms]] > 0} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      continue
    }
    set distance [expr {abs($x - $::reserve_x) + abs($y - $::reserve_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf net for $clock"
  }
  return $best
}

dict for {name entry} $new_flops {
  lassign $entry inst clock
  set net [nearest_clock_net $clock]
  [$inst findITerm CLK] connect $net
  touch $net
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

# From the nets that lost an endpoint, a gate whose outputs drive
# nothing is removed, then the gates that fed only it, and so on.
# Registers, macros, clock gates, taps and clock-tree cells stay.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set work [lassign $work net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    } else {
      lappend outputs $other
    }
  }
  set outputs_free 1
  foreach other $outputs {
    if {![unloaded $other]} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach other $outputs {
    dict unset touched [$other getName]
    odb::dbNet_destroy $other
  }
  foreach other $inputs {
    dict set touched $other 1
    lappend work $other
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Each new cell is wanted at the mean, over its nets, of the centre of
# each net's other placed pins. A cell that connects only to new ones
# takes its centre from them in a later pass. Nets of more than 24 pins
# (the repair's fanout limit) count only for a cell that has no other,
# since on the first try a reset net of 47 pins drew 30 new cells to one
# spot, up to 160 um from the registers they feed.
set local_pins 24

proc pin_centre {inst placed} {
  set local {}
  set wide  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[llength [$net getITerms]] > $::local_pins} {
      lappend wide $centre
    } else {
      lappend local $centre
    }
  }
  set centres [expr {[llength $local] > 0 ? $local : $wide}]
  if {[llength $centres] == 0} {
    return {}
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach centre $centres {
    lassign $centre x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}

set wanted [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $created {
    set centre [pin_centre $inst $placed]
    if {$centre ne ""} {
      dict set wanted $inst $centre
    }
  }
  set placed [dict merge $placed $wanted]
}

# The guard's own logic, the refusal counter with its flops and the log
# level compare, goes into the reserve beside the log. Every other new
# cell replaces or extends a cone of the closed block and is placed at
# its wanted centre, beside the cells it connects to, since in run
# eco-guard-01 the reserve left those cones up to 115 um from their
# registers.
set guard_names [dict create]
foreach entry $patch_guard {
  lassign $entry kind name
  switch -- $kind {
    flop     { dict set guard_names [escaped $name] 1 }
    gate     { dict set guard_names [new_name $name] 1 }
    inverter { dict set guard_names [new_name inv_$name] 1 }
    default  { error "unknown guard entry $entry" }
  }
}
# A guard gate whose fanout reaches a cell outside the guard, directly or
# through other guard gates, is shared with a cone of the closed block and
# is placed beside it like the rest: in run eco-guard-02 the log level
# compare (eco_077994 to eco_077997) stood in the reserve about 65 um from
# the log occupancy registers and from the sequencer's replay logic that
# it also feeds, on the worst path (-267.9 ps at SS after the swaps). Only
# gates that feed the guard alone, and the guard's flops, stay in the
# reserve.
proc drives_outside {inst reserved} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && ![dict exists $reserved [[$load getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set reserved [dict create]
foreach inst $created {
  if {[dict exists $guard_names [$inst getName]]} {
    dict set reserved [$inst getName] $inst
  }
}
set moved_out 1
while {$moved_out} {
  set moved_out 0
  dict for {name inst} $reserved {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [dict exists $wanted $inst]
        && [drives_outside $inst $reserved]} {
      dict unset reserved $name
      set moved_out 1
    }
  }
}

set guard_cells  {}
set beside_cells {}
set shared_guard 0
foreach inst $created {
  if {[dict exists $reserved [$inst getName]] || ![dict exists $wanted $inst]} {
    lappend guard_cells $inst
  } else {
    lappend beside_cells $inst
    if {[dict exists $guard_names [$inst getName]]} {
      incr shared_guard
    }
  }
}
puts "Guard cells shared with a cone, placed beside it: $shared_guard"

# Guard cells are laid out over the reserve in the order of their wanted
# centres, row by row from south to north and west to east within a
# row, so that they fill it evenly
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x_low  [expr {round($reserve_x0 * $dbu)}]
set x_high [expr {round($reserve_x1 * $dbu)}]
set y_low  [expr {round($reserve_y0 * $dbu)}]
set rows   [expr {int(($reserve_y1 - $reserve_y0) * $dbu / $row_height)}]
set entries {}
foreach inst $guard_cells {
  set centre [list $reserve_x $reserve_y]
  if {[dict exists $wanted $inst]} {
    set centre [dict get $wanted $inst]
  }
  lappend entries [list $inst {*}$centre]
}
set by_y [lsort -real -index 2 $entries]
set per_row [expr {max(1, int(ceil([llength $by_y] / double($rows))))}]
for {set row 0} {$row * $per_row < [llength $by_y]} {incr row} {
  set band [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
  set band [lsort -real -index 1 $band]
  set slot [expr {($x_high - $x_low) / double([llength $band])}]
  set y [expr {$y_low + $row * $row_height}]
  for {set i 0} {$i < [llength $band]} {incr i} {
    set inst [lindex $band $i 0]
    set x [expr {round($x_low + ($i + 0.5) * $slot - [[$inst getMaster] getWidth] / 2.0)}]
    $inst setLocation [expr {max($x, $x_low)}] $y
    $inst setPlacementStatus PLACED
  }
}

# Every other new cell starts at its wanted centre, on the row grid
set core       [$block getCoreArea]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach inst $beside_cells {
  lassign [dict get $wanted $inst] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - $width)}]
  set row [expr {round(($y - $row_origin) / double($row_height))}]
  set y [expr {min(max($row_origin + $row * $row_height, [$core yMin]), [$core yMax] - $row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The legalizer moves only new cells, with every start cell locked
set is_new [dict create]
foreach inst $created {
  dict set is_new $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Scan stitch of the new flops
# ----------------------------------------------------------------------

# The new flops join the chain that passes nearest to them, between the
# two flops of that chain whose link they lengthen least. They are
# walked nearest first from the link's first flop and take the scan
# enable net of its second. The chain keeps its ends, and every other
# link of the closed block stays.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set scan_flops [lmap entry [dict values $new_flops] {lindex $entry 0}]
set centre_x 0.0
set centre_y 0.0
foreach flop $scan_flops {
  lassign [$flop getLocation] x y
  set centre_x [expr {$centre_x + $x / double([llength $scan_flops])}]
  set centre_y [expr {$centre_y + $y / double([llength $scan_flops])}]
}

# Links ranked by the detour through the flops' centre, and the best
# few by the walk itself
set candidates {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $start_chains $chain]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set first  [lindex $flops [expr {$i - 1}]]
    set second [lindex $flops $i]
    lassign [$first getLocation] ax ay
    lassign [$second getLocation] bx by
    set detour [expr {abs($ax - $centre_x) + abs($ay - $centre_y) + abs($bx - $centre_x)
                      + abs($by - $centre_y) - abs($ax - $bx) - abs($ay - $by)}]
    lappend candidates [list $detour $chain $first $second]
  }
}
set best {}
if {[llength $scan_flops] > 0} {
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 49] {
    lassign $candidate detour chain first second
    lassign [$first getLocation] x y
    set walk [scan_walk $scan_flops $x $y]
    set added [expr {([distance $first [lindex $walk 0]] + [distance [lindex $walk end] $second]
                      - [distance $first $second]) / double($dbu) + [scan_length $walk]}]
    if {$best eq "" || $added < [lindex $best 0]} {
      set best [list $added $chain $first $second $walk]
    }
  }
}

set scan_chain    -1
set scan_link     ""
set scan_added_um 0.0
if {$best ne ""} {
  lassign $best scan_added_um scan_chain first second walk
  set scan_link "[$first getName] -> [$second getName]"
  set link_net   [[$second findITerm SI] getNet]
  set enable_net [[$second findITerm SE] getNet]
  [$second findITerm SI] disconnect
  touch $link_net
  touch $enable_net
  set net $link_net
  foreach flop $walk {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $enable_net
    set net [[$flop findITerm QN] getNet]
    touch $net
  }
  [$second findITerm SI] connect $net
}

# Every chain traced again: only the chosen one may have grown, by the
# new flops
set end_chains  [scan_chains $block $chain_count]
set end_lengths [lmap chain $end_chains {llength $chain}]
set additions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set added [expr {$chain == $scan_chain ? [llength $scan_flops] : 0}]
  lappend additions $added
  if {[lindex $end_lengths $chain] != [lindex $start_lengths $chain] + $added} {
    error "scan chain $chain holds [lindex $end_lengths $chain] flops, expected\
      [expr {[lindex $start_lengths $chain] + $added}]"
  }
}
puts "Scan chain $scan_chain takes [llength $scan_flops] new flops between $scan_link,\
  [format %.1f $scan_added_um] um more link length"

# ----------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------

# Every net whose pins changed loses its wires, so that the timing ECO
# stage routes it again from the new guides
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}

# The router's total covers the nets that it routed again, which are
# the changed ones
utl::redirectStringBegin
global_route -end_incremental -verbose
set route_messages [utl::redirectStringEnd]
puts $route_messages
if {![regexp {Total wirelength: ([0-9.]+) um} $route_messages -> total_route]} {
  error "the incremental global route gave no total wire length"
}
regexp {Routed nets: ([0-9]+)} $route_messages -> routed_nets

# Reach of every changed net, as the half perimeter of its pins
set changed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] && ![dict exists $touched [$net getName]]} {
    lappend changed_nets $net
  }
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])
                / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set net_lengths {}
set total_hpwl 0.0
foreach net $changed_nets {
  set hpwl [half_perimeter $net]
  set total_hpwl [expr {$total_hpwl + $hpwl}]
  lappend net_lengths [list [$net getName] $hpwl [llength [$net getITerms]]]
}
set net_lengths [lsort -real -decreasing -index 1 $net_lengths]
puts [format "Changed nets: %d, half perimeter %.1f um; %s nets routed again, %.0f um" \
  [llength $changed_nets] $total_hpwl $routed_nets $total_route]

global_connect

write_db $eco_build/7_patch.odb

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set moved {}
foreach inst $locked {
  if {[dict get $placed $inst] ne [$inst getLocation]} {
    lappend moved [$inst getName]
  }
}

set added_flops [dict keys $new_flops]
set summary $reports/7_patch.rpt
set fh [open $summary w]
puts $fh [format "%-32s %10d" "cells before" [dict size $start_cells]]
puts $fh [format "%-32s %10d" "cells added" [llength $created]]
puts $fh [format "%-32s %10d" "  of which flops" [llength $added_flops]]
puts $fh [format "%-32s %10d" "cells removed" [llength $removed]]
puts $fh [format "%-32s %10d" "endpoints changed" [llength $endpoints_changed]]
puts $fh [format "%-32s %10d" "start cells moved" [llength $moved]]
puts $fh [format "%-32s %10d" "nets with wires removed" $rerouted]
puts $fh [format "%-32s %10d" "nets changed" [dict size $touched]]
puts $fh [format "%-32s %s" "reserve (um)" [format "%.3f %.3f %.3f %.3f" {*}$guard_box]]
puts $fh [format "%-32s %10d" "blockages removed" $blockages_removed]
puts $fh [format "%-32s %10d" "cells in the reserve" [llength $guard_cells]]
puts $fh [format "%-32s %10d" "cells beside their cones" [llength $beside_cells]]
puts $fh [format "%-32s %10d" "  of which shared guard cells" $shared_guard]
puts $fh [format "%-32s %10d" "changed nets" [llength $changed_nets]]
puts $fh [format "%-32s %10.1f um" "changed nets, half perimeter" $total_hpwl]
puts $fh [format "%-32s %10d" "nets routed again" $routed_nets]
puts $fh [format "%-32s %10.0f um" "their global route" $total_route]
puts $fh [format "%-32s %10d" "scan chain extended" $scan_chain]
puts $fh [format "%-32s %s" "scan link lengthened" $scan_link]
puts $fh [format "%-32s %10.1f um" "scan link length added" $scan_added_um]
puts $fh [format "%-32s %s" "start chain lengths" $start_lengths]
puts $fh [format "%-32s %s" "scan chain lengths" $end_lengths]
puts $fh [format "%-32s %s" "scan chain additions" $additions]
puts $fh "\nEndpoints changed"
foreach name $endpoints_changed {
  puts $fh "  $name"
}
puts $fh "\nFlops added"
foreach name $added_flops {
  puts $fh [format "  %-48s %s" $name [[[lindex [dict get $new_flops $name] 0] getMaster] getName]]
}
puts $fh "\nCells removed"
foreach entry $removed {
  puts $fh [format "  %-48s %s" {*}$entry]
}
puts $fh "\nCells added"
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $fh [format "  %-48s %-26s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $fh "\nLongest changed nets, half perimeter (um) and pins"
foreach entry [lrange $net_lengths 0 39] {
  puts $fh [format "  %-48s %9.1f %5d" {*}$entry]
}
puts $fh "\nStart cells moved"
foreach name $moved {
  puts $fh "  $name"
}
close $fh
puts "Patch: [llength $created] cells added, [llength $removed] removed,\
  [llength $endpoints_changed] endpoints changed, [llength $added_flops] scan flops added to chain $scan_chain"

if {[llength $moved] > 0} {
  error "the legalizer moved [llength $moved] start cells, listed in $summary"
}

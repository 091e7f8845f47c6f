# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------
#
# Reads the database in CHECK_DB unless one is loaded already, prints a
# PASS or FAIL line for each item and fails when any item fails.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}

set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set target_utilization 53.0
set utilization_margin 2.0
set target_aspect      2.0
set aspect_margin      0.1
set halo               2.0
set hold_buffers       5
set hold_density       50
set guard_density      30
set bank_channel       10.0
set chain_count        16
set unscanned          {*u_rst.u_sync.*}
set unscanned_count    2
set signal_top_layer   M7
set supply_layers      {M8 M9}
set supply_pin_layer   M9

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

set failures 0
proc verdict {item problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $item"
  } else {
    incr failures
    puts "FAIL $item: [llength $problems] problem(s)"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die  die_x0 die_y0 die_x1 die_y1

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list $inst [um [[$inst getBBox] xMin]]]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set problems {}
if {abs($core_width / $core_height - $target_aspect) > $aspect_margin} {
  lappend problems [format "core %.2f x %.2f um is not %.1f to 1" $core_width $core_height $target_aspect]
}
verdict outline $problems

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_um2 [$inst getMaster]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
set problems {}
if {abs($utilization - $target_utilization) > $utilization_margin} {
  lappend problems [format "utilization %.1f%%, target %.0f%% within %.0f points" \
    $utilization $target_utilization $utilization_margin]
}
puts [format "utilization %.1f%%" $utilization]
verdict utilization $problems

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set problems {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "[$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is not fixed"
  }
  foreach other $macros {
    lassign [box_um [$other getBBox]] a0 b0 a1 b1
    if {$other ne $inst && $a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro-legal $problems

# Pin edges: R0 puts the pins west, MY east. Pairs face each other.
proc facing_pairs {srams channel problems_name} {
  upvar $problems_name problems
  for {set i 0} {$i < [llength $srams]} {incr i} {
    set inst [lindex $srams $i]
    set want [expr {$i % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend problems "[$inst getName] is [$inst getOrient], its pair needs $want"
    }
    if {$i % 2 == 1} {
      set west [lindex $srams [expr {$i - 1}]]
      set gap [expr {[um [[$inst getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
      if {$gap < $channel} {
        lappend problems [format "%s and %s leave a %.1f um channel" [$west getName] [$inst getName] $gap]
      }
    }
  }
}

set problems {}
set banks [macros_of fakeram_256x128]
facing_pairs $banks $bank_channel problems
foreach inst $banks {
  if {$core_y1 - [um [[$inst getBBox] yMax]] > 0.3} {
    lappend problems "[$inst getName] is not on the north edge"
  }
}
if {abs([um [[[lindex $banks 0] getBBox] xMin]] - $core_x0) > 0.06 ||
    abs([um [[[lindex $banks end] getBBox] xMax]] - $core_x1) > 0.06} {
  lappend problems "the bank row does not span the full width"
}
facing_pairs [macros_of fakeram_256x64] $bank_channel problems
facing_pairs [macros_of fakeregfile_128x64] 5.0 problems
facing_pairs [macros_of fakeram7_64x256] $bank_channel problems

# Staging SRAMs over their data pins
foreach {pattern port} {*u_wstage* axi_wdata *u_rstage* axi_rdata} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*" [$bterm getName]]} {
      lappend xs [um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]]
    }
  }
  set xs [lsort -real $xs]
  foreach inst [macros_of fakeram7_64x256] {
    if {[string match $pattern [$inst getName]]} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {[llength $xs] == 0 || $centre < [lindex $xs 0] || $centre > [lindex $xs end]} {
        lappend problems "[$inst getName] is not over the $port pins"
      }
    }
  }
}

# Macro pins on M4 tracks
set track_y  [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_y0 [lindex $track_y 0]
set track_dy [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [lindex [lindex [$iterm getGeometries] 0] 1]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre - $track_y0) % $track_dy != 0} {
        lappend problems "[$inst getName] has its pins off the M4 tracks"
      }
      break
    }
  }
}
verdict macro-orientation $problems

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set problems {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keep [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lassign $keep k0 l0 k1 l1
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] r0 s0 r1 s1
    if {$r1 > $k0 + 1e-3 && $r0 < $k1 - 1e-3 && $s1 > $l0 + 1e-3 && $s0 < $l1 - 1e-3} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
  set halo_box($inst) $keep
}
verdict halo $problems

# Cells are held to the halos once legalized. Global placement alone
# leaves some cells over the macros, which legalization moves off.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - $row_origin) % $row_height != 0} {
    set legal 0
    break
  }
}
set problems {}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
      lassign $halo_box($macro) k0 l0 k1 l1
      if {$x1 > $k0 + 1e-3 && $x0 < $k1 - 1e-3 && $y1 > $l0 + 1e-3 && $y0 < $l1 - 1e-3} {
        lappend problems "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
  verdict halo-cells $problems
} else {
  puts "SKIP halo-cells: the placement is not legalized, so only the rows are held to the halos"
}

# Half-density strip beside each pin edge, wide enough to keep the area
# of five hold buffers per input free
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [list [$blockage getMaxDensity] {*}[box_um [$blockage getBBox]]]
}
set problems {}
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set need [expr {$hold_buffers * $inputs * [area_um2 $hold_buffer] / ($y1 - $y0) / (1 - $hold_density / 100.0)}]
  set edge [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  set found 0
  foreach entry $blockages {
    lassign $entry density b0 c0 b1 c1
    if {$density <= $hold_density && $density > 0 && $c0 <= $y0 + 1e-3 && $c1 >= $y1 - 1e-3 &&
        ($b1 - $b0) >= $need - 0.06 &&
        (abs($b0 - $edge - $halo) < 0.1 || abs($edge - $b1 - $halo) < 0.1)} {
      set found 1
    }
  }
  if {!$found} {
    lappend problems [format "%s lacks a %.1f um hold strip on its pin edge" [$inst getName] $need]
  }
}
verdict hold-room $problems

set problems {}
set logs [macros_of fakeregfile_128x64]
lassign [box_um [[lindex $logs 0] getBBox]] x0 y0 x1 y1
set found 0
foreach entry $blockages {
  lassign $entry density b0 c0 b1 c1
  if {$density > 0 && $density <= $guard_density && $b1 <= $x0 && $x0 - $b1 < 5.0 && $c1 > $y0 && $c0 < $y1} {
    set found 1
  }
}
if {!$found} {
  lappend problems "no low-density reserve beside the log"
}
verdict guard $problems

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set problems {}
set listed {}
set fh [open $pin_order_file]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    edge {
      set edge [lindex $line 1]
      set layers($edge) [lrange $line 2 end]
      set order($edge) {}
    }
    group {
      set group [lindex $line 1]
    }
    default {
      lassign $line port width
      for {set i 0} {$i < $width} {incr i} {
        set bit [expr {$width == 1 ? $port : "$port\[$i\]"}]
        lappend order($edge) $bit
        lappend group_bits($group) $bit
        lappend listed $bit
      }
    }
  }
}
close $fh

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    lappend problems "[$bterm getName] is not in the pin order"
  }
}

foreach edge [array names order] {
  set last -1e9
  set index 0
  foreach bit $order($edge) {
    set bterm [$block findBTerm $bit]
    if {$bterm eq "NULL"} {
      lappend problems "$bit is in the pin order but not in the design"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    switch -- $edge {
      south { set on_edge [expr {abs($y0 - $die_y0) < 1e-3}]; set along [expr {($x0 + $x1) / 2}] }
      west  { set on_edge [expr {abs($x0 - $die_x0) < 1e-3}]; set along [expr {($y0 + $y1) / 2}] }
      default { set on_edge 0; set along 0 }
    }
    if {!$on_edge} {
      lappend problems "$bit is not on the $edge edge"
    }
    set layer [[$box getTechLayer] getName]
    set want [lindex $layers($edge) [expr {$index % [llength $layers($edge)]}]]
    if {$layer ne $want} {
      lappend problems "$bit is on $layer, the order gives $want"
    }
    if {$along <= $last} {
      lappend problems "$bit is out of order on the $edge edge"
    }
    set last $along
    incr index
  }
}
verdict pin-order $problems

# AXI over the west half, ingress and result near the centre
proc group_span {bits} {
  set xs {}
  foreach bit $bits {
    set bterm [[ord::get_db_block] findBTerm $bit]
    if {$bterm ne "NULL"} {
      lappend xs [um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]]
    }
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}
set problems {}
lassign [group_span $group_bits(axi)] axi_low axi_high
lassign [group_span $group_bits(stream)] stream_low stream_high
if {$axi_high > 0.55 * $die_x1} {
  lappend problems [format "AXI pins reach %.1f um, past the west half" $axi_high]
}
if {abs(($stream_low + $stream_high) / 2 - $die_x1 / 2) > 0.1 * $die_x1} {
  lappend problems [format "ingress and result pins at %.1f to %.1f um, away from the centre" $stream_low $stream_high]
}
verdict pin-spread $problems

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Net that drives this one through buffers only
proc source_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set problems {}
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    if {[string match $unscanned [$inst getName]]} {
      lappend plain [$inst getName]
    } else {
      lappend problems "[$inst getName] is a plain $name"
    }
  } elseif {[string match SDF* $name]} {
    lappend scan_flops $inst
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
      lappend problems "[$inst getName] has its scan enable off scan_en"
    }
  }
}
if {[llength $plain] > $unscanned_count} {
  lappend problems "[llength $plain] flops are left out of scan, at most $unscanned_count may be"
}
verdict scan-flops $problems

# Each chain runs from scan_in[i] through SI and QN to scan_out[i]
set problems {}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited $inst]} {
      lappend problems "chain $chain passes [$inst getName] twice"
      break
    }
    dict set visited $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$net eq "NULL" || [$out getNet] ne $net} {
    lappend problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  lappend lengths $length
}
if {[dict size $visited] != [llength $scan_flops]} {
  lappend problems "[dict size $visited] of [llength $scan_flops] scan flops are on the chains"
}
set lengths_sorted [lsort -integer $lengths]
if {[lindex $lengths_sorted end] - [lindex $lengths_sorted 0] > 1} {
  lappend problems "chain lengths differ by more than one flop: $lengths"
}
puts "scan chain lengths $lengths"
verdict scan-chains $problems

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set problems {}
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  lappend problems "signal routing ends on level [$block getMaxRoutingLayer], not $signal_top_layer"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        lappend problems "supply pin [$bterm getName] on [$layer getName]"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend problems "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend problems "$net_name has no supply pins"
    continue
  }
  set seen {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend seen [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $supply_layers {
    if {[lsearch -exact $seen $layer] < 0} {
      lappend problems "$net_name has no mesh on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != 11} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
verdict routing-layers $problems

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  error "check_floorplan: $failures item(s) failed"
}
puts "check_floorplan: every item passed"

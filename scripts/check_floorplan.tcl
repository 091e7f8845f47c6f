# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------
#
# Reads the database in CHECK_DB unless one is loaded already, prints a
# PASS or FAIL line for each item and fails when any item fails.
# CHECK_SCAN_REPORT optionally names the stitching report whose chain
# lengths the traced chains must equal. CHECK_STAGE is placement (the
# default) for the globally placed database, or patch for the late
# change's database, which keeps the closed block's placed cells and
# adds its own.

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}

set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pin_order.txt"}]
set outline_file   [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "flow/outline.txt"}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placement"}]
if {$stage ni {placement patch}} {
  error "CHECK_STAGE must be placement or patch, not '$stage'"
}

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
verdict aspect $problems

# Die and core exactly as frozen, in database units
set problems {}
set fh [open $outline_file]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set outline([lindex $line 0]) [lrange $line 1 end]
}
close $fh
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set built [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![info exists outline($name)] || [llength $outline($name)] != 4} {
    lappend problems "$outline_file gives no $name box"
    continue
  }
  set given [lmap value $outline($name) {expr {round($value * $dbu)}}]
  if {$built ne $given} {
    lappend problems "$name is $built, $outline_file gives $given"
  }
}
puts [format "die %.3f x %.3f um, %.1f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]]
verdict outline $problems

# The target holds at the start of placement, so cells that the flow
# added later are left out. The resizer names them with a word and a
# number (gain12, input3), which no name from synthesis takes.
set used  0.0
set start 0.0
foreach inst [$block getInsts] {
  set area [area_um2 [$inst getMaster]]
  set used [expr {$used + $area}]
  if {![regexp {^[a-z][a-z_]*[0-9]+$} [$inst getName]]} {
    set start [expr {$start + $area}]
  }
}
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100 * $start / $core_area}]
set problems {}
if {abs($utilization - $target_utilization) > $utilization_margin} {
  lappend problems [format "utilization %.1f%% at the start, target %.0f%% within %.0f points" \
    $utilization $target_utilization $utilization_margin]
}
puts [format "utilization %.1f%% at the start, %.1f%% now" $utilization [expr {100 * $used / $core_area}]]

# The patch starts from the routed closed block, whose tree, repair and
# hold buffers carry names that the rule above counts as synthesized. The
# start utilization and the hold-room strips are then judged by the
# closed block's own check on its global placement, which the late change
# keeps.
if {$stage eq "patch"} {
  puts "SKIP utilization: judged on the closed block's global placement, which the patch keeps"
} else {
  verdict utilization $problems
}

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

# Room beside each pin edge for five hold buffers per input, in a strip
# at most half filled, and a low-density reserve west of the log. Both
# are measured from the cells, since the blockages that steer global
# placement are gone after it.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set regions {}
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set width [expr {$hold_buffers * $inputs * [area_um2 $hold_buffer] / ($y1 - $y0) / (1 - $hold_density / 100.0)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $width}] $y1]
  } else {
    set region [list [expr {$x0 - $halo - $width}] $y0 [expr {$x0 - $halo}] $y1]
  }
  lappend regions [list hold-room [$inst getName] $hold_density $region]
}
set logs [macros_of fakeregfile_128x64]
lassign [box_um [[lindex $logs 0] getBBox]] x0 y0 x1 y1
set guard_x1 [expr {$x0 - $halo - 2.0}]
lappend regions [list guard log $guard_density [list [expr {$guard_x1 - 10.0}] $y0 $guard_x1 $y1]]

set index 0
foreach entry $regions {
  set filled($index) 0.0
  incr index
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] a0 b0 a1 b1
  set x [expr {($a0 + $a1) / 2}]
  set y [expr {($b0 + $b1) / 2}]
  set index 0
  foreach entry $regions {
    lassign [lindex $entry 3] r0 s0 r1 s1
    if {$x >= $r0 && $x < $r1 && $y >= $s0 && $y < $s1} {
      set filled($index) [expr {$filled($index) + [area_um2 $master]}]
    }
    incr index
  }
}
foreach item {hold-room guard} {
  set problems {}
  set highest 0.0
  set index 0
  foreach entry $regions {
    lassign $entry kind name limit region
    lassign $region r0 s0 r1 s1
    set density [expr {100 * $filled($index) / (($r1 - $r0) * ($s1 - $s0))}]
    if {$kind eq $item} {
      set highest [expr {max($highest, $density)}]
    }
    if {$kind eq $item && $density > $limit} {
      lappend problems [format "%s: %.0f%% filled beside %s, at most %d%%" $kind $density $name $limit]
    }
    incr index
  }
  puts [format "%s density at most %.0f%%" $item $highest]
  if {$stage eq "patch" && $item eq "hold-room"} {
    puts "SKIP hold-room: judged on the closed block's global placement, which the patch keeps"
  } else {
    verdict $item $problems
  }
}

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

# The reset synchronizer, found from rst_n, stays plain
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set first_stage [flops_behind [[$block findBTerm rst_n] getNet]]
set unscanned   $first_stage
foreach inst $first_stage {
  lappend unscanned {*}[flops_behind [[$inst findITerm QN] getNet]]
}

set problems {}
if {[llength $first_stage] != 1 || [llength $unscanned] != 2} {
  lappend problems "the reset synchronizer is not two flops behind rst_n"
}
# Nets that carry scan_en, through buffers
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    if {[lsearch -exact $unscanned $inst] < 0} {
      lappend problems "[$inst getName] is a plain $name"
    }
  } elseif {[string match SDF* $name]} {
    lappend scan_flops $inst
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
      lappend problems "[$inst getName] has its scan enable off scan_en"
    }
  }
}
verdict scan-flops $problems

# Each chain runs from scan_in[i] through SI and QN to scan_out[i]. The
# resizer may have put buffers on any of its nets.
proc buffered_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set problems {}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set nets [buffered_nets [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while {1} {
    set next {}
    foreach net $nets {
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
    set nets [buffered_nets [[$inst findITerm QN] getNet]]
  }
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[lsearch -exact $nets $out] < 0} {
    lappend problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  lappend lengths $length
}
if {[dict size $visited] != [llength $scan_flops]} {
  lappend problems "[dict size $visited] of [llength $scan_flops] scan flops are on the chains"
}

# The stitching report, where one is named, gives each chain's length
# and the flops that a later patch added to it. Those are left out of
# the balance, which holds for the chains as the closed block stitched
# them.
set additions [lrepeat $chain_count 0]
if {[info exists ::env(CHECK_SCAN_REPORT)] && $::env(CHECK_SCAN_REPORT) ne ""} {
  set described {}
  if {[catch {open $::env(CHECK_SCAN_REPORT)} fh]} {
    lappend problems "no stitching report $::env(CHECK_SCAN_REPORT)"
  } else {
    while {[gets $fh line] >= 0} {
      if {[regexp {^scan chain lengths\s+(.*)$} $line -> values]} {
        set described $values
      } elseif {[regexp {^scan chain additions\s+(.*)$} $line -> values]} {
        set additions $values
      }
    }
    close $fh
    if {[llength $described] != $chain_count || [llength $additions] != $chain_count} {
      lappend problems "$::env(CHECK_SCAN_REPORT) does not describe $chain_count chains"
    } elseif {$described ne $lengths} {
      lappend problems "chain lengths $lengths, the stitching report gives $described"
    }
  }
}
set stitched [lmap length $lengths added $additions {expr {$length - $added}}]
set stitched_sorted [lsort -integer $stitched]
if {[lindex $stitched_sorted end] - [lindex $stitched_sorted 0] > 1} {
  lappend problems "chain lengths differ by more than one flop: $stitched"
}
puts "scan chain lengths $lengths"
if {[lsort -unique $additions] ne "0"} {
  puts "scan chain additions $additions"
}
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
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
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

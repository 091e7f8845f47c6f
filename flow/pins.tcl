# ----------------------------------------------------------------------
# pins.tcl
# Interface pins placed from the frozen order
# ----------------------------------------------------------------------

set pin_order_file flow/pin_order.txt

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

set edges {}
set fh [open $pin_order_file]
while {[gets $fh line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    edge {
      set edge [lindex $line 1]
      set edge_layers($edge) [lrange $line 2 end]
      lappend edges $edge
    }
    group {
      set group [lindex $line 1]
      lappend edge_groups($edge) $group
      set group_bits($group) {}
    }
    default {
      lassign $line port width
      if {$width == 1} {
        set bits [list $port]
      } else {
        set bits {}
        for {set i 0} {$i < $width} {incr i} {
          lappend bits "$port\[$i\]"
        }
      }
      set port_bits($port) $bits
      lappend group_bits($group) {*}$bits
    }
  }
}
close $fh

set block [ord::get_db_block]
set listed {}
foreach port [array names port_bits] {
  foreach bit $port_bits($port) {
    if {[$block findBTerm $bit] eq "NULL"} {
      error "pin order names $bit, which the netlist lacks"
    }
    lappend listed $bit
  }
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# ----------------------------------------------------------------------
# Placement along the edges
# ----------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]

# Bits go from low to high along the edge, evenly spaced, and the pin
# layer alternates from bit to bit. place_pin snaps each to a track.
proc place_pin_run {bits edge layers low high} {
  set count [llength $bits]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  set tech [ord::get_db_tech]
  set i 0
  foreach bit $bits {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
    set along [expr {$low + $i * $step}]
    if {$edge eq "south"} {
      set location [list $along 0]
      set size [list $width 0.5]
    } else {
      set location [list 0 $along]
      set size [list 0.5 $width]
    }
    place_pin -pin_name $bit -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr i
  }
}

# Pins stand 0.192 um apart, a multiple of both the M5 and the M7 track
# pitch, so that every pin lands on a track of its layer. AXI starts at
# the west end, and ingress and result are centred on the edge unless
# AXI reaches past that.
set pin_pitch     0.192
set axi_low       5.0
set axi_high      [expr {$axi_low + ([llength $group_bits(axi)] - 1) * $pin_pitch}]
set stream_span   [expr {([llength $group_bits(stream)] - 1) * $pin_pitch}]
set stream_low    [expr {max($die_x1 / 2 - $stream_span / 2, $axi_high + 2.0)}]
set stream_low    [expr {round($stream_low / $pin_pitch) * $pin_pitch}]
set stream_high   [expr {$stream_low + $stream_span}]

place_pin_run $group_bits(axi)    south $edge_layers(south) $axi_low    $axi_high
place_pin_run $group_bits(stream) south $edge_layers(south) $stream_low $stream_high

# Clock, reset and scan sit midway up the south region, under the bank
# row, where the west edge is free of macros on M4.
set control_pitch [expr {5 * $pin_pitch}]
set control_count [llength $group_bits(control)]
set control_mid   [expr {$core_y0 + $south_height / 2}]
set control_low   [expr {round(($control_mid - ($control_count - 1) * $control_pitch / 2) / $pin_pitch) * $pin_pitch}]
set control_high  [expr {$control_low + ($control_count - 1) * $control_pitch}]

place_pin_run $group_bits(control) west $edge_layers(west) $control_low $control_high

# ----------------------------------------------------------------------
# Spans for the macro placement
# ----------------------------------------------------------------------

foreach port [array names port_bits] {
  set positions {}
  foreach bit $port_bits($port) {
    set box [lindex [[lindex [[$block findBTerm $bit] getBPins] 0] getBoxes] 0]
    lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set positions [lsort -real $positions]
  set pin_span($port) [list [lindex $positions 0] [lindex $positions end]]
}

# ----------------------------------------------------------------------
# views_abstract.tcl
# LEF abstract and netlist of the routed block
# ----------------------------------------------------------------------
#
# VIEWS_SOURCE holds the final database, VIEWS_OUT takes the views.

set_thread_count 2

set source $::env(VIEWS_SOURCE)
set final  $::env(VIEWS_FINAL)
set out    $::env(VIEWS_OUT)

read_db $source/$final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# ======================================================================
# Netlist
# ======================================================================

# Taps, fillers and other cells without function, found by LEF class
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
puts "netlist leaves out [join [lsort [dict keys $physical]] {, }]"
write_verilog -remove_cells [dict keys $physical] $out/mme.v

# ======================================================================
# Abstract
# ======================================================================

# The stock abstract gives the pins, supply pins on M9 only and one
# obstruction over the block on every layer, pins included, which a
# router at the top can't reach (DRT-0073). Its supply pins and
# obstructions are replaced below.
set stock $out/mme.stock.lef
write_abstract_lef -bloat_occupied_layers $stock

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc rect_line {box} {
  lassign $box x0 y0 x1 y1
  return "        RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Cuts one rectangle out of a set of rectangles
proc subtract {pieces hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set result {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      lappend result $piece
      continue
    }
    if {$hx0 > $x0} {
      lappend result [list $x0 $y0 $hx0 $y1]
    }
    if {$hx1 < $x1} {
      lappend result [list $hx1 $y0 $x1 $y1]
    }
    set cx0 [expr {max($x0, $hx0)}]
    set cx1 [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} {
      lappend result [list $cx0 $y0 $cx1 $hy0]
    }
    if {$hy1 < $y1} {
      lappend result [list $cx0 $hy1 $cx1 $y1]
    }
  }
  return $result
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

# Each supply pin is every strap of its net on M8 and M9
set supply_pins {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set lines [list "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT"]
  foreach layer $supply_layers {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {[llength $boxes] == 0} {
      error "[$net getName] has no strap on $layer"
    }
    lappend lines "      LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      lappend lines [rect_line $box]
    }
  }
  lappend lines "    END" "  END [$net getName]"
  dict set supply_pins [$net getName] $lines
}

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

# M1 to M7 are blocked over the whole die, except one track pitch
# around each signal pin on its own layer, so that the top reaches the
# pin from outside.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set holes {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend holes [$layer getName] [list \
        [expr {max([$box xMin] - $pitch, [$die xMin])}] \
        [expr {max([$box yMin] - $pitch, [$die yMin])}] \
        [expr {min([$box xMax] + $pitch, [$die xMax])}] \
        [expr {min([$box yMax] + $pitch, [$die yMax])}]]
    }
  }
}

set obstruction_lines [list "  OBS"]
foreach layer $signal_layers {
  set pieces [list $die_box]
  if {[dict exists $holes $layer]} {
    foreach hole [lsort -integer -index 0 [lsort -integer -index 1 [dict get $holes $layer]]] {
      set pieces [subtract $pieces $hole]
    }
  }
  lappend obstruction_lines "    LAYER $layer ;"
  foreach piece $pieces {
    lappend obstruction_lines [rect_line $piece]
  }
  puts "obstruction on $layer: [llength $pieces] rectangles"
}
lappend obstruction_lines "  END"

# ----------------------------------------------------------------------
# Abstract with the new supply pins and obstructions
# ----------------------------------------------------------------------

set fh [open $stock]
set stock_lines [split [read $fh] \n]
close $fh

# The generator's lines carry no date or absolute path, so that a
# rebuilt abstract equals the committed one
set lines [list \
  "# Abstract of the MME, generated by flow/views_abstract.tcl" \
  "# from [file tail $source]/$final.odb"]
set skip ""
foreach line $stock_lines {
  if {$skip ne ""} {
    if {[string trim $line] eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supply_pins $name]} {
    set skip "END $name"
    continue
  }
  if {[string trim $line] eq "OBS"} {
    set skip "END"
    continue
  }
  if {[regexp {^END (\S+)$} $line -> name] && $name eq [$block getName]} {
    dict for {name pin} $supply_pins {
      lappend lines {*}$pin
    }
    lappend lines {*}$obstruction_lines
  }
  lappend lines $line
}

set fh [open $out/mme.lef w]
puts -nonewline $fh [join $lines \n]
close $fh
file delete $stock
puts "wrote $out/mme.lef and $out/mme.v"

# ----------------------------------------------------------------------
# clock_balance.tcl
# Sink balancing and SRAM clock feeds on the built tree
# ----------------------------------------------------------------------
#
# Sourced by cts.tcl once the tree stands and the SDC has been read on
# it. The tree builder balances the gated subtrees against the free
# branches only coarsely: on the frozen RTL the registers' arrivals
# spread over 95 ps at FF, and the SRAMs, fed from the nearest leaf,
# over 167 ps. Arrivals here are read at the slow corner, where the
# spread is widest, and the same buffers delay both corners alike.

# Buffer that delays a leaf, and its delay at the slow corner with a
# leaf's load, used for the first estimate only
set balance_buffer      BUFx4f_ASAP7_75t_L
set balance_step_ps     22.0
# Registers earlier than the target by more than this are delayed
set balance_tolerance   8.0
# Most distance from a balancing buffer's place to a clock pin that it
# drives. In route-11 a leaf reached a register 57 um from its other two
# and read 169 ps of slew at TT against 60 ps.
set balance_reach_um    40.0
# SRAMs are clocked this far ahead of the registers that drive their
# inputs, so that their 50 ps hold time needs few buffers at FF
set sram_lead_ps        35.0
# A feed net is sought within this distance of the SRAM clock pin
set sram_feed_radius_um 150.0
# Skew for setup: margin kept on every slack it spends, and the most
# buffers that one register's clock may gain
set skew_margin_ps      10.0
set skew_max_buffers    6
# Hold misses at a data input that the skew may leave to hold repair
set skew_hold_allowance_ps 20.0

# Arrival of the rising clock at a pin, in ps, at the slow corner
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock pins of the edge-triggered registers, SRAMs left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match fake* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Percentile of a list of numbers, 0 to 100
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round(($fraction / 100.0) * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

# Minimum, 5th, 50th, 95th percentile and maximum, for the log
proc spread_line {label values} {
  return [format "  %-28s %6d pins  min %6.1f  p5 %6.1f  p50 %6.1f  p95 %6.1f  max %6.1f ps" \
    $label [llength $values] [percentile $values 0] [percentile $values 5] \
    [percentile $values 50] [percentile $values 95] [percentile $values 100]]
}

# Centre of the pins' cells, in database units
proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Splits pins at the widest gap along their longer side until every pin
# lies within reach (database units, Manhattan) of its part's centre
proc split_by_reach {pins reach} {
  lassign [pins_centre $pins] centre_x centre_y
  set farthest 0.0
  set placed {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
    lappend placed [list $pin $x $y]
  }
  if {$farthest <= $reach || [llength $pins] < 2} {
    return [list $pins]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $placed]
  set cut 1
  set widest 0.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set parts {}
  foreach side [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
    lappend parts {*}[split_by_reach [lmap entry $side {lindex $entry 0}] $reach]
  }
  return $parts
}

# Inserts, for each {net count} key of groups, a chain of count buffers
# between the net and its listed clock pins, placed at the pins' centre;
# detailed placement legalizes the chain afterwards. Pins farther apart
# than the reach get chains of their own. Returns the number of buffers
# inserted.
proc delay_clock_pins {groups prefix} {
  global balance_buffer balance_reach_um
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inserted 0
  set index 0
  set split_groups [dict create]
  dict for {key pins} $groups {
    set parts [split_by_reach $pins [expr {$balance_reach_um * $dbu}]]
    for {set part 0} {$part < [llength $parts]} {incr part} {
      dict set split_groups [list {*}$key $part] [lindex $parts $part]
    }
  }
  dict for {key pins} $split_groups {
    lassign $key net count
    lassign [pins_centre $pins] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set current_net $net
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -net [get_nets $current_net] \
        -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_${index}_$i -net_name ${prefix}net_${index}_$i
      # insert_buffer appends a number to the net's name
      set new_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
      [$block findNet $new_net] setSigType CLOCK
      set current_net $new_net
      incr inserted
    }
    incr index
  }
  return $inserted
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Registers that a data input reaches, or that reach a data output,
# through logic only
proc port_registers {} {
  set registers [dict create]
  foreach {direction pin_test} {INPUT isInputSignal OUTPUT isOutputSignal} {
    set front {}
    foreach bterm [$::block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni {clk rst_n scan_en}} {
        lappend front [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm $pin_test]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict set registers [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} {
              continue
            }
            if {($direction eq "INPUT" && [$other isOutputSignal]) ||
                ($direction eq "OUTPUT" && [$other isInputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set front $next
    }
  }
  return [dict keys $registers]
}

# Port budgets count from the port registers' mean clock arrival, and
# each must stay within 50 ps of it, so the skew moves for setup below
# leave them where balancing put them
proc is_port_register {cell_name} {
  if {![info exists ::port_register_set]} {
    set ::port_register_set [port_register_set [port_registers]]
  }
  return [dict exists $::port_register_set $cell_name]
}

# The database escapes the brackets of bus bits and the timer's names do
# not, so the set holds the timer's names. Until route-07 it held the
# database's, and every port register of a bus took part in the skew
# moves. Each name must find one register: as a pattern, the escaped
# brackets match literally.
proc port_register_set {names} {
  set found [dict create]
  set missing 0
  foreach name $names {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
      incr missing
      continue
    }
    dict set found [get_full_name $cells] 1
  }
  if {$missing > 0} {
    error "$missing of [llength $names] port registers name no single register in the timer"
  }
  return $found
}

# ----------------------------------------------------------------------
# Register balancing
# ----------------------------------------------------------------------

# Delays every register that arrives early against the target, by a
# chain of buffers ahead of its clock pin. Registers of one leaf that
# need the same number of buffers share the chain, which is placed at
# their centre; detailed placement legalizes it afterwards. Returns the
# number of buffers inserted.
proc balance_registers {target step pass} {
  global balance_tolerance
  # Pins that need k buffers, grouped by leaf net and k
  set groups [dict create]
  foreach pin [register_clock_pins] {
    set early [expr {$target - [clock_arrival $pin]}]
    if {$early <= $balance_tolerance} {
      continue
    }
    set count [expr {max(1, int(round($early / $step)))}]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $net $count] $pin
  }

  return [delay_clock_pins $groups clkbal_$pass]
}

# ----------------------------------------------------------------------
# Skew for setup
# ----------------------------------------------------------------------

# A register whose data input misses setup is clocked later by whole
# buffers, as far as the paths it starts and its own data input's hold
# allow, each with a margin. The slacks are the worst of both corners,
# so hold is judged at FF. A hold miss of up to the allowance at the
# data input, and any at the scan input, is left to hold repair, which
# buffers the short paths only. Returns the number of buffers inserted.
proc skew_registers {step pass} {
  global skew_margin_ps skew_max_buffers skew_hold_allowance_ps
  set groups [dict create]
  foreach pin [register_clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_port_register [get_full_name $cell]]} {
      continue
    }
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
      continue
    }
    set setup_in [get_property $data slack_max]
    if {$setup_in >= 0} {
      continue
    }
    set setup_out 1e9
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set setup_out [expr {min($setup_out, [get_property $output slack_max])}]
    }
    set hold_in [get_property $data slack_min]
    set room [expr {min(-$setup_in + $skew_margin_ps, $setup_out - $skew_margin_ps, \
                        $hold_in + $skew_hold_allowance_ps - $skew_margin_ps)}]
    set count [expr {min($skew_max_buffers, int(floor($room / $step)))}]
    if {$count < 1} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $net $count] $pin
  }
  return [delay_clock_pins $groups clkskew_$pass]
}

# ----------------------------------------------------------------------
# SRAM clock feeds
# ----------------------------------------------------------------------

# Every net of the free tree below clk: outputs of buffers and inverters
# reached from clk without passing a clock gate
proc free_tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
            ![string match clkbuf_sram_* [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
              lappend found [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STA pin of an iterm
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Picks for each SRAM buffer the free-tree net whose arrival, plus the
# buffer's own delay to the pin, comes nearest the target. feeds is a
# list of {buffer sram_iterm hookup_delay}; returns the lines for the
# report.
proc feed_srams {root feeds target} {
  global sram_feed_radius_um
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [free_tree_nets $root] {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set pin [sta_pin $driver]
    if {$pin eq ""} {
      continue
    }
    lappend candidates [list $net [iterm_center $driver] [clock_arrival $pin]]
  }
  set lines {}
  foreach feed $feeds {
    lassign $feed buffer iterm hookup_delay
    lassign [iterm_center $iterm] pin_x pin_y
    set best ""
    set best_error 1e12
    foreach candidate $candidates {
      lassign $candidate net xy arrival
      lassign $xy x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $sram_feed_radius_um} {
        continue
      }
      # Arrival error first, distance as the tie-break
      set error [expr {abs($arrival + $hookup_delay - $target) + 0.01 * $distance}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    if {$best eq ""} {
      error "no free-tree net within $sram_feed_radius_um um of [[$iterm getInst] getName]"
    }
    lassign $best net xy arrival
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
    }
    lappend lines [format "  %-44s %-36s %6.1f ps" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] \
      [expr {$arrival + $hookup_delay}]]
  }
  return $lines
}

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# The sign-off limit on clock slew is 60 ps at TT. A leaf buffer whose
# sinks see more than the limit here at SS, which is slower by about a
# fifth, is swapped for the next stronger buffer. Only one step, since
# a balancing buffer's delay sets its registers' arrival.
set clock_slew_limit_ps 65.0
set stronger_buffer {
  BUFx2_ASAP7_75t_L   BUFx4f_ASAP7_75t_L
  BUFx3_ASAP7_75t_L   BUFx6f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx5_ASAP7_75t_L   BUFx10_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L  BUFx12f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx16f_ASAP7_75t_L
  BUFx10_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

proc resize_slow_leaves {} {
  global clock_slew_limit_ps stronger_buffer
  set resized {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit_ps} {
      continue
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $stronger_buffer $master] && [lsearch -exact $resized [get_full_name $cell]] < 0} {
      replace_cell $cell [dict get $stronger_buffer $master]
      lappend resized [get_full_name $cell]
    }
  }
  return $resized
}

# ----------------------------------------------------------------------
# Launch registers clocked earlier
# ----------------------------------------------------------------------

# The tree stage delays early registers to the 90th percentile of the
# arrivals by chains of balancing buffers (clkbal_*). Where such a
# register starts a path that misses setup, its clock pin is moved up
# the chain, ahead of one or more of those buffers, as far as hold on
# the paths it starts (judged at both corners, so at FF) and setup at
# its own inputs allow, each with a margin.
set pull_margin_ps 10.0

proc chain_nets {pin} {
  # Nets from the register's clock net up through single-fanout
  # balancing buffers, nearest first, with each net's arrival
  set nets {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clkbal_* [get_full_name $cell]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set upper [get_nets -of_objects $input]
    lappend nets [list $upper [get_property $input arrival_max_rise]]
    set net $upper
  }
  return $nets
}

# Slack of a pin, with no path read as ample room
proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Every move is chosen on the timing before any of them, then all are
# made. One move helps the others' checks or leaves them alone: a
# register clocked earlier gives the paths into it less time, which its
# own input check covers, and the paths out of it more.
proc pull_registers {margin} {
  set moves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]] || [is_port_register [get_full_name $cell]]} {
      continue
    }
    set setup_out 1e9
    set hold_out  1e9
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set setup_out [expr {min($setup_out, [pin_slack $output slack_max])}]
      set hold_out  [expr {min($hold_out, [pin_slack $output slack_min])}]
    }
    if {$setup_out >= 0} {
      continue
    }
    set setup_in 1e9
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input is_clock]} {
        continue
      }
      set setup_in [expr {min($setup_in, [pin_slack $input slack_max])}]
    }
    set arrival [get_property $pin arrival_max_rise]
    set target ""
    foreach entry [chain_nets $pin] {
      lassign $entry net upper_arrival
      set gain [expr {$arrival - $upper_arrival}]
      if {$gain > $hold_out - $margin || $gain > $setup_in - $margin} {
        break
      }
      set target $net
      if {$gain >= -$setup_out + $margin} {
        break
      }
    }
    if {$target ne ""} {
      lappend moves [list $pin [get_nets -of_objects $pin] $target]
    }
  }
  foreach move $moves {
    lassign $move pin old target
    disconnect_pin $old $pin
    connect_pin $target $pin
  }
  return [llength $moves]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Port budgets count from the port registers' mean clock arrival, and
# every port register must be clocked within 50 ps of that mean. The
# skew moves for setup leave port registers alone, but leaf resizing and
# extracted wires can still move them, so a port register that drifted
# more than the band from the mean is hung on another net of its own
# clock branch, near it, whose registers arrive close to the mean. The
# tree stage and the timing ECO make this move; the ECO's frozen mode
# keeps the tree's sinks.
set port_band_ps      35.0
set port_radius_um    {40.0 80.0 160.0}
set port_max_sinks    20

# Clock arrival of each port register and their mean, at the slow corner
proc port_arrivals {registers} {
  set arrivals [dict create]
  set sum 0.0
  foreach name $registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    dict set arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  return [list $arrivals [expr {$sum / [dict size $arrivals]}]]
}

proc port_skew_line {label registers} {
  lassign [port_arrivals $registers] arrivals mean
  set worst 0.0
  set over_band 0
  set over_limit 0
  dict for {name arrival} $arrivals {
    set offset [expr {abs($arrival - $mean)}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $::port_band_ps} { incr over_band }
    if {$offset > 50.0} { incr over_limit }
  }
  return [format "%s: %d port registers, mean %.1f ps, worst %.1f ps off, %d over %.0f ps, %d over 50 ps" \
    $label [dict size $arrivals] $mean $worst $over_band $::port_band_ps $over_limit]
}

# Top of a register's clock branch: the first net up the tree that a
# buffer does not drive (the clock port or a clock gate's output)
proc branch_top {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Nets of a branch below its top through buffers, each with the number,
# centre and mean arrival of its register clock pins
proc branch_nets {top} {
  set found {}
  set front [list $top]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set count 0
      set sum_x 0.0
      set sum_y 0.0
      set sum_arrival 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          set pin [get_pins [$inst getName]/CLK]
          set sum_arrival [expr {$sum_arrival + [get_property $pin arrival_max_rise]}]
          incr count
        }
      }
      if {$count > 0} {
        lappend found [list $net $count [expr {$sum_x / $count / $::dbu}] \
          [expr {$sum_y / $count / $::dbu}] [expr {$sum_arrival / $count}]]
      }
    }
    set front $next
  }
  return $found
}

proc balance_port_registers {registers} {
  global port_band_ps port_radius_um port_max_sinks
  lassign [port_arrivals $registers] arrivals mean
  set branches [dict create]
  set added [dict create]
  set moves {}
  set missed {}
  dict for {name arrival} $arrivals {
    if {abs($arrival - $mean) <= $port_band_ps} {
      continue
    }
    set inst [$::block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set old_net [$clock_iterm getNet]
    set top [branch_top $old_net]
    if {![dict exists $branches [$top getName]]} {
      dict set branches [$top getName] [branch_nets $top]
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $::dbu}]
    set y [expr {double($y) / $::dbu}]
    set best ""
    foreach radius $port_radius_um {
      set best_cost 1e12
      foreach candidate [dict get $branches [$top getName]] {
        lassign $candidate net count net_x net_y net_arrival
        if {[dict exists $added $net]} {
          incr count [dict get $added $net]
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        set offset [expr {abs($net_arrival - $mean)}]
        if {$net eq $old_net || $distance > $radius || $count >= $port_max_sinks || $offset > $port_band_ps - 10.0} {
          continue
        }
        set cost [expr {$offset + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      lappend missed [format "%s %.1f ps" $name [expr {$arrival - $mean}]]
      continue
    }
    # The sink counts of the candidates date from before the moves, so
    # the registers already given to a net count against its limit. Left
    # uncounted, 53 registers went to one BUFx4f leaf, whose clock pins
    # then saw 180 ps of slew at SS after routing (run eco-03).
    dict incr added $best
    lappend moves [list $name $old_net $best]
  }
  foreach move $moves {
    lassign $move name old_net new_net
    set pin [get_pins $name/CLK]
    disconnect_pin [get_nets [$old_net getName]] $pin
    connect_pin [get_nets [$new_net getName]] $pin
  }
  foreach line $missed {
    puts "Port register with no net near the mean: $line"
  }
  return [llength $moves]
}

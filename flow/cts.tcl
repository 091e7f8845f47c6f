# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock pins and timing repair
# ----------------------------------------------------------------------

set stage_input      4_place.odb
set read_constraints 1
source flow/common.tcl

set block [ord::get_db_block]

source scripts/stage_report.tcl

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well apart from the registers that drive their inputs. Their
# pins are taken off clk here and hung on register leaves once the tree
# stands.
set clock_net  [[$block findBTerm clk] getNet]
set sram_pins  {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5 (common.tcl), whose resistance is less
# than half of the platform's average. Large LVT buffers then drive long
# M5 runs, which keeps insertion delay and its corner spread low.
set cts_start [clock milliseconds]
clock_tree_synthesis \
  -root_buf   BUFx24_ASAP7_75t_L \
  -buf_list   {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set cts_seconds [expr {([clock milliseconds] - $cts_start) / 1000.0}]

# ----------------------------------------------------------------------
# Leaf buffers beside their registers
# ----------------------------------------------------------------------

# The tree builder leaves the leaf buffers of small gated trees beside
# their gate. Each entry of the result buffer has a gate and 32 flops
# spread over the buffer's bit slices, and in route-18 a leaf buffer of
# entry 15 stood at (136.7, 43.2) um, beside its gate, with its seven
# flops at x 78.8 to 110.1 um, y 2.2 to 19.4 um: those clock pins read up
# to 293.9 ps of slew at TT on the routed wires, against the sign-off
# limit of 60 ps, and 504 pins on 89 such nets missed it. A leaf buffer
# that drives only register clock pins and the tree's dummy loads, with a
# register more than leaf_reach_um from it, moves to the median of its
# registers' pins, its dummy loads with it, and is legalized with the
# rest below. Its input wire grows instead, driven by the larger buffer
# of the level above.
set leaf_reach_um 30.0

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc move_leaf_buffers {block reach_um} {
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set moved 0
  set worst_before 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] ||
        ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set registers {}
    set dummies   {}
    set other     0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(SDF|DFF|ICG)} [[$load getMaster] getName]]} {
        lappend registers $iterm
      } elseif {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } else {
        set other 1
      }
    }
    if {$other || [llength $registers] == 0} {
      continue
    }
    lassign [pin_center $output] drive_x drive_y
    set farthest 0
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [pin_center $iterm] x y
      set farthest [expr {max($farthest, abs($x - $drive_x) + abs($y - $drive_y))}]
      lappend xs $x
      lappend ys $y
    }
    if {$farthest <= $reach} {
      continue
    }
    set worst_before [expr {max($worst_before, $farthest / double($dbu))}]
    set dx [expr {[median $xs] - $drive_x}]
    set dy [expr {[median $ys] - $drive_y}]
    foreach cell [concat [list $inst] $dummies] {
      lassign [$cell getLocation] x y
      $cell setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  return [list $moved $worst_before]
}

lassign [move_leaf_buffers $block $leaf_reach_um] leaf_moves leaf_reach_before
puts [format "Leaf buffers moved to their registers: %d (farthest register before: %.1f um)" \
  $leaf_moves $leaf_reach_before]

# ----------------------------------------------------------------------
# SRAM clock pins onto register leaves
# ----------------------------------------------------------------------

# Leaves are the nets below clk, through tree buffers only, that clock
# registers or clock gates. The gated branches are left out, since every
# SRAM runs on the free clock.
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set clocks_registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master_name]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[regexp {^(SDF|DFF|ICG)} $master_name]} {
          set clocks_registers 1
        }
      }
      if {$clocks_registers} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set leaves [clock_leaves $clock_net]
if {[llength $leaves] == 0} {
  error "the clock tree has no leaf below clk"
}

# Each SRAM pin gets a buffer of its own beside the pin, fed first from
# the nearest leaf. Once the registers are balanced (below), the buffer's
# input moves to the free-tree net whose arrival gives the SRAM its lead.
# Hung on a leaf net directly, the pin was 67 ps later than the leaf's own
# registers, because of the long branch to the macro edge.
set dbu        [$block getDbUnitsPerMicron]
set sram_feeds {}
set sram_index 0
foreach iterm $sram_pins {
  lassign [pin_center $iterm] pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [pin_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set leaf_buffer [$nearest getInst]
  set leaf_net    [$nearest getNet]

  # Placed 3 um off the macro edge that holds the pin
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + 3 * $dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - 3 * $dbu - [[$leaf_buffer getMaster] getWidth]}]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_index]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  lappend sram_feeds [list $buffer $iterm]
  incr sram_index
}
global_connect

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The tree's arrivals are propagated from here on. The SDC, whose port
# budgets count from the register nearest the mean arrival, is read on
# the tree only once the registers are balanced (below): an input delay
# with a reference pin cannot be replaced in the same session.
set_propagated_clock [all_clocks]

# scan_en is left free in the flow, so that hold repair also covers the
# chains, which shift mode times through the same tree. Until the
# constraints are read on the balanced tree (below), scan_en has no input
# delay, so no path starts there.
unset_case_analysis [get_ports scan_en]

# Placement gave every other input a buffer at its pin (buffer_ports),
# but skipped scan_en, which stood under case analysis there. Its port
# buffer goes in here, beside the pin, ahead of the repair that builds
# the enable's tree.
set scan_en_box [[$block findBTerm scan_en] getBBox]
set core_box    [$block getCoreArea]
set scan_en_x   [expr {(max([$scan_en_box xMax], [$core_box xMin]) + $dbu) / double($dbu)}]
set scan_en_y   [expr {([$scan_en_box yMin] + [$scan_en_box yMax]) / 2.0 / $dbu}]
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx2_ASAP7_75t_R \
  -location [list $scan_en_x $scan_en_y] -buffer_name input_scan_en

estimate_parasitics -placement
repair_clock_nets

# scan_en was constant under case analysis until here, so placement left
# its 20,568 loads on one net. It gets its buffer tree now, on placement
# estimates: on global-route estimates the same repair ran for over an
# hour without a result.
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Register balancing and SRAM feeds
# ----------------------------------------------------------------------

source flow/clock_balance.tcl

set register_pins [register_clock_pins]
set arrivals {}
foreach pin $register_pins {
  lappend arrivals [clock_arrival $pin]
}
set balance_lines [list [spread_line "registers as built" $arrivals]]

# The target is the 90th percentile of the registers' arrivals, so that
# only the late tenth keeps its place and insertion delay grows least.
# Two passes: the second delays what the first estimate left early.
set balance_target [percentile $arrivals 90]
set balance_buffers 0
foreach pass {1 2} {
  incr balance_buffers [balance_registers $balance_target $balance_step_ps $pass]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $register_pins {
    lappend arrivals [clock_arrival $pin]
  }
  lappend balance_lines [spread_line "registers after pass $pass" $arrivals]
}

# Each SRAM buffer's own delay to the pin is measured on its present
# feed, and the feed chosen again, twice
set sram_target [expr {$balance_target - $sram_lead_ps}]
foreach round {1 2} {
  set feeds {}
  foreach feed $sram_feeds {
    lassign $feed buffer iterm
    set feed_pin [sta_pin [output_iterm [[$buffer findITerm A] getNet]]]
    set hookup_delay [expr {[clock_arrival [sta_pin $iterm]] - [clock_arrival $feed_pin]}]
    lappend feeds [list $buffer $iterm $hookup_delay]
  }
  set sram_hookups [feed_srams $clock_net $feeds $sram_target]
  estimate_parasitics -placement
}
set sram_arrivals {}
foreach feed $sram_feeds {
  lappend sram_arrivals [clock_arrival [sta_pin [lindex $feed 1]]]
}
lappend balance_lines [spread_line "SRAM clock pins" $sram_arrivals]

# Port registers more than the band from their mean are hung on a nearby
# net of their own branch. The tree builder had left u_ingress.beat[60]
# 112 ps after the port reference, behind a 103 ps wire to its leaf,
# where hold repair at its input stopped (RSZ-0064, run route-07).
set port_regs [port_registers]
lappend balance_lines [port_skew_line "port registers as built" $port_regs]
set ports_moved [balance_port_registers $port_regs]
estimate_parasitics -placement
lappend balance_lines [port_skew_line "port registers after $ports_moved moves" $port_regs]

detailed_placement
estimate_parasitics -placement
puts "Clock balancing, slow corner, target $balance_target ps, $balance_buffers buffers"
puts [join $balance_lines \n]

# Port budgets now count from the balanced tree's mean arrival
set ::clock_tree_built 1
foreach sdc $::env(MME_SDC) {
  read_sdc $sdc
}
# scan_en free, with its shift-mode early budget (stage_report.tcl)
free_scan_enable
estimate_parasitics -placement

# Registers that miss setup and have room after them are clocked later,
# in three passes, before timing repair (route-03: the result merge missed
# by 113 ps at global route, with 586 ps of slack after its registers)
set skew_buffers 0
foreach pass {1 2 3} {
  incr skew_buffers [skew_registers $balance_step_ps $pass]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts "Skew for setup: $skew_buffers buffers"

# Scan chains ordered on the finished tree, ahead of hold repair
source flow/scan_order.tcl
set scan_order_lines [reorder_scan_chains [llength [get_ports scan_in*]]]
puts "Scan chains ordered on the tree\n[join $scan_order_lines \n]"
estimate_parasitics -placement

set tree_buffers [llength [get_cells -quiet -filter "ref_name =~ BUF*" {clkbuf* delaybuf* clkbal* clkskew*}]]
set before_repair [timing_summary]
puts "Before repair\n$before_repair"
report_clock_latency -scenes fast -digits 1
report_clock_skew -hold -scenes fast -digits 1

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Setup at the slow corner first, so that hold buffers do not land on
# paths that setup repair would still rebuild. Placement has already
# repaired every endpoint on ideal clocks, and the tree moves slack by
# tens of ps, so the repair is held to the worst tenth of the failing
# endpoints and 100 iterations. Unbounded, it spent 10 minutes on one
# endpoint of a placement that missed by 320 ps.
set repair_start [clock milliseconds]
repair_timing -setup -repair_tns 10 -max_iterations 100 -verbose
set setup_seconds [expr {([clock milliseconds] - $repair_start) / 1000.0}]

# Hold at both corners. The margin covers the step from placement
# estimates to extracted wires. It is kept small because every scan
# link is a hold endpoint: at 15 ps, 21,016 endpoints failed. The HB delay cells, barred by the
# platform for pin access, are freed here only, because each one replaces
# two or three buffers on the SRAM inputs.
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $reports/5_cts_hold_before.rpt

set cells_before_hold [llength [$block getInsts]]
unset_dont_use {HB*xp67_ASAP7_75t_*}
set repair_start [clock milliseconds]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
set hold_seconds [expr {([clock milliseconds] - $repair_start) / 1000.0}]
set_dont_use {HB*xp67_ASAP7_75t_*}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports and save
# ----------------------------------------------------------------------

set summary $reports/5_cts.rpt
set fh [open $summary w]
puts $fh [format "%-32s %10.1f s" "clock tree synthesis" $cts_seconds]
puts $fh [format "%-32s %10.1f s" "setup repair" $setup_seconds]
puts $fh [format "%-32s %10.1f s" "hold repair" $hold_seconds]
puts $fh [format "%-32s %10d" "tree buffers" $tree_buffers]
puts $fh [format "%-32s %10d" "hold buffers" $hold_buffers]
puts $fh [format "%-32s %10d" "balancing buffers" $balance_buffers]
puts $fh [format "%-32s %10d" "skew buffers" $skew_buffers]
puts $fh ""
puts $fh "Clock balancing, slow corner, target [format %.1f $balance_target] ps"
puts $fh [join $balance_lines \n]
puts $fh ""
puts $fh "Scan chains ordered on the tree"
puts $fh [join $scan_order_lines \n]
puts $fh ""
puts $fh "SRAM clock pins, their feeds and estimated arrivals at the slow corner"
puts $fh [join $sram_hookups \n]
puts $fh ""
puts $fh "Before repair"
puts $fh $before_repair
puts $fh "After repair"
puts $fh [timing_summary]
close $fh
clock_summary $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/5_cts_paths.rpt

write_db $build/5_cts.odb

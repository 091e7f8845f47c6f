# ----------------------------------------------------------------------
# eco_swap.tcl
# Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------
#
# Reads MME_SWAP_INPUT (6_final.odb, or 7_eco.odb after a timing ECO)
# and the extraction that its own session wrote beside it, and writes MME_SWAP_OUTPUT (8_swap.odb) with
# its DEF, netlist and parasitics. In the kit's LEFs the three flavors of a
# cell have the same size and pin shapes and differ only in their implant
# layers, so a swap moves no wire and the
# parasitics stay those of the route: the last hold, setup and slew
# misses of the routed block are mended here without routing again,
# which takes about 170 minutes for this block (run eco-03).
#
# - hold: a cell on a failing hold path becomes the next slower flavor
#   (SL to L to R), capture side first, while its own setup slack stays
#   above the setup margin
# - setup: a cell on a failing setup path becomes the next faster flavor
#   (R to L to SL), launch side first, while its own hold slack stays
#   above the hold margin and the SLVT share below its cap
# - slew: the driver of a pin over its slew limit becomes the next faster
#   flavor, on the same terms
#
# Swaps are made in batches of one cell per failing endpoint and judged
# on a full update of the timer. A batch stands only if it improves what
# it was made for and leaves neither side's worst or total slack worse;
# otherwise it is undone and its halves are tried alone. Clock gates and
# the clock tree are left alone. A flip-flop may change flavor, and the
# small change of its clock pin's load on the leaf is judged with the rest.

set ::clock_tree_built 1
set stage_input      [expr {[info exists ::env(MME_SWAP_INPUT)] ? $::env(MME_SWAP_INPUT) : "6_final.odb"}]
set stage_output     [expr {[info exists ::env(MME_SWAP_OUTPUT)] ? $::env(MME_SWAP_OUTPUT) : "8_swap.odb"}]
set read_constraints 0
source flow/common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set tag   [file rootname $stage_output]
set in_tag [file rootname $stage_input]

source scripts/stage_report.tcl

set spef $build/$in_tag.spef
if {![file exists $spef]} {
  error "$spef is missing: the session that wrote $stage_input writes it"
}
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# The port budgets follow the register nearest the mean clock arrival,
# which the constraints pick when they are read, so they are read once
# the extracted parasitics are in. Read before them in route-11's swap
# stage, they picked a register 18.5 ps earlier than the one that
# sign-off picks, and the AXI read-data inputs read 22 ps better there
# than at sign-off.
read_constraints_files

# scan_en stays free, as in the repair stages, so that shift and
# functional paths are judged in one session
unset_case_analysis [get_ports scan_en]

# Margins in ps, over the route session's extraction, which read setup
# within 0.1 ps of the sign-off command's at SS (run eco-03)
set hold_margin  3.0
set setup_margin 3.0
set max_slvt_pct 25.0
set max_rounds   6
set max_batch    48
# Room left on the other side for one flavor step, in ps
set step_guard   5.0
# Each batch costs a full timer update (10 to 15 s here), so each kind
# has its own share of the time and the stage writes what it has after
# the whole
set max_minutes  40
set kind_minutes [dict create hold 14 setup 18 slew 8]

# ----------------------------------------------------------------------
# Flavors
# ----------------------------------------------------------------------

proc flavor_parts {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# The next flavor in one direction, or "" at the end of the range or for
# a cell that has no such master
proc next_master {master_name direction} {
  set parts [flavor_parts $master_name]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts stem flavor
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set at [lsearch -exact $order $flavor]
  if {$at < 0 || $at == [llength $order] - 1} {
    return ""
  }
  set name $stem[lindex $order $at+1]
  if {[$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# Cells that may be swapped: logic, buffers and flip-flops, but no clock
# gate and no cell that drives a clock
proc swappable {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name] || [flavor_parts $name] eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 0
    }
  }
  return 1
}

# SLVT cells and all flavored cells, as scripts/measure_vt.tcl counts them
proc slvt_counts {} {
  set slvt 0
  set all 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set parts [flavor_parts $name]
    if {$parts eq ""} {
      continue
    }
    incr all
    if {[lindex $parts 1] eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $all]
}
lassign [slvt_counts] slvt_cells flavored_cells

# ----------------------------------------------------------------------
# Slack of a pin and of the block, in ps
# ----------------------------------------------------------------------

# An endpoint is a pin or, for an output, a port
proc end_term {name} {
  set term [get_pins -quiet $name]
  if {$term eq ""} {
    set term [get_ports -quiet $name]
  }
  if {$term eq ""} {
    error "no pin or port $name"
  }
  return $term
}

proc pin_slack {pin_name min_max} {
  set value [get_property [end_term $pin_name] [expr {$min_max eq "min" ? "slack_min" : "slack_max"}]]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

# The worst slack over the instance's output pins
proc inst_slack {inst_name min_max} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set worst [expr {min($worst, [pin_slack [get_full_name $pin] $min_max])}]
  }
  return $worst
}

proc block_slack {min_max} {
  return [expr {min([worst_slack -$min_max -scene slow], [worst_slack -$min_max -scene fast])}]
}

# Cells of the worst path to an endpoint pin, capture side first
proc worst_path {end_pin min_max} {
  set ends [find_timing_paths -path_delay $min_max -to [end_term $end_pin] -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set path_end [lindex $ends 0]
  set cells {}
  set end_inst ""
  set end_cell [[$path_end pin] instance]
  if {$end_cell ne "NULL" && $end_cell ne ""} {
    set end_inst [get_full_name $end_cell]
  }
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {$name ne $end_inst && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# Failing endpoints, worst first
proc failing_ends {min_max margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

# ----------------------------------------------------------------------
# Swaps in batches, kept or undone
# ----------------------------------------------------------------------

set swaps {}
set rejected [dict create]

# Worst and total slack of each side over both corners, and the slew
# misses, as the last full update found them
proc block_figures {} {
  set figures [dict create]
  foreach side {max min} {
    dict set figures ${side}_wns [block_slack $side]
    dict set figures ${side}_tns [expr {[total_negative_slack -$side -scene slow]
                                        + [total_negative_slack -$side -scene fast]}]
  }
  dict set figures slew [sta::max_slew_violation_count]
  return $figures
}

proc kind_side {kind} {
  return [expr {$kind eq "hold" ? "min" : "max"}]
}

proc kind_direction {kind} {
  return [expr {$kind eq "hold" ? "slower" : "faster"}]
}

# Why a batch does not serve, or "" when it does: its own figure must
# improve, and neither side's worst or total slack may get worse (a side
# already past its margin may not fall below it)
proc batch_fault {kind before after picks} {
  switch $kind {
    hold  { set gain [expr {[dict get $after min_tns] > [dict get $before min_tns] + 0.1}] }
    setup { set gain [expr {[dict get $after max_tns] > [dict get $before max_tns] + 0.1}] }
    slew  { set gain [expr {[dict get $after slew] < [dict get $before slew]}] }
  }
  # Endpoints between zero and the margin count in no total, so their
  # own shortfall against the margin counts as gain too
  if {!$gain && $kind ne "slew"} {
    set margin [expr {$kind eq "hold" ? $::hold_margin : $::setup_margin}]
    set shortfall 0.0
    foreach pick $picks {
      lassign $pick cell old new end_pin before_slack
      set now [pin_slack $end_pin [kind_side $kind]]
      set shortfall [expr {$shortfall + min($now, $margin) - min($before_slack, $margin)}]
    }
    set gain [expr {$shortfall > 0.1}]
  }
  if {!$gain} {
    return "no gain"
  }
  foreach {side margin} [list max $::setup_margin min $::hold_margin] {
    if {[dict get $after ${side}_wns] < min([dict get $before ${side}_wns], $margin) - 0.01} {
      return "$side WNS worse"
    }
    if {[dict get $after ${side}_tns] < [dict get $before ${side}_tns] - 0.1} {
      return "$side TNS worse"
    }
  }
  if {$kind ne "slew" && [dict get $after slew] > [dict get $before slew]} {
    return "more slew misses"
  }
  foreach pick $picks {
    if {![own_slack_kept $kind [lindex $pick 0]]} {
      return "own slack of [lindex $pick 0]"
    }
  }
  return ""
}

# A swapped cell keeps its own slack on the other side above that side's
# margin
proc own_slack_kept {kind cell} {
  set other  [expr {$kind eq "hold" ? "max" : "min"}]
  set margin [expr {$kind eq "hold" ? $::setup_margin : $::hold_margin}]
  return [expr {[inst_slack $cell $other] >= $margin}]
}

# A pick that served on its own: its endpoint gained and its own slack on
# the other side held (a slew pick has no endpoint)
proc pick_served {kind pick} {
  lassign $pick cell old new end_pin before
  if {![own_slack_kept $kind $cell]} {
    return 0
  }
  if {$end_pin eq ""} {
    return 1
  }
  return [expr {[pin_slack $end_pin [kind_side $kind]] > $before + 0.05}]
}

proc swap_picks {picks to} {
  set at [expr {$to eq "new" ? 2 : 1}]
  foreach pick $picks {
    replace_cell [get_cells [lindex $pick 0]] [lindex $pick $at]
  }
}

# Swap every pick ({cell old new endpoint slack}) and judge the batch on a
# full update. A batch that does not serve loses the picks that did not
# serve on their own and is judged again; if it still does not serve, it
# is undone and its halves are tried alone. A single cell that does not
# serve is not tried again for that kind.
proc apply_batch {kind picks} {
  if {[llength $picks] == 0 || [kind_out_of_time $kind]} {
    return 0
  }
  set start [clock milliseconds]
  swap_picks $picks new
  sta::find_timing -full_update
  set after [block_figures]
  set fault [batch_fault $kind $::figures $after $picks]
  set ::trial_slack [dict create]
  foreach pick $picks {
    lassign $pick cell old new end_pin
    dict set ::trial_slack $cell [expr {$end_pin eq "" ? 0 : [pin_slack $end_pin [kind_side $kind]]}]
  }
  if {$fault ne "" && [llength $picks] > 1} {
    set keep {}
    set drop {}
    foreach pick $picks {
      if {[pick_served $kind $pick]} {
        lappend keep $pick
      } else {
        lappend drop $pick
      }
    }
    if {[llength $keep] > 0 && [llength $drop] > 0} {
      puts "$kind batch of [llength $picks]: $fault; [llength $drop] picks dropped"
      swap_picks $drop old
      foreach pick $drop {
        dict set ::rejected $kind,[lindex $pick 0] 1
      }
      set picks $keep
      sta::find_timing -full_update
      set after [block_figures]
      set fault [batch_fault $kind $::figures $after $picks]
    }
  }
  if {$fault ne ""} {
    swap_picks $picks old
    set ::stale 1
  } else {
    set ::stale 0
  }
  dict incr ::spent_ms $kind [expr {[clock milliseconds] - $start}]
  if {$fault eq ""} {
    set ::figures $after
    foreach pick $picks {
      lassign $pick cell old new
      if {[string match *_SL $new]} {
        incr ::slvt_cells
      } elseif {[string match *_SL $old]} {
        incr ::slvt_cells -1
      }
      lappend ::swaps [list $cell $old $new $kind]
    }
    puts [format "%5.1f min: %s batch of %d kept: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), slew %d pins" \
      [expr {([clock milliseconds] - $::swap_start) / 60000.0}] \
      $kind [llength $picks] [dict get $after max_wns] [dict get $after max_tns] \
      [dict get $after min_wns] [dict get $after min_tns] [dict get $after slew]]
    return [llength $picks]
  }
  puts "$kind batch of [llength $picks] undone: $fault"
  # A batch without gain has no part that gains alone worth a full
  # update each, so its cells are not tried again for that kind
  if {[llength $picks] == 1 || $fault eq "no gain"} {
    foreach pick $picks {
      lassign $pick cell old new end_pin before
      dict set ::rejected $kind,$cell 1
      if {$end_pin ne ""} {
        puts [format "  %s %s to %s for %s: %.1f ps, after %.1f ps" $cell $old $new $end_pin \
          $before [dict get $::trial_slack $cell]]
      }
    }
    return 0
  }
  set half [expr {[llength $picks] / 2}]
  set kept [apply_batch $kind [lrange $picks 0 $half-1]]
  incr kept [apply_batch $kind [lrange $picks $half end]]
  return $kept
}

# The picks read slack, so an undone batch is timed again first, whole
set stale 0
proc fresh_timing {} {
  if {$::stale} {
    sta::find_timing -full_update
    set ::stale 0
  }
}

# A pick for CELL, or "" when the cell cannot serve KIND
proc pick_for {kind cell} {
  if {[dict exists $::rejected $kind,$cell] || ![swappable $cell]} {
    return ""
  }
  set old [[[$::block findInst $cell] getMaster] getName]
  set new [next_master $old [kind_direction $kind]]
  if {$new eq ""} {
    return ""
  }
  if {[string match *_SL $new] &&
      100.0 * ($::slvt_cells + $::batch_slvt + 1) / $::flavored_cells > $::max_slvt_pct} {
    return ""
  }
  # Own slack on the other side, with room for the flavor step
  set other  [expr {$kind eq "hold" ? "max" : "min"}]
  set margin [expr {$kind eq "hold" ? $::setup_margin : $::hold_margin}]
  if {[inst_slack $cell $other] < $margin + $::step_guard} {
    return ""
  }
  if {[string match *_SL $new]} {
    incr ::batch_slvt
  }
  return [list $cell $old $new]
}

# One cell for each failing endpoint, from its worst path: nearest the
# capture for hold, so that other paths through the launch side keep
# their delay, and nearest the launch for setup, where the fan-out trees
# of the path's start are shared by the most failing endpoints
proc pick_batch {kind} {
  fresh_timing
  set side [kind_side $kind]
  set margin [expr {$kind eq "hold" ? $::hold_margin : $::setup_margin}]
  set picks {}
  set taken [dict create]
  set ::batch_slvt 0
  foreach end_pin [failing_ends $side $margin] {
    if {[llength $picks] >= $::max_batch} {
      break
    }
    set cells [worst_path $end_pin $side]
    if {$kind eq "hold"} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      if {[dict exists $taken $cell]} {
        continue
      }
      set pick [pick_for $kind $cell]
      if {$pick ne ""} {
        dict set taken $cell 1
        lappend picks [concat $pick [list $end_pin [pin_slack $end_pin $side]]]
        break
      }
    }
  }
  return $picks
}

# Drivers of the pins over their slew limit, from the timer's own report
proc slew_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    error "slew misses counted but none read from the report:\n$text"
  }
  return [lsort -unique $pins]
}

proc pick_slew_batch {} {
  fresh_timing
  set picks {}
  set taken [dict create]
  set ::batch_slvt 0
  foreach pin_name [slew_pins] {
    if {[llength $picks] >= $::max_batch} {
      break
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_full_name [$driver instance]]
      if {[dict exists $taken $cell]} {
        continue
      }
      set pick [pick_for slew $cell]
      if {$pick ne ""} {
        dict set taken $cell 1
        lappend picks [concat $pick [list "" 0]]
      }
    }
  }
  return $picks
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

set before_timing [timing_summary]
set before_slew   [sta::max_slew_violation_count]
set before_cap    [sta::max_capacitance_violation_count]
puts "Timing of $stage_input on its route's extraction\n$before_timing"
puts "  slew $before_slew pins, capacitance $before_cap drivers"
set swap_start    [clock milliseconds]
set swap_deadline [expr {$swap_start + $max_minutes * 60000}]
sta::find_timing -full_update

proc kind_out_of_time {kind} {
  return [expr {[clock milliseconds] > $::swap_deadline
                || [dict get $::spent_ms $kind] > [dict get $::kind_minutes $kind] * 60000}]
}

# Each kind in batches until it finds nothing more to try or its time is
# spent, and the kinds again until a round keeps nothing, since a swap for
# one kind can leave room for another
set spent_ms [dict create hold 0 setup 0 slew 0]
set figures  [block_figures]
set round_lines {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set counts {}
  foreach kind {hold setup slew} {
    set kept 0
    while {![kind_out_of_time $kind]} {
      set picks [expr {$kind eq "slew" ? [pick_slew_batch] : [pick_batch $kind]}]
      if {[llength $picks] == 0} {
        break
      }
      incr kept [apply_batch $kind $picks]
    }
    lappend counts $kept
  }
  lassign $counts hold setup slew
  set line [format "round %d: hold %d, setup %d, slew %d swaps; setup %.1f ps, hold %.1f ps, slew %d pins" \
    $round $hold $setup $slew [dict get $figures max_wns] [dict get $figures min_wns] [dict get $figures slew]]
  puts $line
  lappend round_lines $line
  if {$hold + $setup + $slew == 0} {
    break
  }
}
foreach kind {hold setup slew} {
  lappend round_lines [format "%s: %.1f of %d minutes" $kind \
    [expr {[dict get $spent_ms $kind] / 60000.0}] [dict get $kind_minutes $kind]]
}
if {[clock milliseconds] > $swap_deadline} {
  lappend round_lines "stopped after $max_minutes minutes"
}
set swap_seconds [expr {([clock milliseconds] - $swap_start) / 1000.0}]

sta::find_timing -full_update
set after_timing [timing_summary]
set after_slew   [sta::max_slew_violation_count]
set after_cap    [sta::max_capacitance_violation_count]
puts "Timing after the swaps\n$after_timing"
puts "  slew $after_slew pins, capacitance $after_cap drivers"

# ----------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------

write_db      $build/$stage_output
write_def     $build/$tag.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/$tag.v
# The wires are those of the input, and so are its parasitics
file copy -force $spef $build/$tag.spef

set fh [open $reports/$tag.rpt w]
puts $fh "Threshold-voltage swaps on $stage_input ([llength $swaps] cells, $swap_seconds s)"
puts $fh [format "SLVT share after: %d of %d cells, %.2f%%" $slvt_cells $flavored_cells \
  [expr {100.0 * $slvt_cells / $flavored_cells}]]
puts $fh [join $round_lines \n]
puts $fh "\nBefore, on the route's extraction\n$before_timing"
puts $fh "  slew $before_slew pins, capacitance $before_cap drivers"
puts $fh "After\n$after_timing"
puts $fh "  slew $after_slew pins, capacitance $after_cap drivers"
puts $fh "\ninstance old_master new_master reason"
foreach swap $swaps {
  puts $fh [join $swap " "]
}
close $fh
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/${tag}_paths.rpt

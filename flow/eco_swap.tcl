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
# - clock: a leaf buffer of the clock tree moves its registers' clock by
#   a flavor step, later for a capture register or earlier for a launch
#   register of a failing path, or toward the mean clock arrival for a
#   port register outside its band (MME_SWAP_CLOCK=0 turns this off)
#
# Swaps are made in batches of one cell per failing endpoint and judged
# on a full update of the timer. A batch stands only if it improves what
# it was made for and leaves neither side's worst or total slack worse;
# otherwise it is undone and its halves are tried alone. Clock gates and
# the tree above its leaves are left alone. A flip-flop may change
# flavor, and the small change of its clock pin's load on the leaf is
# judged with the rest.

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

# scan_en stays free, as in the repair stages, with its shift-mode early
# budget, so that shift and functional paths are judged in one session
free_scan_enable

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
set kind_minutes [dict create hold 14 setup 18 slew 8 clock 6]

# The late change keeps its clock tree frozen, so its run sets
# MME_SWAP_CLOCK to 0
set swap_clock 1
if {[info exists ::env(MME_SWAP_CLOCK)]} {
  if {$::env(MME_SWAP_CLOCK) ni {0 1}} {
    error "MME_SWAP_CLOCK must be 0 or 1, not '$::env(MME_SWAP_CLOCK)'"
  }
  set swap_clock $::env(MME_SWAP_CLOCK)
}
# Port registers stay this close to the mean clock arrival, in ps, 5 ps
# inside the specification's 50 ps, since this session's fast corner
# reads the route's extraction and sign-off also times TT
set leaf_port_band  45.0
# Clock pin slew after a leaf swap, at the slow corner, against the
# sign-off limit of 60 ps at TT
set leaf_slew_limit 55.0

# Port registers are found as in the tree stage. The balancing file has a
# pin_slack of its own, which the one below replaces.
source flow/clock_balance.tcl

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
  return [expr {$kind in {hold clock_hold} ? "min" : "max"}]
}

proc clock_kind {kind} {
  return [string match clock_* $kind]
}

# The clock kinds share one time budget
proc kind_budget {kind} {
  return [expr {[clock_kind $kind] ? "clock" : $kind}]
}

proc kind_direction {kind} {
  return [expr {$kind eq "hold" ? "slower" : "faster"}]
}

# Why a batch does not serve, or "" when it does: its own figure must
# improve, and neither side's worst or total slack may get worse (a side
# already past its margin may not fall below it)
proc batch_fault {kind before after picks} {
  switch $kind {
    hold - clock_hold   { set gain [expr {[dict get $after min_tns] > [dict get $before min_tns] + 0.1}] }
    setup - clock_setup { set gain [expr {[dict get $after max_tns] > [dict get $before max_tns] + 0.1}] }
    slew                { set gain [expr {[dict get $after slew] < [dict get $before slew]}] }
    clock_port {
      set gain [expr {[dict get $::port_trial excess] < [dict get $::port_now excess] - 0.1}]
    }
  }
  # Endpoints between zero and the margin count in no total, so their
  # own shortfall against the margin counts as gain too
  if {!$gain && $kind ni {slew clock_port}} {
    set margin [expr {[kind_side $kind] eq "min" ? $::hold_margin : $::setup_margin}]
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
  if {[clock_kind $kind]} {
    set fault [port_band_fault]
    if {$fault ne ""} {
      return $fault
    }
    foreach pick $picks {
      set fault [leaf_fault $pick]
      if {$fault ne ""} {
        return "leaf [lindex $pick 0]: $fault"
      }
    }
    return ""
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
  if {[clock_kind $kind] ? [leaf_fault $pick] ne "" : ![own_slack_kept $kind $cell]} {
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
  if {[clock_kind $kind]} {
    set ::port_trial [port_state]
  }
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
      if {[clock_kind $kind]} {
        foreach pick $drop {
          lassign $pick cell old new end_pin
          set reason [leaf_fault $pick]
          puts "  $cell $old to $new for [expr {$end_pin eq "" ? "port band" : $end_pin}]:\
            [expr {$reason eq "" ? "no gain" : $reason}]"
        }
      }
      swap_picks $drop old
      foreach pick $drop {
        dict set ::rejected $kind,[lindex $pick 0] 1
      }
      set picks $keep
      sta::find_timing -full_update
      set after [block_figures]
      if {[clock_kind $kind]} {
        set ::port_trial [port_state]
      }
      set fault [batch_fault $kind $::figures $after $picks]
    }
  }
  if {$fault ne ""} {
    swap_picks $picks old
    set ::stale 1
  } else {
    set ::stale 0
  }
  dict incr ::spent_ms [kind_budget $kind] [expr {[clock milliseconds] - $start}]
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
    if {[clock_kind $kind]} {
      set ::port_now $::port_trial
      foreach pick $picks {
        dict set ::leaf_moved [lindex $pick 0] [lindex $pick 5]
      }
      puts "  [port_line $::port_now]"
    }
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
# Clock leaves
# ----------------------------------------------------------------------

# A dummy load of the tree builder (clkload*) drives nothing
proc dummy_load {cell} {
  if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      return 0
    }
  }
  return 1
}

# Leaves: tree buffers and inverters of a flavored master whose net
# clocks flip-flops only, besides dummy loads. Their registers by leaf.
proc find_leaves {} {
  set leaves [dict create]
  set seen [dict create]
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_cells -of_objects $driver]
    set master [get_property $leaf ref_name]
    if {![regexp {^(BUF|INV)} $master] || [flavor_parts $master] eq ""} {
      continue
    }
    set registers {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]] && [get_property $load lib_pin_name] eq "CLK"} {
        lappend registers [get_full_name $cell]
      } elseif {![dummy_load $cell]} {
        set registers {}
        break
      }
    }
    if {[llength $registers] > 0} {
      dict set leaves [get_full_name $leaf] $registers
    }
  }
  return $leaves
}

# Clock arrival of every port register against the mean of all
# registers, in ps at each corner, each midway between its early and
# late arrival: the mean that the port budgets count from, as the
# constraints' helper measures it
proc port_state {} {
  lassign [::clock_arrival::measure clk] clock pins means
  set offsets [dict create]
  set worst [dict create]
  set excess 0.0
  set over_band 0
  set over_limit 0
  foreach register $::port_names {
    set pin [get_pins $register/CLK]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
    set outside 0
    set beyond 0
    dict for {corner time} $times {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      dict set offsets $register $corner $offset
      if {![dict exists $worst $corner] || abs($offset) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $offset $register]
      }
      if {abs($offset) > $::leaf_port_band} {
        set excess [expr {$excess + abs($offset) - $::leaf_port_band}]
        set outside 1
      }
      if {abs($offset) > 50.0} {
        set beyond 1
      }
    }
    incr over_band $outside
    incr over_limit $beyond
  }
  return [dict create offsets $offsets worst $worst excess $excess over_band $over_band \
            over_limit $over_limit means [dict map {corner mean} $means {expr {$mean * 1e12}}]]
}

proc port_line {state} {
  set parts {}
  dict for {corner mean} [dict get $state means] {
    lassign [dict get $state worst $corner] offset register
    lappend parts [format "%s mean %.1f ps, worst %+.1f ps (%s)" $corner $mean $offset $register]
  }
  return [format "port registers: %s; %d over %.0f ps, %d over 50 ps" [join $parts "; "] \
            [dict get $state over_band] $::leaf_port_band [dict get $state over_limit]]
}

# No port register leaves the band, and those outside it move no
# farther out in sum
proc port_band_fault {} {
  dict for {register corners} [dict get $::port_trial offsets] {
    dict for {corner offset} $corners {
      if {abs($offset) > $::leaf_port_band &&
          abs([dict get $::port_now offsets $register $corner]) <= $::leaf_port_band} {
        return [format "port register %s out of band at %s, %+.1f ps" $register $corner $offset]
      }
    }
  }
  if {[dict get $::port_trial excess] > [dict get $::port_now excess] + 0.1} {
    return "port registers farther out of band"
  }
  return ""
}

# Worst clock pin slew of a leaf, in ps. A pin's slew is the worst of
# both corners, which is the slow one's.
proc leaf_slew {leaf} {
  set worst 0.0
  foreach register [dict get $::leaves $leaf] {
    set pin [get_pins $register/CLK]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Slack, beyond the margins, that a leaf's registers can give to a move
# of their clock. A later clock takes it from hold at their inputs and
# setup at their outputs, an earlier one from setup at their inputs and
# hold at their outputs.
proc leaf_room {leaf direction} {
  set room 1e6
  foreach register [dict get $::leaves $leaf] {
    foreach pin [get_pins -of_objects [get_cells $register]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        continue
      }
      set input [expr {[get_property $pin direction] eq "input"}]
      if {$input == ($direction eq "slower")} {
        set slack [expr {[pin_slack [get_full_name $pin] min] - $::hold_margin}]
      } else {
        set slack [expr {[pin_slack [get_full_name $pin] max] - $::setup_margin}]
      }
      set room [expr {min($room, $slack)}]
    }
  }
  return $room
}

# The leaf of a register and its next master in a direction, with the
# room that its registers have, or "" where the leaf cannot move so
proc leaf_option {kind register direction} {
  if {$register eq "" || ![dict exists $::register_leaf $register]} {
    return ""
  }
  set leaf [dict get $::register_leaf $register]
  if {$leaf eq $::reference_leaf || [dict exists $::rejected $kind,$leaf]} {
    return ""
  }
  # A leaf moved one way is not moved back by another kind
  if {[dict exists $::leaf_moved $leaf] && [dict get $::leaf_moved $leaf] ne $direction} {
    return ""
  }
  set old [get_property [get_cells $leaf] ref_name]
  set new [next_master $old $direction]
  if {$new eq ""} {
    return ""
  }
  if {[string match *_SL $new] &&
      100.0 * ($::slvt_cells + $::batch_slvt + 1) / $::flavored_cells > $::max_slvt_pct} {
    return ""
  }
  set room [leaf_room $leaf $direction]
  if {$room < $::step_guard} {
    return ""
  }
  # Port registers of the leaf, moved by a step guard, stay in the band
  # or come nearer the mean
  set step [expr {$direction eq "slower" ? $::step_guard : -$::step_guard}]
  foreach port_register [dict get $::leaf_ports $leaf] {
    dict for {corner offset} [dict get $::port_now offsets $port_register] {
      set moved [expr {$offset + $step}]
      if {abs($moved) > $::leaf_port_band && abs($moved) >= abs($offset)} {
        return ""
      }
    }
  }
  return [list $leaf $old $new $room]
}

# A kept leaf move leaves its registers within their margins, its clock
# pins within the slew limit (or no worse, where they were over it), and
# each of its port registers in the band or nearer the mean than before.
# Gives what it breaks, or "".
proc leaf_fault {pick} {
  lassign $pick leaf old new end_pin before direction slew_before
  set room [leaf_room $leaf $direction]
  if {$room < 0} {
    return [format "registers %.1f ps past their margin" $room]
  }
  set slew [leaf_slew $leaf]
  if {$slew > max($::leaf_slew_limit, $slew_before)} {
    return [format "clock slew %.1f ps" $slew]
  }
  foreach port_register [dict get $::leaf_ports $leaf] {
    dict for {corner offset} [dict get $::port_trial offsets $port_register] {
      set was [dict get $::port_now offsets $port_register $corner]
      if {abs($offset) > $::leaf_port_band && abs($offset) >= abs($was)} {
        return [format "port register %s at %+.1f ps at %s" $port_register $offset $corner]
      }
    }
  }
  return ""
}

# Launch and capture register of the worst path to an endpoint, either
# "" at a port
proc path_registers {end_pin min_max} {
  set ends [find_timing_paths -path_delay $min_max -to [end_term $end_pin] -group_path_count 1]
  if {[llength $ends] == 0} {
    return [list "" ""]
  }
  set path_end [lindex $ends 0]
  set capture ""
  set end [$path_end pin]
  if {![$end is_top_level_port]} {
    set capture [get_full_name [$end instance]]
  }
  # The path's own pins run from its end back through the launch clock
  # tree to the clock port, so the start is asked for by name
  set launch ""
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port]} {
    set launch [get_full_name [$start instance]]
  }
  return [list $launch $capture]
}

proc leaf_pick {option direction end_pin before} {
  lassign $option leaf old new
  if {[string match *_SL $new]} {
    incr ::batch_slvt
  }
  return [list $leaf $old $new $end_pin $before $direction [leaf_slew $leaf]]
}

# For each failing endpoint one leaf, of its capture or its launch
# register, whichever has more room: setup takes the capture clock later
# or the launch clock earlier, hold the other way round
proc pick_clock_batch {kind} {
  fresh_timing
  set picks {}
  set taken [dict create]
  set ::batch_slvt 0
  if {$kind eq "clock_port"} {
    return [pick_port_batch]
  }
  set side [kind_side $kind]
  set margin [expr {$side eq "min" ? $::hold_margin : $::setup_margin}]
  foreach end_pin [failing_ends $side $margin] {
    if {[llength $picks] >= $::max_batch} {
      break
    }
    lassign [path_registers $end_pin $side] launch capture
    set capture_way [expr {$kind eq "clock_setup" ? "slower" : "faster"}]
    set launch_way  [expr {$kind eq "clock_setup" ? "faster" : "slower"}]
    # A leaf that clocks both ends of the path moves them alike
    if {$launch ne "" && $capture ne "" && [dict exists $::register_leaf $launch] &&
        [dict exists $::register_leaf $capture] &&
        [dict get $::register_leaf $launch] eq [dict get $::register_leaf $capture]} {
      continue
    }
    set best ""
    foreach {register direction} [list $capture $capture_way $launch $launch_way] {
      set option [leaf_option $kind $register $direction]
      if {$option eq "" || [dict exists $taken [lindex $option 0]]} {
        continue
      }
      if {$best eq "" || [lindex $option 3] > [lindex $best 0 3]} {
        set best [list $option $direction]
      }
    }
    if {$best ne ""} {
      lassign $best option direction
      dict set taken [lindex $option 0] 1
      lappend picks [leaf_pick $option $direction $end_pin [pin_slack $end_pin $side]]
    }
  }
  return $picks
}

# Leaves of port registers outside the band, farthest first, each moved
# toward the mean
proc pick_port_batch {} {
  set outside {}
  dict for {register corners} [dict get $::port_now offsets] {
    set late 0.0
    set early 0.0
    dict for {corner offset} $corners {
      set late  [expr {max($late, $offset - $::leaf_port_band)}]
      set early [expr {max($early, -$offset - $::leaf_port_band)}]
    }
    # Outside on both sides at once, no step helps
    if {$late > 0 && $early > 0} {
      continue
    }
    if {$late > 0} {
      lappend outside [list $register faster $late]
    } elseif {$early > 0} {
      lappend outside [list $register slower $early]
    }
  }
  set picks {}
  set taken [dict create]
  foreach entry [lsort -real -decreasing -index 2 $outside] {
    lassign $entry register direction
    set option [leaf_option clock_port $register $direction]
    if {$option eq "" || [dict exists $taken [lindex $option 0]]} {
      continue
    }
    dict set taken [lindex $option 0] 1
    lappend picks [leaf_pick $option $direction "" 0]
    if {[llength $picks] >= $::max_batch} {
      break
    }
  }
  return $picks
}

# Largest clock pin slew of the registers and SRAMs, in ps
proc clock_slew_line {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [format "largest clock pin slew %.1f ps (%s)" $worst $worst_pin]
}

# Port registers, by their names in the timer
set port_names [dict keys [port_register_set [port_registers]]]

# The register whose clock the port budgets count from, as the
# constraints picked it. Its leaf keeps its flavor, so that sign-off,
# which picks it again on the swapped layout, finds it where it was.
if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] != 1} {
  error "the constraints picked no single reference register for the port budgets"
}
set reference_pin [lindex [array get ::clock_arrival::chosen] 1]
set reference_register [get_full_name [$reference_pin instance]]

set leaves        [dict create]
set register_leaf [dict create]
set leaf_ports    [dict create]
set leaf_moved    [dict create]
set reference_leaf ""
if {$swap_clock} {
  set leaves [find_leaves]
  dict for {leaf registers} $leaves {
    dict set leaf_ports $leaf {}
    foreach register $registers {
      dict set register_leaf $register $leaf
    }
  }
  foreach register $port_names {
    if {[dict exists $register_leaf $register]} {
      dict lappend leaf_ports [dict get $register_leaf $register] $register
    }
  }
  if {[dict exists $register_leaf $reference_register]} {
    set reference_leaf [dict get $register_leaf $reference_register]
  }
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------

set before_timing [timing_summary]
set before_slew   [sta::max_slew_violation_count]
set before_cap    [sta::max_capacitance_violation_count]
puts "Timing of $stage_input on its route's extraction\n$before_timing"
puts "  slew $before_slew pins, capacitance $before_cap drivers"
set port_before   [port_state]
set clock_slew_before [clock_slew_line]
puts "  [port_line $port_before]\n  $clock_slew_before"
set port_now      $port_before
set swap_start    [clock milliseconds]
set swap_deadline [expr {$swap_start + $max_minutes * 60000}]
sta::find_timing -full_update

proc kind_out_of_time {kind} {
  set budget [kind_budget $kind]
  return [expr {[clock milliseconds] > $::swap_deadline
                || [dict get $::spent_ms $budget] > [dict get $::kind_minutes $budget] * 60000}]
}

# Each kind in batches until it finds nothing more to try or its time is
# spent, and the kinds again until a round keeps nothing, since a swap for
# one kind can leave room for another. The clock leaves come last,
# once the data cells have had their turn in each round
set spent_ms [dict create hold 0 setup 0 slew 0 clock 0]
set figures  [block_figures]
set kinds    {hold setup slew}
if {$swap_clock} {
  lappend kinds clock_port clock_setup clock_hold
}
set round_lines {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set counts [dict create hold 0 setup 0 slew 0 clock 0]
  foreach kind $kinds {
    while {![kind_out_of_time $kind]} {
      switch -glob $kind {
        slew    { set picks [pick_slew_batch] }
        clock_* { set picks [pick_clock_batch $kind] }
        default { set picks [pick_batch $kind] }
      }
      if {[llength $picks] == 0} {
        break
      }
      dict incr counts [kind_budget $kind] [apply_batch $kind $picks]
    }
  }
  set line [format "round %d: hold %d, setup %d, slew %d, clock %d swaps; setup %.1f ps, hold %.1f ps, slew %d pins" \
    $round {*}[dict values $counts] [dict get $figures max_wns] [dict get $figures min_wns] [dict get $figures slew]]
  puts $line
  lappend round_lines $line
  if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
    break
  }
}
foreach kind {hold setup slew clock} {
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
set port_after [port_state]
set clock_slew_after [clock_slew_line]
puts "  [port_line $port_after]\n  $clock_slew_after"

# The register that sign-off will pick on the swapped layout
set nearest_pin [lindex [at_mean_arrival clk] end]
set nearest_register [get_full_name [$nearest_pin instance]]
if {$nearest_register eq $reference_register} {
  set reference_line "reference register $reference_register, still nearest the mean"
} else {
  set shifts {}
  set old_times [::clock_arrival::at_vertex [lindex [$reference_pin vertices] 0] rise]
  set new_times [::clock_arrival::at_vertex [lindex [$nearest_pin vertices] 0] rise]
  dict for {corner time} [dict get $new_times clk] {
    lappend shifts [format "%s %+.1f ps" $corner [expr {($time - [dict get $old_times clk $corner]) * 1e12}]]
  }
  set reference_line "reference register $reference_register; nearest the mean now    $nearest_register, clocked [join $shifts {, }] from it"
}
puts $reference_line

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
puts $fh "  [port_line $port_before]\n  $clock_slew_before"
puts $fh "After\n$after_timing"
puts $fh "  slew $after_slew pins, capacitance $after_cap drivers"
puts $fh "  [port_line $port_after]\n  $clock_slew_after"
set clock_counts [dict create clock_port 0 clock_setup 0 clock_hold 0]
foreach swap $swaps {
  if {[clock_kind [lindex $swap 3]]} {
    dict incr clock_counts [lindex $swap 3]
  }
}
if {$swap_clock} {
  puts $fh [format "\nClock leaf swaps (MME_SWAP_CLOCK=1) on %d leaves: port %d, setup %d, hold %d" \
    [dict size $leaves] {*}[dict values $clock_counts]]
  puts $fh "  leaf $reference_leaf left alone for the $reference_line"
} else {
  puts $fh "\nClock leaf swaps off (MME_SWAP_CLOCK=0)"
  puts $fh "  $reference_line"
}
puts $fh "\ninstance old_master new_master reason"
foreach swap $swaps {
  puts $fh [join $swap " "]
}
close $fh
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${tag}_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/${tag}_paths.rpt

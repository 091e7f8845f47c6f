# ----------------------------------------------------------------------
# chains.tcl
# Netlist and scan chain order from a database
# ----------------------------------------------------------------------
#
# openroad -no_init -exit tests/scan/chains.tcl, with SCAN_DB (database
# to read), SCAN_NETLIST (Verilog to write, optional) and SCAN_CHAINS
# (chain order to write, optional) in the environment.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Taps, fill and decaps have no function and no model
if {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
  set physical {}
  foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      lappend physical $master_name
    }
  }
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Each chain is traced from scan_in[i] through SI and QN to scan_out[i].
# Buffers and inverters that repair may put on the way are followed. A
# line per flop gives the chain, the position from scan_in, the
# inversions ahead of its SI and the instance name. The last line of a
# chain gives its length and the inversions up to scan_out.
if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
  exit
}

# Scan inputs and the scan output reached from a net. Repair puts a
# repeater every 100 um, so a link to a scan output on the far edge can
# pass six or more buffers (route-11: six on chain 13).
proc next_stages {net out} {
  set found {}
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set later {}
    foreach entry $front {
      lassign $entry net inversions
      if {[$out getNet] eq $net} {
        lappend found [list out $inversions]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $inversions]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend later [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
          lappend later [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set front $later
  }
  return $found
}

set fh [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set out     [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $out eq "NULL"} {
    error "scan port $chain is missing"
  }
  set net        [$scan_in getNet]
  set position   0
  set inversions 0
  set seen       [dict create]
  while {1} {
    if {$net eq "NULL"} {
      error "chain $chain ends on an open net after $position flops"
    }
    set next [next_stages $net $out]
    if {[llength $next] != 1} {
      error "chain $chain reaches [llength $next] scan inputs from [$net getName] after $position flops"
    }
    lassign [lindex $next 0] inst added
    set inversions [expr {$inversions + $added}]
    if {$inst eq "out"} {
      break
    }
    if {[dict exists $seen $inst]} {
      error "chain $chain passes [$inst getName] twice"
    }
    dict set seen $inst 1
    puts $fh "$chain $position $inversions [$inst getName]"
    incr position
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
  puts $fh "$chain end $position $inversions"
}
close $fh

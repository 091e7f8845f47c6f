# ----------------------------------------------------------------------
# scan.tcl
# Flops swapped for their scan twins
# ----------------------------------------------------------------------

set stage_input      3_pdn.odb
set read_constraints 0
source flow/common.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The reset synchronizer stays plain, so that no chain passes through a
# flop whose input is asynchronous. Its two flops are found from rst_n,
# through buffers and inverters.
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
if {[llength $first_stage] != 1} {
  error "rst_n reaches [llength $first_stage] flops, expected the synchronizer's first"
}
set unscanned [concat $first_stage [flops_behind [[[lindex $first_stage 0] findITerm QN] getNet]]]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flop is
# rebuilt under its own name with the same nets on CLK, D and QN. The
# scan input stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] || [lsearch -exact $unscanned $inst] >= 0} {
    continue
  }
  if {![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} twin_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

# ----------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------

set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used_area  0.0
set plain      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match DFF* [$master getName]]} {
    lappend plain [$inst getName]
  }
}

set fh [open $reports/3_scan.rpt w]
puts $fh [format "%-24s %10d" "flops swapped" $swapped]
puts $fh [format "%-24s %10d" "plain flops" [llength $plain]]
foreach name $plain {
  puts $fh [format "  %s" $name]
}
puts $fh [format "%-24s %10.1f %%" "start utilization" [expr {100 * $used_area / $core_area}]]
close $fh

write_db $build/3_scan.odb

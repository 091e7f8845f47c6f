# ----------------------------------------------------------------------
# global_place.tcl
# Design gates, global placement and scan stitching
# ----------------------------------------------------------------------

set stage_input      3_scan.odb
set read_constraints 1
source flow/common.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------

# Constraints that name nothing
set unmatched [regexp -all -inline -line {^.*STA-[0-9]+.* not found.*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "the SDC names objects that the design lacks:\n[join $unmatched \n]"
}

# Unconnected supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

remove_buffers
buffer_ports

# High-fanout nets get buffer trees by gain before placement, so that the
# placer puts each branch near its loads. Repaired after placement, the
# same nets became serial chains of 15 to 20 buffers. The early sizing
# keeps each cell's threshold voltage, since it otherwise swapped nearly
# every SLVT cell of synthesis for a slower one.
set_opt_config -keep_sizing_vt true
repair_design -pre_placement -buffer_gain 4.0

global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.60 \
  -skip_io

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Flops are split into 16 tiles of equal count, eight columns by two
# rows, and each tile becomes one chain that snakes along its rows. The
# scan flops have only QN, so each chain inverts at every stage.
set chain_count 16
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set columns 8
set count   [llength $flops]
set by_x    [lsort -integer -index 1 $flops]
set order   {}
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $count / $columns}]
  set last  [expr {($column + 1) * $count / $columns - 1}]
  lappend order {*}[lsort -integer -index 2 [lrange $by_x $first $last]]
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [lrange $order [expr {$chain * $count / $chain_count}] \
    [expr {($chain + 1) * $count / $chain_count - 1}]]
}

set row_band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered {}
  set band_flops [dict create]
  foreach flop [lindex $chains $chain] {
    dict lappend band_flops [expr {[lindex $flop 2] / $row_band}] $flop
  }
  set west_first 1
  foreach band [lsort -integer [dict keys $band_flops]] {
    set row [lsort -integer -index 1 [dict get $band_flops $band]]
    if {!$west_first} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set west_first [expr {!$west_first}]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The netlist ties each scan output low until the chains exist. The
  # tie cell goes with the output unless other loads share it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net  [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  # A buffer of its own drives the port, since the chain's last flop can
  # also feed logic, and no repair stage buffers a short link (route-11
  # left scan_out[0] driven by a flop and a gate)
  set buffer [odb::dbInst_create $block $scan_out_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core    [$block getCoreArea]
  $buffer setLocation \
    [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend chain_lengths [llength $ordered]
}
global_connect

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

# Checked once the chains are stitched, since open scan inputs count
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::redirectStringEnd]
puts [join [lrange [split $setup_messages \n] 0 40] \n]
if {[regexp {unconstrained endpoint} $setup_messages]} {
  error "the design has unconstrained endpoints"
}

# ----------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------

estimate_parasitics -placement

set fh [open $reports/4_gpl.rpt w]
puts $fh [format "%-24s %s" "scan chain lengths" $chain_lengths]
close $fh
report_worst_slack -max -digits 1 >> $reports/4_gpl.rpt
report_tns -digits 1 >> $reports/4_gpl.rpt

write_db $build/4_gpl.odb

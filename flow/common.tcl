# ----------------------------------------------------------------------
# common.tcl
# Design, libraries and parasitics for every stage
# ----------------------------------------------------------------------
#
# A stage sets stage_input (a database in the build folder, or empty to
# start from the netlist) and read_constraints before sourcing this file.

set_thread_count 7

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    $::env(MME_BUILD)
set reports  $build/reports
file mkdir $reports

set srams {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# ----------------------------------------------------------------------
# Liberty, slow and fast
# ----------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

# The kit's FF views of XOR, XNOR and HA have arcs that its SS views lack
# (STA-1111), and the SRAM views are read once for both corners
# (STA-1140). Neither changes the timing.
suppress_message STA 1111
suppress_message STA 1140

# The SRAMs have a typical view only, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $::env(MME_VT) {
    set tag [string map {VT ""} $vt]
    foreach lib [list \
        asap7sc7p5t_AO_${tag}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${tag}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$lib
    }
  }
  foreach sram $srams {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {$stage_input eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(MME_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  read_verilog $::env(MME_NETLIST)
  link_design mme
} else {
  read_db $build/$stage_input
}

# The platform's list, and the Q flop, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Constraints and the fanout limit. Repair keeps each signal net to 24
# loads. In route-06, 203 of the 348 slew misses on routed wires lay on
# nets of more than 20 pins, mostly the buffer trees of wide selects with
# up to 54 loads over up to 42 x 67 um, and the worst setup paths ran
# through them.
proc read_constraints_files {} {
  foreach sdc $::env(MME_SDC) {
    read_sdc $sdc
  }
  set_max_fanout 24 [current_design]
}

# Messages of the SDC are kept for the stage's own gates
set sdc_messages ""
if {$read_constraints} {
  utl::redirectStringBegin
  read_constraints_files
  set sdc_messages [utl::redirectStringEnd]
  puts $sdc_messages
}

# ----------------------------------------------------------------------
# Parasitics and routing layers
# ----------------------------------------------------------------------

source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid
# checks (PSM-0021). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M5 and up, not at the platform's average.
set_wire_rc -clock -layer M5

if {$stage_input ne ""} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Longest net, in um, that design repair leaves without a repeater. The
# global router may lay any net on M2 and M3 where the upper layers are
# crowded: in route-09 and route-10 the AXI address outputs, whose buffers
# stand about 250 um from their pins at the south-west corner, became
# staircases of M2 and M3 and missed setup by up to 545.8 ps at SS and
# 459.2 ps at FF on the first global route. On route-10's tree database a
# limit of 100 um inserted 960 repeaters on 739 nets and left 3 outputs
# failing by up to 50.5 ps before any repair, against 15 by up to 403.8 ps.
set max_wire_um 100


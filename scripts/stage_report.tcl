# ----------------------------------------------------------------------
# stage_report.tcl
# Slack and clock figures, and the timing of scan_en, shared by the
# routing stages
# ----------------------------------------------------------------------

# Setup and hold at each corner, one line each
proc timing_summary {} {
  set lines {}
  foreach scene {slow fast} {
    foreach {check min_max} {setup -max hold -min} {
      lappend lines [format "  %-6s %-6s WNS %9.1f ps   TNS %11.1f ps" $check $scene \
        [worst_slack $min_max -scene $scene] [total_negative_slack $min_max -scene $scene]]
    }
  }
  return [join $lines \n]
}

# Latency and skew of the tree at each corner, as the timer reports them
proc clock_summary {path} {
  foreach scene {slow fast} {
    set fh [open $path a]
    puts $fh "\nClock latency and skew, $scene corner"
    close $fh
    report_clock_latency -scenes $scene -digits 1 >> $path
    report_clock_skew -setup -scenes $scene -digits 1 >> $path
  }
}

# scan_en is left free in the routing stages, so that the repairs see the
# chains' shift paths, which shift mode times through the same tree. It
# also gets shift mode's early budget from the port reference (the
# minimum of constraints/scan_enable.sdc), with no late one, so that hold
# repair covers its tree to every scan enable and clock gate while no
# setup path starts at scan_en. Without it no stage timed scan_en, and
# route-18's sign-off run missed shift-mode hold by up to 25.7 ps at FF on
# the scan enables of three registers that are clocked late for setup.
# Called once the constraints are read on the built tree, so that the
# port reference is a register's clock pin.
proc free_scan_enable {} {
  set fh [open constraints/scan_enable.sdc]
  set text [read $fh]
  close $fh
  if {![regexp -line {^set scan_enable_min\s+(\S+)\s*$} $text -> early]} {
    error "constraints/scan_enable.sdc sets no scan_enable_min"
  }
  if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
    error "the port reference is not a register's clock pin: [expr {[info exists ::outside] ? $::outside : {unset}}]"
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::outside -min $early [get_ports scan_en]
}

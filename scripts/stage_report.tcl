# ----------------------------------------------------------------------
# stage_report.tcl
# Slack and clock figures shared by the routing stages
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

# ----------------------------------------------------------------------
# scan.sdc
# Scan port budgets of the MME
# ----------------------------------------------------------------------
# The tester side takes 40% of the period in either mode. In functional
# mode the scan inputs reach no register, and each scan output still
# comes from the last register of its chain.

set scan_budget [expr {0.4 * $clock_period}]

set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

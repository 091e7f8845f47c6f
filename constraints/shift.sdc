# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the MME
# ----------------------------------------------------------------------
# Files are sourced from the project's root.

set clock_period 10000
source constraints/clock.sdc

# Scan shift is held on, so that every chain shifts and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

source constraints/derate.sdc
source constraints/ports.sdc

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

source constraints/ingress.sdc
source constraints/result.sdc
source constraints/axi.sdc
source constraints/scan.sdc
source constraints/reset.sdc

# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the MME
# ----------------------------------------------------------------------
# Files are sourced from the project's root.

set clock_period 1000
source constraints/clock.sdc

# Scan shift is held off in functional mode, so that the scan multiplexers
# and the clock gates' test enables pass functional data and enables only.
set_case_analysis 0 [get_ports scan_en]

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

# ----------------------------------------------------------------------
# axi.sdc
# AXI4 manager budgets of the MME
# ----------------------------------------------------------------------

set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$outside -max 550 $axi_inputs
set_input_delay  {*}$outside -min   0 $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min   0 $axi_outputs

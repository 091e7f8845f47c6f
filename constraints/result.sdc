# ----------------------------------------------------------------------
# result.sdc
# Result stream budgets of the MME
# ----------------------------------------------------------------------

set result_inputs  [get_ports res_* -filter "direction == input"]
set result_outputs [get_ports res_* -filter "direction == output"]

set_input_delay  {*}$outside -max 400 $result_inputs
set_input_delay  {*}$outside -min   0 $result_inputs
set_output_delay {*}$outside -max 400 $result_outputs
set_output_delay {*}$outside -min   0 $result_outputs

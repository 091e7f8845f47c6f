# ----------------------------------------------------------------------
# ingress.sdc
# Ingress stream budgets of the MME
# ----------------------------------------------------------------------

set ingress_inputs  [get_ports ing_* -filter "direction == input"]
set ingress_outputs [get_ports ing_* -filter "direction == output"]

set_input_delay  {*}$outside -max 400 $ingress_inputs
set_input_delay  {*}$outside -min   0 $ingress_inputs
set_output_delay {*}$outside -max 400 $ingress_outputs
set_output_delay {*}$outside -min   0 $ingress_outputs

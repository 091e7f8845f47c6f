# ----------------------------------------------------------------------
# ports.sdc
# Port drivers and loads of the MME
# ----------------------------------------------------------------------

set port_driver BUFx2_ASAP7_75t_R

# Drivers
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

# Loads
set_load  5 [get_ports ing_* -filter "direction == output"]
set_load  5 [get_ports res_* -filter "direction == output"]
set_load 10 [get_ports axi_* -filter "direction == output"]
set_load  5 [get_ports scan_out*]

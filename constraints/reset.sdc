# ----------------------------------------------------------------------
# reset.sdc
# Asynchronous reset input of the MME
# ----------------------------------------------------------------------

# A zero input delay only gives rst_n a launch clock for check_setup. The
# maximum delay below is what bounds it.
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous to clk and reaches only the first stage of its
# two-flop synchronizer, so it has no setup relation to clk. Its path to
# that stage is bounded to one period instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the sampling of rst_n, so its hold check has
# no meaning.
set_false_path -hold -from [get_ports rst_n]

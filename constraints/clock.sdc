# ----------------------------------------------------------------------
# clock.sdc
# Core clock of the MME
# ----------------------------------------------------------------------
# The mode file sets clock_period in ps.

create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

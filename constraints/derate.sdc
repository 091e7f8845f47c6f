# ----------------------------------------------------------------------
# derate.sdc
# On-chip variation derates of the MME
# ----------------------------------------------------------------------

# Standard cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros
# The macros have a typical view only, so their delays carry 10% each way
# at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

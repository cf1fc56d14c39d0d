# TIMING VIEWS
# The timing views are written from the functional constraints with set_driving_cell left out. The timing
# model would count the driver of clk_core into every arc, and the top gives its own drivers.
rename set_driving_cell set_driving_cell_of_flow
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] cpr_func.sdc]
rename set_driving_cell {}
rename set_driving_cell_of_flow set_driving_cell

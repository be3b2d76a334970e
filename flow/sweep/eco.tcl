# ECO after detailed routing of the sweep, applied by flow/common/eco.tcl
#
# The sweep's whole sign-off run on the route of sweep-route-5 found one
# register clock pin at 94.2 ps of slew at TT, over the 60 ps limit: the
# register sits 44 um from its leaf buffer, on a leaf that also reaches the
# stack SRAM. A local buffer drives it.
set eco_clock_sinks {u_stack_control.ram_write$_SDFF_PN0_/CLK}
set eco_clock_buffer BUFx4_ASAP7_75t_L

# The ECO's first runs stopped in detailed routing on a pin without an
# access point (DRT-1231), away from the new buffer, so that cell's nets are
# routed again as well.
set eco_reroute_pins [list {u_solve.element\[183\]$_DFF_P_/SE}]

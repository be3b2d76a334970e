# ECO after detailed routing of the sweep, applied by flow/common/eco.tcl
#
# The sweep's whole sign-off run on the route of sweep-route-5 found one
# register clock pin at 94.2 ps of slew at TT, over the 60 ps limit: the
# register sits 44 um from its leaf buffer, on a leaf that also reaches the
# stack SRAM. A local buffer drives it.
#
# A buffer fed from the leaf net itself (sweep-eco-5) brought the slew under
# the limit but put the register's clock 80 ps after the port registers'
# mean at SS, over the 62.5 ps that port skew allows. The buffer is therefore
# a leaf of its own, fed from the net ahead of the leaf buffer.
set eco_clock_sinks {u_stack_control.ram_write$_SDFF_PN0_/CLK}
set eco_clock_buffer BUFx4_ASAP7_75t_L
set eco_clock_from_parent 1

# Fed so, the register's clock comes earlier than the stack SRAM's, and its
# write enable then missed the SRAM's 50 ps hold by 12.3 ps at FF in the
# flow's final report (sweep-eco-6). Two buffers, about 16 ps each at FF,
# go ahead of the SRAM's pin.
set eco_hold_pins [list [list u_stack.u_ram/we_in BUFx2_ASAP7_75t_R 2]]

# The same earlier clock left the register's successor in its scan chain
# 1.3 ps short of hold at FF in sweep-signoff-10 (ram_write QN to
# u_reduce.g_value[3].u_add.out_sum[9] SI). Each scan input that the moved
# register drives gets a buffer ahead of it.
set eco_moved_scan_hold_cell BUFx2_ASAP7_75t_R

# The ECO's first runs stopped in detailed routing on a pin without an
# access point (DRT-1231), away from the new buffer, so that cell's nets are
# routed again as well.
set eco_reroute_pins [list {u_solve.element\[183\]$_DFF_P_/SE}]

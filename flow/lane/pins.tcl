# Lane pin table, placed once the grid exists so that pins keep clear of its straps

source [file join [file dirname [info script]] ../common/floorplan.tcl]
lassign [core_edges] core_left core_bottom core_right core_top
lassign [sram_box *u_bank_x*] x_left sram_bottom
lassign [sram_box *u_bank_b*] b_left

# East edge at the corner: the bank port on M6 over the x SRAM's upper part
# M4 is blocked over the SRAM, so these wires cross it on M6 into the pin
# channel, where the bank registers sit between the two SRAMs' pins. Pins on
# the north edge over either SRAM overflowed global routing, since their
# wires have only M6 to reach the channel.
place_edge_pins east M6 [expr {$core_top - 0.5}] -1 {bk_*} [expr {$sram_bottom + 30.0}]

# East edge over the x SRAM's lower part: partial sums
# In the upper lanes, mirrored copies, this edge faces the sweep, whose side
# pins for those lanes stand at the same height across the channel.
place_edge_pins east M6 [expr {$sram_bottom + 1.0}] 1 {ps_*} [expr {$sram_bottom + 29.0}]

# East edge below the SRAMs, toward the distributor: the lane's blocks
# The edge uses M6 alone, because the mirrored copies flip it and pins on two
# layers of different pitch cannot all land on the top's tracks.
place_edge_pins east M6 [expr {$sram_bottom - 2.0}] -1 {blk_*} $core_bottom

# North edge, toward the band: requests from over the b SRAM's west end, then control
# The request registers stay out of the pin channel, which the bank port
# fills, and the last request pin stays within 60 um of the inner corner.
set west [place_edge_pins north M5 [expr {$b_left + 4.0}] -1 {rq_* rs_*}]
place_edge_pins north M5 [expr {$west - 1}] -1 {sts_* core_clk core_rst_n scan_*} $core_left

# Pin table as placed
report_pin_table $::env(REPORTS_DIR)/pin_table.rpt

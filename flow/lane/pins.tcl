# Lane pin table, placed once the grid exists so that pins keep clear of its straps

source [file join [file dirname [info script]] ../common/floorplan.tcl]
lassign [core_edges] core_left core_bottom core_right core_top
lassign [sram_box *u_bank_x*] x_left sram_bottom
lassign [sram_box *u_bank_b*] b_left

# East edge at the corner: the bank port on M6 over the x SRAM
# M4 is blocked over the SRAM, so these wires cross it on M6 into the pin
# channel, where the bank registers sit between the two SRAMs' pins.
place_edge_pins east M6 [expr {$core_top - 0.5}] -1 {bk_*} [expr {$sram_bottom + 1.0}]

# East edge below the SRAMs, toward the distributor: the lane's blocks
place_edge_pins east {M4 M6} [expr {$sram_bottom - 2.0}] -1 {blk_*} $core_bottom

# North edge, toward the band: requests over the pin channel, then sums and control
set west [place_edge_pins north M5 [expr {$x_left - 0.5}] -1 {rq_* rs_*}]
set west [place_edge_pins north M5 [expr {min($west, $b_left - 2.0)}] -1 {ps_*}]
place_edge_pins north M5 [expr {$west - 1}] -1 {sts_* core_clk core_rst_n scan_*} $core_left

# Pin table as placed
report_pin_table $::env(REPORTS_DIR)/pin_table.rpt

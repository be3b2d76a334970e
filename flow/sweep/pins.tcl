# Sweep pin table, placed once the grid exists so that pins keep clear of its straps

source [file join [file dirname [info script]] ../common/floorplan.tcl]
lassign [core_edges] core_left core_bottom core_right core_top
lassign [sram_box *u_stack*] stack_left stack_bottom

# South edge, toward the band: requester 4 at the middle under the crossbar,
# the distributor's streams to its west, then status and control
# The requester group is centred with a fifth added to its span for the
# tracks that the straps take.
set requester {rq_* rs_*}
set span [expr {[llength [ports_matching $requester]] * 2 * 0.048 * 1.2}]
set start [expr {($core_left + $core_right - $span) / 2}]
place_edge_pins south M5 $start 1 $requester $core_right
set west [place_edge_pins south M5 [expr {$start - 1}] -1 {rr_* blk_*}]
set west [place_edge_pins south M5 [expr {$west - 1}] -1 {sts_* cfg_*}]
place_edge_pins south M5 [expr {$west - 1}] -1 {core_clk core_rst_n scan_*} $core_left

# Side edges: the lanes' sums, lanes 0 and 2 to the west, lanes 1 and 3 to the east
# The lower lanes' sums climb the channels from the band, so their pins stand
# at the foot of each edge. The upper lanes are mirrored copies whose sum pins
# face these edges across the channel, so their pins stand at the same
# height, in the same order, on M6 as the lanes' own.
set mirrored_top [expr {$core_top + $core_bottom - ($stack_bottom + 1.0)}]
place_edge_pins west {M4 M6} [expr {$core_bottom + 1}] 1 {ps0_*} [expr {$mirrored_top - 25.0}]
place_edge_pins east {M4 M6} [expr {$core_bottom + 1}] 1 {ps1_*} [expr {$mirrored_top - 25.0}]
place_edge_pins west M6 $mirrored_top -1 {ps2_*} [expr {$mirrored_top - 24.0}]
place_edge_pins east M6 $mirrored_top -1 {ps3_*} [expr {$mirrored_top - 24.0}]

# Pin table as placed
report_pin_table $::env(REPORTS_DIR)/pin_table.rpt

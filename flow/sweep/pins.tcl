# Sweep pin table, placed once the grid exists so that pins keep clear of its straps

source [file join [file dirname [info script]] ../common/floorplan.tcl]
lassign [core_edges] core_left core_bottom core_right core_top
lassign [sram_box *u_stack*] stack_left stack_bottom

# South edge, toward the band: requester 4 at the middle under the crossbar,
# the distributor's streams to its west and then the lower west lane's sums,
# status, control and the lower east lane's sums to its east.
# The requester group is centred with a fifth added to its span for the
# tracks that the straps take.
set requester {rq_* rs_*}
set span [expr {[llength [ports_matching $requester]] * 2 * 0.048 * 1.2}]
set start [expr {($core_left + $core_right - $span) / 2}]
set east [place_edge_pins south M5 $start 1 $requester $core_right]
set west [place_edge_pins south M5 [expr {$start - 1}] -1 {rr_* blk_*}]
# The lower lanes' sums rise through the middle column and the band, so their
# pins stand on this edge and their wires stay out of the channels beside the
# sweep, whose mouths carry the upper lanes' bank ports and streams. Two
# layers keep each group within 9 um.
place_edge_pins south {M3 M5} [expr {$west - 0.5}] -1 {ps0_*} $core_left
set east [place_edge_pins south M5 [expr {$east + 0.5}] 1 {sts_* cfg_*} $core_right]
set east [place_edge_pins south M5 [expr {$east + 0.5}] 1 {core_clk core_rst_n scan_*} $core_right]
place_edge_pins south {M3 M5} [expr {$east + 0.5}] 1 {ps1_*} $core_right

# Side edges: the upper lanes' sums, lane 2 to the west and lane 3 to the east.
# The upper lanes are mirrored copies whose sum pins face these edges across
# the channel, so their pins stand at the same height, in the same order, on
# M6 as the lanes' own.
set mirrored_top [expr {$core_top + $core_bottom - ($stack_bottom + 1.0)}]
place_edge_pins west M6 $mirrored_top -1 {ps2_*} [expr {$mirrored_top - 24.0}]
place_edge_pins east M6 $mirrored_top -1 {ps3_*} [expr {$mirrored_top - 24.0}]

# Pin table as placed
report_pin_table $::env(REPORTS_DIR)/pin_table.rpt

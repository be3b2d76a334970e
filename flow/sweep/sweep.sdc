# Sweep partition constraints (ps, fF)

source /opt/signoff/sdc.tcl

# core_clk
# The shift mode file sets core_period to 10000 ahead of this file.
if {![info exists core_period]} {
  set core_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Each port is one 1250 ps station, split with a flop and up to 60 um of wire
# in the top. After 35 ps of uncertainty, 550 ps go to the top's side (its
# clock-to-output or setup, about 60 ps at SS, and the buffered wire) and the
# rest to the sweep partition's own flop and its path to the pin.
#
# Where the routed top takes more than that, the budget is the top's share
# from flat timing of the routed top of make-signoff-2 (run port-budgets-1,
# Lomami-SGS integration notes, section Partition port budgets), rounded up
# with 25 ps or more to spare: the ready outputs (blk_ready, rr_ready,
# ps0_ready to ps3_ready), each a register at the pin, and scan_in and scan_out.
# Hold minimums go below 0 ps where the top's share of a hold path was
# negative there: the request outputs (-25 ps) and the status outputs
# (-27 ps).
#
# On the routed top of make-signoff-4 (run port-budgets-4) the top's share
# grew past three of these: scan_in took 751 ps of its 750, rr_ready's hold
# share was -11 ps against its 0 ps minimum, and the request outputs' -50 ps
# against their -50 ps minimum, where flat timing then missed hold by 3.7 ps
# at FF (flat-timing-5, u_sweep/u_solve.rq_valid into the crossbar). Each
# budget is now that share with 25 ps or more to spare: scan_in 800 ps,
# rr_ready -50 ps, the request and status outputs -75 ps (the status
# outputs' share was -43 ps).
#
# On the routed top of make-signoff-6 (run port-budgets-6) the ready
# outputs' hold shares went below 0: blk_ready -3 ps (+39 ps in
# port-budgets-2), where the distributor's feed register is clocked 62 ps
# after the sweep's mean, and ps2_ready -18 ps, into lane 2. The shares move
# by up to 40 ps from one build of the top to the next, so blk_ready and
# ps0_ready to ps3_ready take rr_ready's -50 ps minimum. Each is a register
# at the pin: blk_ready reached its pin 71 ps after the sweep's mean clock at
# FF in that run, ps2_ready 35 ps, so the sweep's hold repair delays the
# partial-sum ready outputs by 15 ps or more (setup budget 750 ps, share
# 633 ps there).
set outside [at_mean_arrival core_clk]
set input_budget 550
set output_budget 550
set ready_output_budget 750
set scan_input_budget 800
set scan_output_budget 700
set request_output_hold -75
set status_output_hold -75
set record_ready_hold -50
set ready_output_hold -50

# Reset and scan
# scan_en keeps the common budget: the flows leave it free so that shift
# paths get hold repair, and a wider budget on its fanout to every scan flop
# and clock gate left 4,335 setup misses in the lane's flow (lane-groute-13,
# -82.5 ps at an ICG's SE), where sign-off holds it constant in both modes.
set_input_delay {*}$outside -max $input_budget [get_ports {core_rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en}]
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Diagonal blocks and row records from the distributor (blk_, rr_)
set block_inputs [get_ports {blk_valid blk_data blk_row blk_pos blk_kind blk_no_sum rr_valid rr_row rr_mask}]
set block_outputs [get_ports {blk_ready rr_ready}]
set_input_delay {*}$outside -max $input_budget $block_inputs
set_input_delay {*}$outside -min 0 $block_inputs
set_output_delay {*}$outside -max $ready_output_budget $block_outputs
set_output_delay {*}$outside -min $ready_output_hold [get_ports blk_ready]
set_output_delay {*}$outside -min $record_ready_hold [get_ports rr_ready]

# Partial sums from the lanes (ps0_ to ps3_)
set sum_inputs [get_ports {ps0_valid ps0_row ps0_data ps1_valid ps1_row ps1_data ps2_valid ps2_row ps2_data ps3_valid ps3_row ps3_data}]
set sum_outputs [get_ports {ps0_ready ps1_ready ps2_ready ps3_ready}]
set_input_delay {*}$outside -max $input_budget $sum_inputs
set_input_delay {*}$outside -min 0 $sum_inputs
set_output_delay {*}$outside -max $ready_output_budget $sum_outputs
set_output_delay {*}$outside -min $ready_output_hold $sum_outputs

# Crossbar, requester 4 (rq_, rs_)
set request_inputs [get_ports {rq_ready rs_valid rs_data}]
set request_outputs [get_ports {rq_valid rq_bank rq_addr rq_sel rq_write rq_wdata}]
set_input_delay {*}$outside -max $input_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $output_budget $request_outputs
set_output_delay {*}$outside -min $request_output_hold $request_outputs

# Register file (sts_, cfg_)
set status_outputs [get_ports {sts_diag_done sts_idle sts_stack_depth sts_err_overflow sts_err_underflow sts_err_reserved sts_err_leftover sts_row_interval}]
set_input_delay {*}$outside -max $input_budget [get_ports cfg_interval_clear]
set_input_delay {*}$outside -min 0 [get_ports cfg_interval_clear]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min $status_output_hold $status_outputs

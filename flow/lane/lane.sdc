# Lane partition constraints (ps, fF)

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
# rest to the lane's own flop and its path to the pin.
#
# Where the routed top takes more than that, the budget is the top's share
# from flat timing of the routed top of make-signoff-2 (run port-budgets-1,
# Lomami-SGS integration notes, section Partition port budgets), rounded up
# with 25 ps or more to spare: the bank ports, blk_ready, scan_in and scan_out,
# each of which is a register at the pin on the lane's side. Hold minimums
# go below 0 ps where the top's share of a hold path was negative there: the
# request outputs (-38 ps) and the scan inputs (-16 ps).
#
# On the routed top of make-signoff-7 (run port-budgets-7) two lane groups
# went past these: blk_ready took 869 ps of its 850 (881 ps in
# port-budgets-6), and the bank outputs' hold share was -21 ps against their
# 0 ps minimum (u_lane0/bk_rdata[12]). Each is now that share with 25 ps or
# more to spare: blk_ready 900 ps, the bank outputs -50 ps of hold. Both are
# registers at the pin, so the lane keeps 315 ps for blk_ready's
# clock-to-output and wire, and its hold repair delays the bank outputs
# where they reach the pin less than 50 ps after the mean clock at FF.
set outside [at_mean_arrival core_clk]
set input_budget 550
set output_budget 550
set bank_input_budget 625
set bank_output_budget 850
set ready_output_budget 900
set scan_input_budget 900
set scan_output_budget 750
set request_output_hold -60
set scan_input_hold -40
set bank_output_hold -50

# Reset and scan
# scan_en keeps the common budget: the flows leave it free so that shift
# paths get hold repair, and a wider budget on its fanout to every scan flop
# and clock gate left 4,335 setup misses in the lane's flow (lane-groute-13,
# -82.5 ps at an ICG's SE), where sign-off holds it constant in both modes.
set_input_delay {*}$outside -max $input_budget [get_ports {core_rst_n scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_en}]
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in]
set_input_delay {*}$outside -min $scan_input_hold [get_ports scan_in]
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Block rows from the distributor (blk_)
set block_inputs [get_ports {blk_valid blk_data blk_row blk_col blk_pos blk_close}]
set_input_delay {*}$outside -max $input_budget $block_inputs
set_input_delay {*}$outside -min 0 $block_inputs
set_output_delay {*}$outside -max $ready_output_budget [get_ports blk_ready]
set_output_delay {*}$outside -min 0 [get_ports blk_ready]

# Crossbar, requester side (rq_, rs_)
set request_inputs [get_ports {rq_ready rs_valid rs_data}]
set request_outputs [get_ports {rq_valid rq_bank rq_addr}]
set_input_delay {*}$outside -max $input_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $output_budget $request_outputs
set_output_delay {*}$outside -min $request_output_hold $request_outputs

# Crossbar, bank side (bk_)
set bank_inputs [get_ports {bk_valid bk_write bk_sel bk_addr bk_wdata}]
set bank_outputs [get_ports {bk_rvalid bk_rdata}]
set_input_delay {*}$outside -max $bank_input_budget $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set_output_delay {*}$outside -max $bank_output_budget $bank_outputs
set_output_delay {*}$outside -min $bank_output_hold $bank_outputs

# Partial sums to the sweep (ps_) and status
set sum_outputs [get_ports {ps_valid ps_row ps_data sts_idle}]
set_input_delay {*}$outside -max $input_budget [get_ports ps_ready]
set_input_delay {*}$outside -min 0 [get_ports ps_ready]
set_output_delay {*}$outside -max $output_budget $sum_outputs
set_output_delay {*}$outside -min 0 $sum_outputs

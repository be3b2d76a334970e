# Lomami-SGS tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partitions' views give their input pins no slew limit, so without a
# limit on the design a long net into a lane is neither repaired nor
# checked. In the ECO'd top of tile-route-10 some 240 lane inputs had over
# 320 ps at SS, up to 1.9 ns, and flat timing missed setup through them.
set_max_transition 320 [current_design]

# Port budgets count from the mean clock arrival at the tile's registers.
# Sign-off reads the partitions as macros, so that mean is over the top's own
# registers. Flat timing of the tile with the partitions' netlists
# (scripts/flat_timing.tcl) sets tile_port_reference to the top register
# nearest that same mean, since at_mean_arrival there would count the
# partitions' registers too.
proc tile_port_reference {clock} {
  if {[info exists ::tile_port_reference($clock)]} {
    return $::tile_port_reference($clock)
  }
  return [at_mean_arrival $clock]
}

# south edge and core chains on core_clk; the last chain runs on mgmt_clk
set mgmt_chain [expr {[llength [get_ports scan_in*]] - 1}]
set tester_core [tile_port_reference core_clk]
set core_in {mtx_valid mtx_data[*] mtx_desc[*] vld_valid vld_data[*] vst_ready}
set core_out {mtx_ready vld_ready vst_valid vst_data[*]}
for {set chain 0} {$chain < $mgmt_chain} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$tester_core -max 2000 [get_ports $core_in]
set_input_delay {*}$tester_core -min 0 [get_ports $core_in]
set_output_delay {*}$tester_core -max 2000 [get_ports $core_out]
set_output_delay {*}$tester_core -min 0 [get_ports $core_out]

# register port and mgmt chain on mgmt_clk
set tester_mgmt [tile_port_reference mgmt_clk]
set mgmt_in [get_ports "reg_req reg_write reg_addr\[*\] reg_wdata\[*\] scan_in\[$mgmt_chain\]"]
set mgmt_out [get_ports "reg_ack reg_rdata\[*\] scan_out\[$mgmt_chain\]"]
set_input_delay {*}$tester_mgmt -max 2000 $mgmt_in
set_input_delay {*}$tester_mgmt -min 0 $mgmt_in
set_output_delay {*}$tester_mgmt -max 2000 $mgmt_out
set_output_delay {*}$tester_mgmt -min 0 $mgmt_out

# asynchronous resets
# Both resets are asynchronous inputs. Each is bounded to one core period up
# to its synchronizer and the pin gates of the ready and valid outputs, and
# has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# core_clk and mgmt_clk crossings
# The clocks stay asynchronous in shift mode. No chain crosses between them,
# and the functional crossings keep the same one-period bound with no hold
# check as in functional mode.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

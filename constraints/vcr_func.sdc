set core_period 1111.1
set half_period [expr {$core_period / 2.0}]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name aclk -period [expr {2.0 * $core_period}] -waveform [list 0 $core_period] [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# the clock generator keeps clk and aclk within clock_offset of each other at the pins, either way, so every
# crossing between them takes the offset on top of the uncertainty
set clock_offset 20
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -setup [expr {33 + $clock_offset}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $clock_offset}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macro has only a typical view, so its own delays get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# mode
# scan_en is low in functional operation, which selects the data input of every scan flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

# rename, north edge
set rename_inputs [get_ports {rn_valid rn_thread rn_ckpt rn_vec_valid* rn_vec_arch* rn_pred_valid* rn_pred_arch* rn_cfg_valid rn_cfg_arch*}]
set rename_outputs [get_ports {rn_ready* rn_vec_offer* rn_pred_offer* rn_cfg_offer* rn_slot_offer*}]
set_input_delay {*}$core_clock -max 445 $rename_inputs
set_input_delay {*}$core_clock -min 0 $rename_inputs
set_output_delay {*}$core_clock -max 445 $rename_outputs
set_output_delay {*}$core_clock -min 0 $rename_outputs

# restore bus, north edge
set restore_outputs [get_ports rs_*]
set_output_delay {*}$core_clock -max 555 $restore_outputs
set_output_delay {*}$core_clock -min 0 $restore_outputs

# branch unit, south edge
set branch_inputs [get_ports {br_valid br_thread br_ckpt* br_mispredict}]
set_input_delay {*}$core_clock -max 610 $branch_inputs
set_input_delay {*}$core_clock -min 0 $branch_inputs
set_output_delay {*}$core_clock -max 555 [get_ports br_ready]
set_output_delay {*}$core_clock -min 0 [get_ports br_ready]

# reorder buffer, south edge
set rob_inputs [get_ports {rob_valid rob_thread rob_vec_valid* rob_vec_id* rob_pred_valid* rob_pred_id* rob_cfg_valid rob_cfg_id*}]
set_input_delay {*}$core_clock -max 500 $rob_inputs
set_input_delay {*}$core_clock -min 0 $rob_inputs
set_output_delay {*}$core_clock -max 500 [get_ports rob_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rob_ready]

# control bus, west edge
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$bus_clock -max 890 $axi_inputs
set_input_delay {*}$bus_clock -min 0 $axi_inputs
set_output_delay {*}$bus_clock -max 890 $axi_outputs
set_output_delay {*}$bus_clock -min 0 $axi_outputs
set_input_delay {*}$bus_clock -max $half_period [get_ports aresetn]
set_input_delay {*}$bus_clock -min 0 [get_ports aresetn]

# reset and scan, half the core period
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core_clock -max $half_period $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max $half_period [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

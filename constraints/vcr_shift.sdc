set shift_period 10000.0
set port_budget 4000.0

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clk and aclk up to clock_offset apart at the pins, either way, as in the functional mode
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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival aclk]

# control bus, west edge
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready aresetn}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$bus_clock -max $port_budget $axi_inputs
set_input_delay {*}$bus_clock -min 0 $axi_inputs
set_output_delay {*}$bus_clock -max $port_budget $axi_outputs
set_output_delay {*}$bus_clock -min 0 $axi_outputs

# every other port, on the core clock
# scan_en is left free, so that its paths to the scan flops' SE pins and the clock gates' TE pins are timed
# against its budget, between the last shift edge and the capture edge
set core_inputs [get_ports {rn_valid rn_thread rn_ckpt rn_vec_valid* rn_vec_arch* rn_pred_valid* rn_pred_arch* rn_cfg_valid rn_cfg_arch* br_valid br_thread br_ckpt* br_mispredict rob_valid rob_thread rob_vec_valid* rob_vec_id* rob_pred_valid* rob_pred_id* rob_cfg_valid rob_cfg_id* rst_n scan_en scan_in*}]
set core_outputs [get_ports {rn_ready* rn_vec_offer* rn_pred_offer* rn_cfg_offer* rn_slot_offer* rs_* br_ready rob_ready scan_out*}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

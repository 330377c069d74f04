# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# and selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_ctl [at_mean_arrival ctl_clk]

# core clock ports
set core_inputs [get_ports {scan_in* xbar_req_valid xbar_req_write xbar_req_addr* xbar_req_data* xbar_req_mask* xbar_req_id* xbar_rsp_ready
  mc_miss_ready mc_fill_valid mc_fill_set* mc_fill_way* mc_fill_sector* mc_fill_id* mc_fill_data* mc_fill_dirty mc_fill_err}]
set core_outputs [get_ports {scan_out* xbar_req_ready xbar_rsp_valid xbar_rsp_data* xbar_rsp_id* xbar_rsp_err*
  mc_miss_valid mc_miss_kind* mc_miss_addr* mc_miss_way* mc_miss_id* mc_miss_data* mc_miss_mask* mc_miss_err mc_fill_ready}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# control clock ports
set ctl_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set ctl_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$outside_ctl -max 3000 $ctl_inputs
set_input_delay {*}$outside_ctl -min 0 $ctl_inputs
set_output_delay {*}$outside_ctl -max 3000 $ctl_outputs
set_output_delay {*}$outside_ctl -min 0 $ctl_outputs

# resets
# the resets are asynchronous here too, bypassing the synchronizers, and are bounded to one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ctl_rst_n}]
# the assertion has no clock edge to hold against
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

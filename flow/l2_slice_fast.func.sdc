# function mode of the 1.15 GHz grade: the clocks and port budgets of that grade, the rest as the 1.06 GHz grade
# clocks
create_clock -name clk -period 870 [get_ports clk]
create_clock -name ctl_clk -period 1740 [get_ports ctl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# function mode holds the test inputs off
set_case_analysis 0 [get_ports scan_mode]
# and the scan enable with them
set_case_analysis 0 [get_ports scan_en]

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

# crossbar
set xbar_inputs [get_ports {xbar_req_valid xbar_req_write xbar_req_addr* xbar_req_data* xbar_req_mask* xbar_req_id* xbar_rsp_ready}]
set xbar_outputs [get_ports {xbar_req_ready xbar_rsp_valid xbar_rsp_data* xbar_rsp_id* xbar_rsp_err*}]
set_input_delay {*}$outside -max 393 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 393 $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# miss controller
set mc_inputs [get_ports {mc_miss_ready mc_fill_valid mc_fill_set* mc_fill_way* mc_fill_sector* mc_fill_id* mc_fill_data* mc_fill_dirty mc_fill_err}]
set mc_outputs [get_ports {mc_miss_valid mc_miss_kind* mc_miss_addr* mc_miss_way* mc_miss_id* mc_miss_data* mc_miss_mask* mc_miss_err mc_fill_ready}]
set_input_delay {*}$outside -max 305 $mc_inputs
set_input_delay {*}$outside -min 0 $mc_inputs
set_output_delay {*}$outside -max 305 $mc_outputs
set_output_delay {*}$outside -min 0 $mc_outputs

# control port
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$outside_ctl -max 868 $axil_inputs
set_input_delay {*}$outside_ctl -min 0 $axil_inputs
set_output_delay {*}$outside_ctl -max 868 $axil_outputs
set_output_delay {*}$outside_ctl -min 0 $axil_outputs

# test pins
# scan_in is read only while scan_en is high, so the tester holds it in this mode
set_case_analysis 0 [get_ports scan_in*]

# resets
# rst_n and ctl_rst_n assert asynchronously through the synchronizers' clear pins and the AND gate in front of
# each ready and valid output, so that path is bounded to one period of the clock that samples the output.
set_max_delay -ignore_clock_latency 870 -from [get_ports {rst_n ctl_rst_n}]
# the control port samples its ready and valid outputs on ctl_clk
set_max_delay -ignore_clock_latency 1740 -from [get_ports {rst_n ctl_rst_n}] \
  -to [get_ports {axil_awready axil_wready axil_arready axil_bvalid axil_rvalid}]
# the assertion has no clock edge to hold against
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

`timescale 1ns / 1ps

interface l2_slice_if;
  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;

  // test
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // crossbar request
  logic         xbar_req_valid;
  logic         xbar_req_ready;
  logic         xbar_req_write;
  logic [39:0]  xbar_req_addr;
  logic [255:0] xbar_req_data;
  logic [31:0]  xbar_req_mask;
  logic [7:0]   xbar_req_id;

  // crossbar response
  logic         xbar_rsp_valid;
  logic         xbar_rsp_ready;
  logic [255:0] xbar_rsp_data;
  logic [7:0]   xbar_rsp_id;
  logic [1:0]   xbar_rsp_err;

  // miss and evict
  logic         mc_miss_valid;
  logic         mc_miss_ready;
  logic [1:0]   mc_miss_kind;
  logic [39:5]  mc_miss_addr;
  logic [2:0]   mc_miss_way;
  logic [7:0]   mc_miss_id;
  logic [255:0] mc_miss_data;
  logic [31:0]  mc_miss_mask;
  logic         mc_miss_err;

  // fill
  logic         mc_fill_valid;
  logic         mc_fill_ready;
  logic [5:0]   mc_fill_set;
  logic [2:0]   mc_fill_way;
  logic [1:0]   mc_fill_sector;
  logic [7:0]   mc_fill_id;
  logic [255:0] mc_fill_data;
  logic         mc_fill_dirty;
  logic         mc_fill_err;

  // control
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  // bench state shared by the agents
  longint       cycle;
  logic         core_clearing;
  longint       first_ready_cycle;
endinterface

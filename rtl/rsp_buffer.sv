module rsp_buffer (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // credits
  input  logic         rsp_reserve,
  input  logic         rsp_unreserve,
  output logic         rsp_credit,

  // entry from the data path at C
  input  logic         rsp_push,
  input  logic [255:0] rsp_data,
  input  logic [7:0]   rsp_id,
  input  logic [1:0]   rsp_err,

  // crossbar response
  output logic         xbar_rsp_valid_q,
  input  logic         xbar_rsp_ready,
  output logic [255:0] xbar_rsp_data,
  output logic [7:0]   xbar_rsp_id,
  output logic [1:0]   xbar_rsp_err
);

  credit_fifo #(
    .WIDTH (266),
    .SLOTS (1)
  ) u_entries (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .reserve    (rsp_reserve),
    .unreserve  (rsp_unreserve),
    .credit     (rsp_credit),
    .push       (rsp_push),
    .push_entry ({rsp_data, rsp_id, rsp_err}),
    .out_valid  (xbar_rsp_valid_q),
    .out_ready  (xbar_rsp_ready),
    .out_entry  ({xbar_rsp_data, xbar_rsp_id, xbar_rsp_err})
  );

endmodule

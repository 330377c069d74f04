module miss_buffer (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  // credits
  input  logic [1:0]             miss_reserve,
  input  logic [1:0]             miss_unreserve,
  output logic                   miss_credit1,
  output logic                   miss_credit2,

  // up to two entries from the data path at C, entry 0 first
  input  logic [1:0]             miss_push,
  input  logic [1:0][1:0]        miss_kind,
  input  logic [1:0][39:5]       miss_addr,
  input  logic [1:0][2:0]        miss_way,
  input  logic [1:0][7:0]        miss_id,
  input  logic [1:0][255:0]      miss_data,
  input  logic [1:0][31:0]       miss_mask,
  input  logic [1:0]             miss_err,

  // miss and evict port
  output logic                   mc_miss_valid_q,
  input  logic                   mc_miss_ready,
  output logic [1:0]             mc_miss_kind,
  output logic [39:5]            mc_miss_addr,
  output logic [2:0]             mc_miss_way,
  output logic [7:0]             mc_miss_id,
  output logic [255:0]           mc_miss_data,
  output logic [31:0]            mc_miss_mask,
  output logic                   mc_miss_err
);

  logic [1:0][336:0] push_entry;

  for (genvar slot = 0; slot < 2; slot++) begin : g_push_entry
    assign push_entry[slot] = {miss_kind[slot], miss_addr[slot], miss_way[slot], miss_id[slot], miss_data[slot], miss_mask[slot], miss_err[slot]};
  end

  credit_fifo #(
    .WIDTH (337),
    .SLOTS (2)
  ) u_entries (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .reserve    (miss_reserve),
    .unreserve  (miss_unreserve),
    .credit     ({miss_credit2, miss_credit1}),
    .push       (miss_push),
    .push_entry (push_entry),
    .out_valid  (mc_miss_valid_q),
    .out_ready  (mc_miss_ready),
    .out_entry  ({mc_miss_kind, mc_miss_addr, mc_miss_way, mc_miss_id, mc_miss_data, mc_miss_mask, mc_miss_err})
  );

endmodule

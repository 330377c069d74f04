module fill_buffer (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         clearing,

  // fill port
  input  logic         mc_fill_valid,
  output logic         mc_fill_ready_q,
  input  logic [5:0]   mc_fill_set,
  input  logic [2:0]   mc_fill_way,
  input  logic [1:0]   mc_fill_sector,
  input  logic [7:0]   mc_fill_id,
  input  logic [255:0] mc_fill_data,
  input  logic         mc_fill_dirty,
  input  logic         mc_fill_err,

  // head of the buffer
  output logic         fill_valid,
  output logic [5:0]   fill_set,
  output logic [2:0]   fill_way,
  output logic [1:0]   fill_sector,
  output logic [7:0]   fill_id,
  output logic [255:0] fill_data,
  output logic         fill_dirty,
  output logic         fill_err,
  input  logic         fill_issue
);

  logic accept;
  logic full_next;

  assign accept = mc_fill_valid & mc_fill_ready_q;

  two_entry_fifo #(
    .WIDTH (277)
  ) u_entries (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .push       (accept),
    .push_data  ({mc_fill_set, mc_fill_way, mc_fill_sector, mc_fill_id, mc_fill_data, mc_fill_dirty, mc_fill_err}),
    .pop        (fill_issue),
    .head_valid (fill_valid),
    .head_data  ({fill_set, fill_way, fill_sector, fill_id, fill_data, fill_dirty, fill_err}),
    .full_next  (full_next)
  );

  // ready only with a free entry, and not while the clearing walk runs
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mc_fill_ready_q <= 1'b0;
    end else begin
      mc_fill_ready_q <= ~full_next & ~clearing;
    end
  end

endmodule

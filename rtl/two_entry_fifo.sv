module two_entry_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full_next
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_free;
  logic             load_head;
  logic             load_spare;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // the head moves on when it is empty or popped
  assign head_free = ~head_valid | pop;
  assign load_head = head_free & (spare_valid | push);
  assign load_spare = push & (~head_free | spare_valid);
  assign head_valid_next = ~head_free | spare_valid | push;
  assign spare_valid_next = head_free ? (spare_valid & push) : (spare_valid | push);
  assign full_next = head_valid_next & spare_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // entries
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_sync_n) !(push && !head_free && spare_valid));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_sync_n) !(pop && !head_valid));

endmodule

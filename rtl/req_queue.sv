module req_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         clearing,

  // crossbar side
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [39:5]  req_addr,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_mask,
  input  logic [7:0]   req_id,

  // head for issue
  output logic         head_valid,
  output logic         head_write,
  output logic         head_partial,
  output logic [39:5]  head_addr,
  output logic [255:0] head_data,
  output logic [31:0]  head_mask,
  output logic [7:0]   head_id,
  input  logic         pop
);

  localparam int StoreDepth = QUEUE_DEPTH - 1;
  localparam int PointerBits = (StoreDepth > 1) ? $clog2(StoreDepth) : 1;
  localparam int CountBits = $clog2(QUEUE_DEPTH + 1);
  localparam logic [PointerBits-1:0] LastStore = PointerBits'(StoreDepth - 1);
  localparam logic [CountBits-1:0] Depth = CountBits'(QUEUE_DEPTH);

  typedef struct packed {
    logic         write;
    logic         partial;
    logic [39:5]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [7:0]   id;
  } entry_t;

  entry_t                 incoming;
  entry_t                 store [StoreDepth];
  entry_t                 head;
  entry_t                 store_head;
  logic [PointerBits-1:0] read_pointer;
  logic [PointerBits-1:0] write_pointer;
  logic [CountBits-1:0]   stored;
  logic [CountBits-1:0]   stored_next;
  logic [CountBits-1:0]   used_next;
  logic                   store_empty;
  logic                   push;
  logic                   push_to_head;
  logic                   push_to_store;
  logic                   head_from_store;
  logic                   head_load;
  logic                   head_clk;
  logic                   head_valid_next;

  assign incoming = {req_write, req_write & ~&req_mask, req_addr, req_data, req_mask, req_id};
  assign push = req_valid & req_ready;
  assign store_empty = stored == '0;

  // the oldest request sits in a register of its own, so the issue logic sees
  // its fields straight from flops and not through the entry mux.
  assign push_to_head = push & (~head_valid | (pop & store_empty));
  assign push_to_store = push & ~push_to_head;
  assign head_from_store = pop & ~store_empty;
  assign head_load = push_to_head | head_from_store;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= store_empty ? incoming : store_head;
  end

  // entries behind the head
  always_comb begin
    store_head = '0;
    for (int i = 0; i < StoreDepth; i++) begin
      store_head = store_head | (store[i] & {$bits(entry_t){read_pointer == PointerBits'(i)}});
    end
  end

  for (genvar i = 0; i < StoreDepth; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_to_store && write_pointer == PointerBits'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign store[i] = entry;
  end

  // pointers and fill level
  assign stored_next = stored + CountBits'(push_to_store) - CountBits'(head_from_store);
  assign head_valid_next = push_to_head | head_from_store | (head_valid & ~pop);
  assign used_next = stored_next + CountBits'(head_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      if (push_to_store) begin
        write_pointer <= (write_pointer == LastStore) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == LastStore) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored_next;
      req_ready <= ~clearing & (used_next < Depth);
    end
  end

  // head fields
  assign head_write = head.write;
  assign head_partial = head.partial;
  assign head_addr = head.addr;
  assign head_data = head.data;
  assign head_mask = head.mask;
  assign head_id = head.id;

endmodule

module replay_buffer (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // request that goes to replay at T
  input  logic         push,
  input  logic         push_write,
  input  logic         push_partial,
  input  logic [39:5]  push_addr,
  input  logic [255:0] push_data,
  input  logic [31:0]  push_mask,
  input  logic [7:0]   push_id,

  // reissued head leaving or staying at T
  input  logic         pop,
  input  logic         requeue,

  // wake condition of a push or requeue
  input  logic         wake_on_sector,
  input  logic         wake_on_set,
  input  logic [2:0]   wake_way,

  // fill passing T
  input  logic         fill_pass,
  input  logic [5:0]   fill_set,
  input  logic [2:0]   fill_way,
  input  logic [1:0]   fill_sector,

  // same-sector search for a new request at T
  input  logic [39:5]  query_addr,
  output logic         query_match,

  // head for issue
  output logic         head_valid,
  output logic         head_ready,
  output logic         head_write,
  output logic         head_partial,
  output logic [39:5]  head_addr,
  output logic [255:0] head_data,
  output logic [31:0]  head_mask,
  output logic [7:0]   head_id,
  output logic [2:0]   used
);

  typedef struct packed {
    logic         write;
    logic         partial;
    logic [39:5]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [7:0]   id;
  } entry_t;

  entry_t     entry [4];
  entry_t     head;
  logic [3:0] valid;
  logic [3:0] ready;
  logic [3:0] on_sector;
  logic [3:0] on_set;
  logic [2:0] way [4];
  logic [3:0] woken;
  logic [3:0] hit;
  logic [3:0] head_onehot;
  logic [3:0] tail_onehot;

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & tail_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_write, push_partial, push_addr, push_data, push_mask, push_id};
    end

    assign entry[i] = stored;
    assign woken[i] = valid[i] & fill_pass & (entry[i].addr[12:7] == fill_set) & (on_set[i] | (on_sector[i] & way[i] == fill_way & entry[i].addr[6:5] == fill_sector));
    assign hit[i] = valid[i] & (entry[i].addr == query_addr);
  end

  assign query_match = |hit;

  // order and wake state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= 4'd0;
      ready <= 4'd0;
      on_sector <= 4'd0;
      on_set <= 4'd0;
      head_onehot <= 4'b0001;
      tail_onehot <= 4'b0001;
    end else begin
      ready <= ready | woken;
      if (push) begin
        valid <= valid | tail_onehot;
        tail_onehot <= {tail_onehot[2:0], tail_onehot[3]};
      end
      if (push | requeue) begin
        for (int i = 0; i < 4; i++) begin
          if ((push & tail_onehot[i]) | (requeue & head_onehot[i])) begin
            ready[i] <= ~wake_on_sector & ~wake_on_set;
            on_sector[i] <= wake_on_sector;
            on_set[i] <= wake_on_set;
          end
        end
      end
      if (pop) begin
        valid <= valid & ~head_onehot;
        head_onehot <= {head_onehot[2:0], head_onehot[3]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if ((push & tail_onehot[i]) | (requeue & head_onehot[i])) begin
        way[i] <= wake_way;
      end
    end
  end

  // head
  always_comb begin
    head = '0;
    for (int i = 0; i < 4; i++) begin
      head = head | (entry[i] & {$bits(entry_t){head_onehot[i]}});
    end
  end

  assign head_valid = |(valid & head_onehot);
  assign head_ready = |(ready & head_onehot);
  assign head_write = head.write;
  assign head_partial = head.partial;
  assign head_addr = head.addr;
  assign head_data = head.data;
  assign head_mask = head.mask;
  assign head_id = head.id;
  assign used = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);

endmodule

module evict_queue (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // dirty victim with further sectors, from T
  input  logic         push,
  input  logic [2:0]   push_way,
  input  logic [39:13] push_tag,
  input  logic [3:0]   push_sectors,
  input  logic         push_write,
  input  logic [39:5]  push_addr,
  input  logic [7:0]   push_id,
  input  logic [255:0] push_data,
  input  logic [31:0]  push_mask,

  // next evict read
  output logic         head_valid,
  output logic [5:0]   head_set,
  output logic [2:0]   head_way,
  output logic [39:13] head_tag,
  output logic [1:0]   head_sector,
  output logic         head_last,
  output logic         head_write,
  output logic [39:5]  head_addr,
  output logic [7:0]   head_id,
  output logic [255:0] head_data,
  output logic [31:0]  head_mask,
  input  logic         advance,

  // requests to the old or the new line of a victim
  input  logic [39:7]  query_line,
  output logic         line_match
);

  typedef struct packed {
    logic [2:0]   way;
    logic [39:13] tag;
    logic         write;
    logic [39:5]  addr;
    logic [7:0]   id;
    logic [255:0] data;
    logic [31:0]  mask;
  } job_t;

  job_t       job [2];
  job_t       head;
  logic [1:0] valid;
  logic [3:0] sectors [2];
  logic [3:0] head_sectors;
  logic [3:0] next_onehot;
  logic       head_pointer;
  logic       tail_pointer;
  logic [1:0] line_hits;

  // job storage
  for (genvar i = 0; i < 2; i++) begin : g_job
    logic job_clk;
    job_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      stored <= {push_way, push_tag, push_write, push_addr, push_id, push_data, push_mask};
    end

    assign job[i] = stored;
    assign line_hits[i] = valid[i] & (job[i].addr[12:7] == query_line[12:7]) & ((job[i].tag == query_line[39:13]) | (job[i].addr[39:13] == query_line[39:13]));
  end

  assign line_match = |line_hits;

  // sectors still to read, lowest first
  assign head = job[head_pointer];
  assign head_sectors = sectors[head_pointer];
  assign next_onehot = head_sectors & (~head_sectors + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= 2'd0;
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
    end else begin
      if (push) begin
        valid[tail_pointer] <= 1'b1;
        tail_pointer <= ~tail_pointer;
      end
      if (advance && head_last) begin
        valid[head_pointer] <= 1'b0;
        head_pointer <= ~head_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      sectors[tail_pointer] <= push_sectors;
    end
    if (advance) begin
      sectors[head_pointer] <= head_sectors & ~next_onehot;
    end
  end

  // head fields
  assign head_valid = valid[head_pointer];
  assign head_set = head.addr[12:7];
  assign head_way = head.way;
  assign head_tag = head.tag;
  assign head_sector = {next_onehot[3] | next_onehot[2], next_onehot[3] | next_onehot[1]};
  assign head_last = head_sectors == next_onehot;
  assign head_write = head.write;
  assign head_addr = head.addr;
  assign head_id = head.id;
  assign head_data = head.data;
  assign head_mask = head.mask;

endmodule

module credit_fifo #(
  parameter int WIDTH = 8,
  parameter int SLOTS = 1,
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1)
) (
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // reservations at issue, returns at T
  input  logic [COUNT_WIDTH-1:0]      reserve,
  input  logic [COUNT_WIDTH-1:0]      unreserve,
  output logic [SLOTS-1:0]            credit,

  // up to SLOTS entries a cycle, slot 0 first
  input  logic [COUNT_WIDTH-1:0]      push,
  input  logic [SLOTS-1:0][WIDTH-1:0] push_entry,

  // output register
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [WIDTH-1:0]            out_entry
);

  // the output register is one of the eight entries, the queue holds the rest
  localparam int ENTRIES = 8;
  localparam int QUEUE_ENTRIES = ENTRIES - 1;

  logic [QUEUE_ENTRIES-1:0][WIDTH-1:0] queue;
  logic [QUEUE_ENTRIES-1:0]            queue_clk;
  logic [QUEUE_ENTRIES-1:0]            queue_load;
  logic [QUEUE_ENTRIES-1:0]            take_first;
  logic [WIDTH-1:0]                    queue_head;
  logic [2:0]                          read_pointer;
  logic [2:0]                          write_pointer;
  logic [2:0]                          second_pointer;
  logic [2:0]                          queue_count;
  logic                                queue_empty;
  logic                                queue_read;
  logic [1:0]                          pushes;
  logic [1:0]                          queue_writes;
  logic                                bypass;
  logic                                pop;
  logic                                output_free;
  logic                                output_load;
  logic                                output_clk;
  logic [3:0]                          used;
  logic [3:0]                          used_next;

  assign pushes = 2'(push);
  assign pop = out_valid & out_ready;
  assign output_free = ~out_valid | pop;
  assign queue_empty = queue_count == 3'd0;
  assign queue_read = output_free & ~queue_empty;

  // slot 0 goes straight to the output register when nothing is ahead of it
  assign bypass = output_free & queue_empty & (pushes != 2'd0);
  assign queue_writes = pushes - 2'(bypass);
  assign output_load = output_free & (~queue_empty | (pushes != 2'd0));

  // pointers and occupancy
  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    next_pointer = (pointer == 3'(QUEUE_ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign second_pointer = next_pointer(write_pointer);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      out_valid <= ~output_free | ~queue_empty | (pushes != 2'd0);
      if (queue_read) begin
        read_pointer <= next_pointer(read_pointer);
      end
      if (queue_writes == 2'd1) begin
        write_pointer <= second_pointer;
      end
      if (queue_writes == 2'd2) begin
        write_pointer <= next_pointer(second_pointer);
      end
      queue_count <= queue_count + 3'(queue_writes) - 3'(queue_read);
    end
  end

  // queue entries: the first write takes slot 0, or the last slot after a bypass
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign queue_load[entry] = ((queue_writes != 2'd0) & (write_pointer == entry)) | ((queue_writes == 2'd2) & (second_pointer == entry));
    assign take_first[entry] = (write_pointer == entry) & ~bypass;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      stored <= take_first[entry] ? push_entry[0] : push_entry[SLOTS-1];
    end

    assign queue[entry] = stored;
  end

  // queue head
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      if (read_pointer == 3'(entry)) begin
        queue_head = queue[entry];
      end
    end
  end

  // output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_entry <= queue_empty ? push_entry[0] : queue_head;
  end

  // entries in use or reserved, a push turns reservations into entries
  assign used_next = used + 4'(reserve) - 4'(unreserve) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      used <= '0;
      credit <= '1;
    end else begin
      used <= used_next;
      for (int free = 0; free < SLOTS; free++) begin
        credit[free] <= used_next < 4'(ENTRIES - free);
      end
    end
  end

  no_overbooking: assert property (@(posedge clk) disable iff (!rst_sync_n) used <= 4'(ENTRIES));
  push_reserved: assert property (@(posedge clk) disable iff (!rst_sync_n) 4'(out_valid) + 4'(queue_count) <= used);
  push_count: assert property (@(posedge clk) disable iff (!rst_sync_n) pushes <= 2'(SLOTS));

endmodule

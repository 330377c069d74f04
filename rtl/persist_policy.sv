module persist_policy (
  input  logic             ctl_clk,
  input  logic [39:7]      line,
  input  logic [3:0][27:0] window_base,
  input  logic [3:0][27:0] window_size,
  input  logic [3:0][7:0]  window_ratio,
  input  logic [3:0]       window_enable,
  output logic             qualify
);

  logic [3:0][27:0] base;
  logic [3:0][28:0] limit;
  logic [7:0]       hash;
  logic [27:0]      page;
  logic [3:0]       in_window;
  logic [3:0]       under_ratio;

  // base and end of each window are copied on the control clock, so the sum
  // has a control cycle and stays off the issue path. Both copies change
  // together one control cycle after a write, so a request sees the old or
  // the new window.
  always_ff @(posedge ctl_clk) begin
    for (int i = 0; i < 4; i++) begin
      base[i] <= window_base[i];
      limit[i] <= {1'b0, window_base[i]} + {1'b0, window_size[i]};
    end
  end

  // hash of the 33-bit line address
  assign hash = line[14:7] ^ line[22:15] ^ line[30:23] ^ line[38:31] ^ {7'd0, line[39]};

  // window match, the end one bit wider so a window can reach the top of memory
  assign page = line[39:12];

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign in_window[i] = window_enable[i] & (page >= base[i]) & ({1'b0, page} < limit[i]);
    assign under_ratio[i] = hash < window_ratio[i];
  end

  assign qualify = |(in_window & under_ratio);

endmodule

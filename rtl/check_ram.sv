module check_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [10:0]  addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata
);

  logic macro_enable;

  // no access while shifting
  assign macro_enable = enable & ~scan_en;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

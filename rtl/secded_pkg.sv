package secded_pkg;

  // columns of the data bits in the Hsiao (72,64) code: the 56 bytes of weight
  // three in increasing order for bits 0 to 55, then the first 8 of weight five
  localparam logic [7:0] DataColumn [64] = '{
    8'h07, 8'h0b, 8'h0d, 8'h0e, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1a, 8'h1c, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2a, 8'h2c,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4a, 8'h4c, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8a,
    8'h8c, 8'h91, 8'h92, 8'h94, 8'h98, 8'ha1, 8'ha2, 8'ha4,
    8'ha8, 8'hb0, 8'hc1, 8'hc2, 8'hc4, 8'hc8, 8'hd0, 8'he0,
    8'h1f, 8'h2f, 8'h37, 8'h3b, 8'h3d, 8'h3e, 8'h4f, 8'h57
  };

  function automatic logic [7:0] data_column(input int index);
    return DataColumn[index];
  endfunction

endpackage

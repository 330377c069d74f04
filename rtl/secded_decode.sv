module secded_decode
  import secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        uncorrectable
);

  logic [7:0]  code;
  logic [7:0]  syndrome;
  logic [63:0] data_error;
  logic [7:0]  check_error;

  secded_encode u_encode (
    .data (data),
    .code (code)
  );

  assign syndrome = check ^ code;

  for (genvar index = 0; index < 64; index++) begin : g_data_error
    assign data_error[index] = syndrome == data_column(index);
  end

  for (genvar index = 0; index < 8; index++) begin : g_check_error
    assign check_error[index] = syndrome == 8'(1 << index);
  end

  assign corrected = data ^ data_error;
  assign single_error = |{data_error, check_error};
  assign uncorrectable = (syndrome != 8'h00) & ~single_error;

endmodule

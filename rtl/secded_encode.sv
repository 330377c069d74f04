module secded_encode
  import secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  code
);

  always_comb begin
    code = '0;
    for (int index = 0; index < 64; index++) begin
      if (data[index]) begin
        code = code ^ data_column(index);
      end
    end
  end

endmodule

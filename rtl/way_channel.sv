module way_channel (
  input  logic [3:0][255:0] read_data,
  input  logic [1:0]        select,
  output logic [255:0]      selected
);

  always_comb begin
    case (select)
      2'd0: selected = read_data[0];
      2'd1: selected = read_data[1];
      2'd2: selected = read_data[2];
      default: selected = read_data[3];
    endcase
  end

endmodule

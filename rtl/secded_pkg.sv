package secded_pkg;

  // column of a data bit in the Hsiao (72,64) code, the weight-3 bytes in
  // increasing order for bits 0 to 55, then the weight-5 bytes
  function automatic logic [7:0] data_column(input int index);
    int weight;
    int rank;
    int seen;
    int ones;
    logic [7:0] column;
    weight = (index < 56) ? 3 : 5;
    rank = (index < 56) ? index : index - 56;
    seen = 0;
    column = '0;
    for (int value = 0; value < 256; value++) begin
      ones = 0;
      for (int position = 0; position < 8; position++) begin
        ones += (value >> position) & 1;
      end
      if (ones == weight) begin
        if (seen == rank) begin
          column = 8'(value);
        end
        seen++;
      end
    end
    return column;
  endfunction

endpackage

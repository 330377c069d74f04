module data_path (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   ctl_rst_sync_n,
  input  logic                   scan_en,

  // operation at D
  input  logic                   d_valid,
  input  logic                   d_access,
  input  logic                   d_access_write,
  input  logic [2:0]             d_way,
  input  logic [5:0]             d_set,
  input  logic [1:0]             d_sector,
  input  logic                   d_rsp,
  input  logic                   d_rsp_data,
  input  logic [7:0]             d_id,
  input  logic                   d_fill,
  input  logic                   d_fill_err,
  input  logic                   d_merge,
  input  logic                   d_evict,
  input  logic [39:5]            d_evict_addr,
  input  logic                   d_miss,
  input  logic                   d_miss_kind,
  input  logic [39:5]            d_miss_addr,
  input  logic [255:0]           d_data,
  input  logic [31:0]            d_mask,
  input  logic [3:0]             d_poison,

  // write-back buffer head
  output logic                   wb_valid,
  output logic [2:0]             wb_way,
  output logic [5:0]             wb_set,
  output logic [1:0]             wb_sector,
  output logic [255:0]           wb_data,
  output logic [3:0]             wb_poison,
  input  logic                   wb_issue,

  // error injection
  input  logic                   inject_arm,
  input  logic                   inject_cancel,
  input  logic [6:0]             inject_first_bit,
  input  logic                   inject_first_enable,
  input  logic [6:0]             inject_second_bit,
  input  logic                   inject_second_enable,
  input  logic [1:0]             inject_word,
  output logic                   inject_armed,

  // response entry
  output logic                   rsp_push,
  output logic [255:0]           rsp_data,
  output logic [7:0]             rsp_id,
  output logic [1:0]             rsp_err,

  // miss entries, evict first
  output logic [1:0]             miss_push,
  output logic [1:0][1:0]        miss_kind,
  output logic [1:0][39:5]       miss_addr,
  output logic [1:0][2:0]        miss_way,
  output logic [1:0][7:0]        miss_id,
  output logic [1:0][255:0]      miss_data,
  output logic [1:0][31:0]       miss_mask,
  output logic [1:0]             miss_err
);

  localparam logic [1:0] EvictKind = 2'd2;

  // D: macro access
  logic                 access;
  logic                 sector_write;
  logic [7:0]           data_enable;
  logic [255:0]         data_write;
  logic [7:0][255:0]    data_read;
  logic [38:0]          check_write;
  logic [38:0]          check_read;
  logic [3:0][7:0]      write_code;
  logic [3:0]           write_poison;

  // injection
  logic [71:0]          inject_position;
  logic [71:0]          armed_position;
  logic [3:0]           armed_word;
  logic [3:0][71:0]     flip;

  // E: registered at edge 3
  logic                 e_valid;
  logic                 e_read;
  logic                 e_rsp;
  logic                 e_merge;
  logic                 e_evict;
  logic                 e_miss;
  logic                 e_carry;
  logic                 e_rsp_data;
  logic                 e_fill;
  logic                 e_fill_err;
  logic [2:0]           e_way;
  logic [5:0]           e_set;
  logic [1:0]           e_sector;
  logic [7:0]           e_id;
  logic [39:5]          e_evict_addr;
  logic                 e_miss_kind;
  logic [39:5]          e_miss_addr;
  logic [31:0]          e_mask;
  logic [255:0]         e_data;
  logic                 e_payload_clk;
  logic                 e_data_clk;
  logic [1:0][255:0]    channel_data;

  // C: registered at edge 4
  logic                 c_read;
  logic                 c_rsp;
  logic                 c_merge;
  logic                 c_evict;
  logic                 c_miss;
  logic                 c_rsp_data;
  logic                 c_fill;
  logic                 c_fill_err;
  logic [2:0]           c_way;
  logic [5:0]           c_set;
  logic [1:0]           c_sector;
  logic [7:0]           c_id;
  logic [39:5]          c_evict_addr;
  logic                 c_miss_kind;
  logic [39:5]          c_miss_addr;
  logic [31:0]          c_mask;
  logic [255:0]         c_data;
  logic [255:0]         c_read_data;
  logic [31:0]          c_check;
  logic                 c_payload_clk;
  logic                 c_data_clk;
  logic                 c_read_clk;

  // C: decode and merge
  logic [255:0]         corrected;
  logic [3:0]           word_corrected;
  logic [3:0]           word_uncorrectable;
  logic [3:0]           word_full;
  logic [3:0]           word_used;
  logic [255:0]         merged;
  logic [3:0]           merge_poison;
  logic [1:0]           read_err;

  assign access = d_valid & d_access;
  assign sector_write = access & d_access_write;

  // the injection is held as a one-hot position and an armed flag per word,
  // so the flip costs one gate on the write data on its way to the array.
  // Positions 0 to 63 are data bits and 64 to 71 check bits.
  for (genvar position = 0; position < 72; position++) begin : g_position
    assign inject_position[position] = (inject_first_enable & (inject_first_bit == position)) | (inject_second_enable & (inject_second_bit == position));
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      armed_position <= inject_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !ctl_rst_sync_n) begin
      armed_word <= '0;
    end else if (inject_arm) begin
      armed_word <= 4'b0001 << inject_word;
    end else if (inject_cancel || sector_write) begin
      armed_word <= '0;
    end
  end

  assign inject_armed = |armed_word;

  for (genvar word = 0; word < 4; word++) begin : g_flip
    assign flip[word] = armed_position & {72{armed_word[word]}};
  end

  // check bits of the written sector, poison code where asked
  assign write_poison = d_poison | {4{d_fill & d_fill_err}};

  for (genvar word = 0; word < 4; word++) begin : g_encode
    secded_encode u_encode (
      .data (d_data[64*word +: 64]),
      .code (write_code[word])
    );

    assign data_write[64*word +: 64] = d_data[64*word +: 64] ^ flip[word][63:0];
    assign check_write[8*word +: 8] = write_code[word] ^ {6'b0, write_poison[word], write_poison[word]} ^ flip[word][71:64];
  end

  assign check_write[38:32] = '0;

  // one data macro per way
  for (genvar way = 0; way < 8; way++) begin : g_way_enable
    assign data_enable[way] = access & (d_way == way);
  end

  data_ram u_data_ram_0 (.clk(clk), .scan_en(scan_en), .enable(data_enable[0]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[0]));
  data_ram u_data_ram_1 (.clk(clk), .scan_en(scan_en), .enable(data_enable[1]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[1]));
  data_ram u_data_ram_2 (.clk(clk), .scan_en(scan_en), .enable(data_enable[2]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[2]));
  data_ram u_data_ram_3 (.clk(clk), .scan_en(scan_en), .enable(data_enable[3]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[3]));
  data_ram u_data_ram_4 (.clk(clk), .scan_en(scan_en), .enable(data_enable[4]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[4]));
  data_ram u_data_ram_5 (.clk(clk), .scan_en(scan_en), .enable(data_enable[5]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[5]));
  data_ram u_data_ram_6 (.clk(clk), .scan_en(scan_en), .enable(data_enable[6]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[6]));
  data_ram u_data_ram_7 (.clk(clk), .scan_en(scan_en), .enable(data_enable[7]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[7]));

  check_ram u_check_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access),
    .write   (d_access_write),
    .addr    ({d_way, d_set, d_sector}),
    .wdata   (check_write),
    .rdata   (check_read)
  );

  // E: operation flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      e_valid <= 1'b0;
      e_read <= 1'b0;
      e_rsp <= 1'b0;
      e_merge <= 1'b0;
      e_evict <= 1'b0;
      e_miss <= 1'b0;
      e_carry <= 1'b0;
    end else begin
      e_valid <= d_valid;
      e_read <= access & ~d_access_write;
      e_rsp <= d_valid & d_rsp;
      e_merge <= d_valid & d_merge;
      e_evict <= d_valid & d_evict;
      e_miss <= d_valid & d_miss;
      e_carry <= d_valid & (d_fill | d_merge | d_miss);
    end
  end

  // E: payload
  clock_gate u_e_payload_gate (
    .clk         (clk),
    .enable      (d_valid),
    .test_enable (scan_en),
    .gated_clk   (e_payload_clk)
  );

  always_ff @(posedge e_payload_clk) begin
    e_rsp_data <= d_rsp_data;
    e_fill <= d_fill;
    e_fill_err <= d_fill_err;
    e_way <= d_way;
    e_set <= d_set;
    e_sector <= d_sector;
    e_id <= d_id;
    e_evict_addr <= d_evict_addr;
    e_miss_kind <= d_miss_kind;
    e_miss_addr <= d_miss_addr;
    e_mask <= d_mask;
  end

  clock_gate u_e_data_gate (
    .clk         (clk),
    .enable      (d_valid & (d_fill | d_merge | d_miss)),
    .test_enable (scan_en),
    .gated_clk   (e_data_clk)
  );

  always_ff @(posedge e_data_clk) begin
    e_data <= d_data;
  end

  // E: way mux, one 4:1 stage per macro channel, then 2:1 at the array
  way_channel u_channel_0 (
    .read_data (data_read[3:0]),
    .select    (e_way[1:0]),
    .selected  (channel_data[0])
  );

  way_channel u_channel_1 (
    .read_data (data_read[7:4]),
    .select    (e_way[1:0]),
    .selected  (channel_data[1])
  );

  // C: operation flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      c_read <= 1'b0;
      c_rsp <= 1'b0;
      c_merge <= 1'b0;
      c_evict <= 1'b0;
      c_miss <= 1'b0;
    end else begin
      c_read <= e_read;
      c_rsp <= e_rsp;
      c_merge <= e_merge;
      c_evict <= e_evict;
      c_miss <= e_miss;
    end
  end

  // C: payload
  clock_gate u_c_payload_gate (
    .clk         (clk),
    .enable      (e_valid),
    .test_enable (scan_en),
    .gated_clk   (c_payload_clk)
  );

  always_ff @(posedge c_payload_clk) begin
    c_rsp_data <= e_rsp_data;
    c_fill <= e_fill;
    c_fill_err <= e_fill_err;
    c_way <= e_way;
    c_set <= e_set;
    c_sector <= e_sector;
    c_id <= e_id;
    c_evict_addr <= e_evict_addr;
    c_miss_kind <= e_miss_kind;
    c_miss_addr <= e_miss_addr;
    c_mask <= e_mask;
  end

  clock_gate u_c_data_gate (
    .clk         (clk),
    .enable      (e_carry),
    .test_enable (scan_en),
    .gated_clk   (c_data_clk)
  );

  always_ff @(posedge c_data_clk) begin
    c_data <= e_data;
  end

  clock_gate u_c_read_gate (
    .clk         (clk),
    .enable      (e_read),
    .test_enable (scan_en),
    .gated_clk   (c_read_clk)
  );

  always_ff @(posedge c_read_clk) begin
    c_read_data <= e_way[2] ? channel_data[1] : channel_data[0];
    c_check <= check_read[31:0];
  end

  // C: decode and correct each word
  for (genvar word = 0; word < 4; word++) begin : g_decode
    secded_decode u_decode (
      .data          (c_read_data[64*word +: 64]),
      .check         (c_check[8*word +: 8]),
      .corrected     (corrected[64*word +: 64]),
      .single_error  (word_corrected[word]),
      .uncorrectable (word_uncorrectable[word])
    );

    assign word_full[word] = &c_mask[8*word +: 8];
  end

  // C: byte merge of a partial write
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_merge
    assign merged[8*byte_index +: 8] = c_mask[byte_index] ? c_data[8*byte_index +: 8] : corrected[8*byte_index +: 8];
  end

  // a word that the mask does not fully cover keeps its uncorrectable error
  assign merge_poison = word_uncorrectable & ~word_full;
  assign word_used = c_merge ? ~word_full : 4'hf;
  assign read_err = {|(word_uncorrectable & word_used), |(word_corrected & word_used)};

  // C: response entry
  assign rsp_push = c_rsp;
  assign rsp_id = c_id;
  assign rsp_data = c_rsp_data ? (c_fill ? c_data : corrected) : '0;
  assign rsp_err = c_fill ? {c_fill_err, 1'b0} : (c_read ? read_err : 2'b00);

  // C: miss entries, the evict ahead of the miss that rides on it
  assign miss_push = {c_evict & c_miss, c_evict ^ c_miss};

  assign miss_kind[0] = c_evict ? EvictKind : {1'b0, c_miss_kind};
  assign miss_addr[0] = c_evict ? c_evict_addr : c_miss_addr;
  assign miss_way[0] = c_way;
  assign miss_id[0] = c_evict ? 8'h00 : c_id;
  assign miss_data[0] = c_evict ? corrected : c_data;
  assign miss_mask[0] = c_evict ? 32'hffff_ffff : c_mask;
  assign miss_err[0] = c_evict & (|word_uncorrectable);

  assign miss_kind[1] = {1'b0, c_miss_kind};
  assign miss_addr[1] = c_miss_addr;
  assign miss_way[1] = c_way;
  assign miss_id[1] = c_id;
  assign miss_data[1] = c_data;
  assign miss_mask[1] = c_mask;
  assign miss_err[1] = 1'b0;

  // write-back buffer
  two_entry_fifo #(
    .WIDTH (271)
  ) u_wb_buffer (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .push       (c_merge),
    .push_data  ({c_way, c_set, c_sector, merged, merge_poison}),
    .pop        (wb_issue),
    .head_valid (wb_valid),
    .head_data  ({wb_way, wb_set, wb_sector, wb_data, wb_poison}),
    .full_next  ()
  );

endmodule

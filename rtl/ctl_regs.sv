module ctl_regs (
  input  logic             ctl_clk,
  input  logic             ctl_rst_sync_n,
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             core_rst_ctl_sync_n,

  // control port
  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [11:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [11:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  // control registers
  output logic [3:0][27:0] window_base,
  output logic [3:0][27:0] window_size,
  output logic [3:0][7:0]  window_ratio,
  output logic [3:0]       window_enable,
  output logic [9:0]       cap,
  output logic [6:0]       inject_first_bit,
  output logic             inject_first_enable,
  output logic [6:0]       inject_second_bit,
  output logic             inject_second_enable,
  output logic [1:0]       inject_word,

  // core-domain strobes
  output logic             walk_command,
  output logic             cap_write,
  output logic             inject_arm,
  output logic             inject_cancel,
  output logic             overlap_clear,

  // core-domain status
  input  logic [9:0]       count,
  input  logic             walk_busy,
  input  logic             clearing,
  input  logic             overlap_q,
  input  logic             inject_armed
);

  localparam int EVENTS = 5;
  localparam int WALK_EVENT = 0;
  localparam int CAP_EVENT = 1;
  localparam int ARM_EVENT = 2;
  localparam int CANCEL_EVENT = 3;
  localparam int OVERLAP_EVENT = 4;

  logic               open_for_access;
  logic               write_ready;
  logic               write_accept;
  logic               read_ready;
  logic               read_accept;
  logic               write_valid;
  logic               read_valid;
  logic [31:0]        read_data;
  logic [31:0]        read_word;
  logic [9:0]         write_index;
  logic [9:0]         read_index;
  logic [27:0]        byte_enable;
  logic [EVENTS-1:0]  event_write;
  logic [EVENTS-1:0]  event_toggle;
  logic [EVENTS-1:0]  event_copy;
  logic [EVENTS-1:0]  event_strobe;
  logic [3:0]         window_write;
  logic [3:0]         window_read;
  logic               status_write;
  logic               cap_register_write;
  logic               command_write;
  logic               inject_write;

  // no transfer while either domain is in reset or the clearing walk runs
  assign open_for_access = core_rst_ctl_sync_n & ~clearing;

  // write channel: address and data are taken together, one edge after both are seen
  assign write_accept = axil_awready & axil_awvalid & axil_wvalid;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_sync_n) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_ready <= ~write_ready & ~write_valid & axil_awvalid & axil_wvalid & open_for_access;
      if (write_accept) begin
        write_valid <= 1'b1;
      end else if (axil_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  // read channel
  assign read_accept = axil_arready & axil_arvalid;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_sync_n) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & ~read_valid & axil_arvalid & open_for_access;
      if (read_accept) begin
        read_valid <= 1'b1;
      end else if (axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_accept) begin
      read_data <= read_word;
    end
  end

  // ready falls with either reset as it asserts
  assign axil_awready = write_ready & ctl_rst_sync_n & core_rst_ctl_sync_n;
  assign axil_wready = write_ready & ctl_rst_sync_n & core_rst_ctl_sync_n;
  assign axil_arready = read_ready & ctl_rst_sync_n & core_rst_ctl_sync_n;
  assign axil_bvalid = write_valid & ctl_rst_sync_n;
  assign axil_rvalid = read_valid & ctl_rst_sync_n;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;
  assign axil_rdata = read_data;

  // address decode
  assign write_index = axil_awaddr[11:2];
  assign read_index = axil_araddr[11:2];

  assign status_write = write_accept & (write_index == 10'h000);
  assign cap_register_write = write_accept & (write_index == 10'h001);
  assign command_write = write_accept & (write_index == 10'h002);
  assign inject_write = write_accept & (write_index == 10'h003);

  for (genvar window = 0; window < 4; window++) begin : g_window_decode
    assign window_write[window] = write_accept & (write_index[9:2] == 8'(window + 1));
    assign window_read[window] = read_index[9:2] == 8'(window + 1);
  end

  for (genvar bit_index = 0; bit_index < 28; bit_index++) begin : g_byte_enable
    assign byte_enable[bit_index] = axil_wstrb[bit_index / 8];
  end

  // control registers, written bytewise
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_sync_n) begin
      window_base <= '0;
      window_size <= '0;
      window_ratio <= '0;
      window_enable <= '0;
      cap <= 10'd512;
      inject_first_bit <= '0;
      inject_first_enable <= 1'b0;
      inject_second_bit <= '0;
      inject_second_enable <= 1'b0;
      inject_word <= '0;
    end else begin
      for (int window = 0; window < 4; window++) begin
        if (window_write[window] && (write_index[1:0] == 2'd0)) begin
          window_base[window] <= (window_base[window] & ~byte_enable[27:0]) | (axil_wdata[27:0] & byte_enable[27:0]);
        end
        if (window_write[window] && (write_index[1:0] == 2'd1)) begin
          window_size[window] <= (window_size[window] & ~byte_enable[27:0]) | (axil_wdata[27:0] & byte_enable[27:0]);
        end
        if (window_write[window] && (write_index[1:0] == 2'd2) && axil_wstrb[0]) begin
          window_ratio[window] <= axil_wdata[7:0];
        end
        if (window_write[window] && (write_index[1:0] == 2'd2) && axil_wstrb[3]) begin
          window_enable[window] <= axil_wdata[31];
        end
      end
      if (cap_register_write) begin
        cap <= (cap & ~byte_enable[9:0]) | (axil_wdata[9:0] & byte_enable[9:0]);
      end
      if (inject_write && axil_wstrb[0]) begin
        inject_first_bit <= axil_wdata[6:0];
        inject_first_enable <= axil_wdata[7];
      end
      if (inject_write && axil_wstrb[1]) begin
        inject_second_bit <= axil_wdata[14:8];
        inject_second_enable <= axil_wdata[15];
      end
      if (inject_write && axil_wstrb[2]) begin
        inject_word <= axil_wdata[17:16];
      end
    end
  end

  // read mux
  always_comb begin
    read_word = '0;
    case (read_index)
      10'h000: read_word = {13'b0, clearing, overlap_q, walk_busy, 6'b0, count};
      10'h001: read_word = {22'b0, cap};
      10'h003: read_word = {inject_armed, 13'b0, inject_word, inject_second_enable, inject_second_bit, inject_first_enable, inject_first_bit};
      default: read_word = '0;
    endcase
    for (int window = 0; window < 4; window++) begin
      if (window_read[window] && (read_index[1:0] == 2'd0)) begin
        read_word = {4'b0, window_base[window]};
      end
      if (window_read[window] && (read_index[1:0] == 2'd1)) begin
        read_word = {4'b0, window_size[window]};
      end
      if (window_read[window] && (read_index[1:0] == 2'd2)) begin
        read_word = {window_enable[window], 23'b0, window_ratio[window]};
      end
    end
  end

  // events that the core domain sees as strobes
  assign event_write[WALK_EVENT] = command_write & axil_wstrb[0] & axil_wdata[0];
  assign event_write[CAP_EVENT] = cap_register_write & (axil_wstrb[0] | axil_wstrb[1]);
  assign event_write[ARM_EVENT] = inject_write & axil_wstrb[3] & axil_wdata[31];
  assign event_write[CANCEL_EVENT] = inject_write & axil_wstrb[3] & ~axil_wdata[31];
  assign event_write[OVERLAP_EVENT] = status_write & axil_wstrb[2] & axil_wdata[17];

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_sync_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_write;
    end
  end

  // the copy follows the toggle in every cycle, so an event is seen for one
  // core cycle. During either reset that cycle is masked and the event is lost.
  always_ff @(posedge clk) begin
    event_copy <= event_toggle;
  end

  assign event_strobe = (event_toggle ^ event_copy) & {EVENTS{rst_sync_n & ctl_rst_sync_n}};

  assign walk_command = event_strobe[WALK_EVENT];
  assign cap_write = event_strobe[CAP_EVENT];
  assign inject_arm = event_strobe[ARM_EVENT];
  assign inject_cancel = event_strobe[CANCEL_EVENT];
  assign overlap_clear = event_strobe[OVERLAP_EVENT];

endmodule

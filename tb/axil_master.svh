class axil_master;

  virtual l2_slice_if vif;
  int response_delay_max;
  bit write_accepted;
  bit busy;

  function new(virtual l2_slice_if vif);
    this.vif = vif;
  endfunction

  task run();
    forever begin
      @(negedge vif.ctl_rst_n);
      vif.axil_awvalid = 1'b0;
      vif.axil_wvalid = 1'b0;
      vif.axil_arvalid = 1'b0;
      vif.axil_bready = 1'b0;
      vif.axil_rready = 1'b0;
    end
  endtask

  // one transfer at a time, whoever calls
  task acquire();
    while (busy) @(posedge vif.ctl_clk);
    busy = 1'b1;
  endtask

  task write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit done);
    acquire();
    write_transfer(addr, data, strb, done);
    busy = 1'b0;
  endtask

  task read(bit [11:0] addr, output bit [31:0] data, output bit done);
    acquire();
    read_transfer(addr, data, done);
    busy = 1'b0;
  endtask

  // each transfer gives up when the control reset drops it
  task write_transfer(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit done);
    done = 1'b0;
    write_accepted = 1'b0;
    @(posedge vif.ctl_clk);
    if (vif.ctl_rst_n !== 1'b1) return;
    vif.axil_awvalid <= 1'b1;
    vif.axil_awaddr <= addr;
    vif.axil_wvalid <= 1'b1;
    vif.axil_wdata <= data;
    vif.axil_wstrb <= strb;
    forever begin
      @(posedge vif.ctl_clk);
      if (vif.ctl_rst_n !== 1'b1) return;
      if (vif.axil_awready !== vif.axil_wready)
        bench_error("axil_awready and axil_wready differ while both valids are high");
      if (vif.axil_awready === 1'b1 && vif.axil_wready === 1'b1) break;
    end
    write_accepted = 1'b1;
    trace($sformatf("register write %h accepted", addr));
    vif.axil_awvalid <= 1'b0;
    vif.axil_wvalid <= 1'b0;
    repeat ($urandom_range(response_delay_max)) begin
      @(posedge vif.ctl_clk);
      if (vif.ctl_rst_n !== 1'b1) return;
    end
    vif.axil_bready <= 1'b1;
    forever begin
      @(posedge vif.ctl_clk);
      if (vif.ctl_rst_n !== 1'b1) return;
      if (vif.axil_bvalid === 1'b1) break;
    end
    if (vif.axil_bresp !== 2'b00) bench_error($sformatf("write of %h answered with bresp %b", addr, vif.axil_bresp));
    vif.axil_bready <= 1'b0;
    done = 1'b1;
  endtask

  task read_transfer(bit [11:0] addr, output bit [31:0] data, output bit done);
    done = 1'b0;
    data = 32'b0;
    @(posedge vif.ctl_clk);
    if (vif.ctl_rst_n !== 1'b1) return;
    vif.axil_arvalid <= 1'b1;
    vif.axil_araddr <= addr;
    forever begin
      @(posedge vif.ctl_clk);
      if (vif.ctl_rst_n !== 1'b1) return;
      if (vif.axil_arready === 1'b1) break;
    end
    vif.axil_arvalid <= 1'b0;
    repeat ($urandom_range(response_delay_max)) begin
      @(posedge vif.ctl_clk);
      if (vif.ctl_rst_n !== 1'b1) return;
    end
    vif.axil_rready <= 1'b1;
    forever begin
      @(posedge vif.ctl_clk);
      if (vif.ctl_rst_n !== 1'b1) return;
      if (vif.axil_rvalid === 1'b1) break;
    end
    data = vif.axil_rdata;
    if (vif.axil_rresp !== 2'b00) bench_error($sformatf("read of %h answered with rresp %b", addr, vif.axil_rresp));
    vif.axil_rready <= 1'b0;
    done = 1'b1;
  endtask

endclass

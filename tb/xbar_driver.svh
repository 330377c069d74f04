class xbar_driver;

  virtual l2_slice_if vif;
  l2_ref_model model;
  request_t pending [$];
  request_t current;
  bit driving;
  int gap_percent;
  longint accepted;
  longint last_accept_cycle;

  function new(virtual l2_slice_if vif, l2_ref_model model);
    this.vif = vif;
    this.model = model;
  endfunction

  function void push(bit write, bit [39:0] addr, bit [255:0] data, bit [31:0] mask);
    request_t request;
    request.write = write;
    request.addr = {addr[39:5], 5'b0};
    request.data = write ? data : 256'b0;
    request.mask = write ? mask : 32'b0;
    request.id = 8'd0;
    pending.push_back(request);
  endfunction

  function bit idle();
    return pending.size() == 0 && !driving;
  endfunction

  // the crossbar shares the core reset, so everything it holds is dropped
  function void drop();
    if (driving) model.release_id(current.id);
    driving = 1'b0;
    pending.delete();
  endfunction

  task run();
    fork
      forever begin
        @(negedge vif.rst_n);
        vif.xbar_req_valid = 1'b0;
        drop();
      end
    join_none
    forever begin
      @(posedge vif.clk);
      step();
    end
  endtask

  // read data and mask, and address bits 4:0, are driven with noise the slice must ignore
  task step();
    if (vif.rst_n !== 1'b1) begin
      vif.xbar_req_valid <= 1'b0;
      return;
    end
    if (driving && vif.xbar_req_ready === 1'b1) begin
      trace($sformatf("accept id %0d write %0d addr %h mask %h", current.id, current.write, current.addr, current.mask));
      model.accept(current, vif.cycle);
      accepted++;
      last_accept_cycle = vif.cycle;
      driving = 1'b0;
    end else if (driving && vif.xbar_req_ready !== 1'b0) begin
      bench_error("xbar_req_ready is unknown");
    end
    if (!driving && pending.size() > 0 && model.free_ids() > 0 && $urandom_range(99) >= gap_percent) begin
      current = pending.pop_front();
      current.id = model.allocate_id();
      vif.xbar_req_valid <= 1'b1;
      vif.xbar_req_write <= current.write;
      vif.xbar_req_addr <= {current.addr[39:5], 5'($urandom)};
      vif.xbar_req_data <= current.write ? current.data : random_sector();
      vif.xbar_req_mask <= current.write ? current.mask : $urandom;
      vif.xbar_req_id <= current.id;
      driving = 1'b1;
    end else if (!driving) begin
      vif.xbar_req_valid <= 1'b0;
    end
  endtask

endclass

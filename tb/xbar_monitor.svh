class xbar_monitor;

  virtual l2_slice_if vif;
  l2_ref_model model;
  int ready_percent;
  bit hold;
  bit ready_q;
  bit waiting;
  logic [255:0] held_data;
  logic [7:0] held_id;
  logic [1:0] held_err;
  longint responses;
  longint last_response_cycle;
  longint last_latency;
  longint read_hits;
  longint min_read_hit_latency;
  longint max_read_hit_latency;

  function new(virtual l2_slice_if vif, l2_ref_model model);
    this.vif = vif;
    this.model = model;
    ready_percent = 100;
    clear_latency();
  endfunction

  function void clear_latency();
    read_hits = 0;
    min_read_hit_latency = 1000000;
    max_read_hit_latency = 0;
  endfunction

  task run();
    forever begin
      @(posedge vif.clk);
      step();
    end
  endtask

  task step();
    bit was_write;
    if (vif.rst_n !== 1'b1) begin
      waiting = 1'b0;
    end else if (vif.xbar_rsp_valid === 1'b1) begin
      if (waiting && (vif.xbar_rsp_data !== held_data || vif.xbar_rsp_id !== held_id || vif.xbar_rsp_err !== held_err))
        bench_error("response changed before it was taken");
      if (ready_q) begin
        trace($sformatf("response id %0d err %b data %h", vif.xbar_rsp_id, vif.xbar_rsp_err, vif.xbar_rsp_data));
        was_write = 1'b0;
        if (model.outstanding.exists(vif.xbar_rsp_id)) was_write = model.outstanding[vif.xbar_rsp_id].write;
        last_latency = model.response(vif.xbar_rsp_id, vif.xbar_rsp_data, vif.xbar_rsp_err, vif.cycle);
        responses++;
        last_response_cycle = vif.cycle;
        if (model.last_hit && !was_write) begin
          read_hits++;
          if (last_latency < min_read_hit_latency) min_read_hit_latency = last_latency;
          if (last_latency > max_read_hit_latency) max_read_hit_latency = last_latency;
        end
        waiting = 1'b0;
      end else begin
        waiting = 1'b1;
        held_data = vif.xbar_rsp_data;
        held_id = vif.xbar_rsp_id;
        held_err = vif.xbar_rsp_err;
      end
    end else begin
      if (vif.xbar_rsp_valid !== 1'b0) bench_error("xbar_rsp_valid is unknown");
      else if (waiting) bench_error("xbar_rsp_valid fell before the response was taken");
      waiting = 1'b0;
    end
    ready_q = !hold && $urandom_range(99) < ready_percent;
    vif.xbar_rsp_ready <= ready_q;
  endtask

endclass

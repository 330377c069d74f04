--- a/rtl/ctl_regs.sv
+++ b/rtl/ctl_regs.sv
@@ -4,6 +4,7 @@
   input  logic             clk,
   input  logic             rst_sync_n,
   input  logic             core_rst_ctl_sync_n,
+  input  logic             scan_en,
 
   // control port
   input  logic             axil_awvalid,
@@ -35,6 +36,7 @@
   output logic [6:0]       inject_second_bit,
   output logic             inject_second_enable,
   output logic [1:0]       inject_word,
+  output logic             window_copy_load,
 
   // core-domain strobes
   output logic             walk_command,
@@ -80,6 +82,9 @@
   logic               cap_register_write;
   logic               command_write;
   logic               inject_write;
+  logic               read_clk;
+  logic               register_load;
+  logic               register_clk;
 
   // no transfer while either domain is in reset or the clearing walk runs
   assign open_for_access = core_rst_ctl_sync_n & ~clearing;
@@ -118,10 +123,15 @@
     end
   end
 
-  always_ff @(posedge ctl_clk) begin
-    if (read_accept) begin
-      read_data <= read_word;
-    end
+  clock_gate u_read_gate (
+    .clk         (ctl_clk),
+    .enable      (read_accept),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= read_word;
   end
 
   // ready falls with either reset as it asserts
@@ -153,7 +163,17 @@
   end
 
   // control registers, written bytewise
-  always_ff @(posedge ctl_clk) begin
+  // the gate also opens for the control reset, which these flops take only at a clock edge
+  assign register_load = (|window_write) | cap_register_write | inject_write | ~ctl_rst_sync_n;
+
+  clock_gate u_register_gate (
+    .clk         (ctl_clk),
+    .enable      (register_load),
+    .test_enable (scan_en),
+    .gated_clk   (register_clk)
+  );
+
+  always_ff @(posedge register_clk) begin
     if (!ctl_rst_sync_n) begin
       window_base <= '0;
       window_size <= '0;
@@ -197,6 +217,12 @@
     end
   end
 
+  // the window copies in persist_policy take base and size one control edge late, so they
+  // need to load only in the cycle after a base or size write or a reset cycle
+  always_ff @(posedge ctl_clk) begin
+    window_copy_load <= ~ctl_rst_sync_n | (|(window_write & {4{~write_index[1]}}));
+  end
+
   // read mux
   always_comb begin
     read_word = '0;
--- a/rtl/data_path.sv
+++ b/rtl/data_path.sv
@@ -66,10 +66,13 @@
 
   // D: macro access
   logic                 access;
+  logic                 sector_read;
   logic                 sector_write;
   logic [7:0]           data_enable;
   logic [255:0]         data_write;
   logic [7:0][255:0]    data_read;
+  logic [1:0]           channel_write;
+  logic [1:0][255:0]    channel_wdata;
   logic [38:0]          check_write;
   logic [38:0]          check_read;
   logic [3:0][7:0]      write_code;
@@ -80,6 +83,7 @@
   logic [71:0]          armed_position;
   logic [3:0]           armed_word;
   logic [3:0][71:0]     flip;
+  logic                 arm_clk;
 
   // E: registered at edge 3
   logic                 e_valid;
@@ -103,6 +107,8 @@
   logic [255:0]         e_data;
   logic                 e_payload_clk;
   logic                 e_data_clk;
+  logic                 e_read_channel;
+  logic [1:0][1:0]      e_channel_select;
   logic [1:0][255:0]    channel_data;
 
   // C: registered at edge 4
@@ -140,6 +146,7 @@
   logic [1:0]           read_err;
 
   assign access = d_valid & d_access;
+  assign sector_read = access & ~d_access_write;
   assign sector_write = access & d_access_write;
 
   // the injection is held as a one-hot position and an armed flag per word,
@@ -149,10 +156,15 @@
     assign inject_position[position] = (inject_first_enable & (inject_first_bit == position)) | (inject_second_enable & (inject_second_bit == position));
   end
 
-  always_ff @(posedge clk) begin
-    if (inject_arm) begin
-      armed_position <= inject_position;
-    end
+  clock_gate u_arm_gate (
+    .clk         (clk),
+    .enable      (inject_arm),
+    .test_enable (scan_en),
+    .gated_clk   (arm_clk)
+  );
+
+  always_ff @(posedge arm_clk) begin
+    armed_position <= inject_position;
   end
 
   always_ff @(posedge clk) begin
@@ -186,19 +198,27 @@
 
   assign check_write[38:32] = '0;
 
+  // each channel of four macros gets its own write data, held at zero unless one of its macros writes, so that
+  // the wires across the array switch only for a write and only on its own side
+  assign channel_write = {sector_write & d_way[2], sector_write & ~d_way[2]};
+
+  for (genvar channel = 0; channel < 2; channel++) begin : g_channel_write
+    assign channel_wdata[channel] = data_write & {256{channel_write[channel]}};
+  end
+
   // one data macro per way
   for (genvar way = 0; way < 8; way++) begin : g_way_enable
     assign data_enable[way] = access & (d_way == way);
   end
 
-  data_ram u_data_ram_0 (.clk(clk), .scan_en(scan_en), .enable(data_enable[0]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[0]));
-  data_ram u_data_ram_1 (.clk(clk), .scan_en(scan_en), .enable(data_enable[1]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[1]));
-  data_ram u_data_ram_2 (.clk(clk), .scan_en(scan_en), .enable(data_enable[2]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[2]));
-  data_ram u_data_ram_3 (.clk(clk), .scan_en(scan_en), .enable(data_enable[3]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[3]));
-  data_ram u_data_ram_4 (.clk(clk), .scan_en(scan_en), .enable(data_enable[4]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[4]));
-  data_ram u_data_ram_5 (.clk(clk), .scan_en(scan_en), .enable(data_enable[5]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[5]));
-  data_ram u_data_ram_6 (.clk(clk), .scan_en(scan_en), .enable(data_enable[6]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[6]));
-  data_ram u_data_ram_7 (.clk(clk), .scan_en(scan_en), .enable(data_enable[7]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(data_write), .rdata(data_read[7]));
+  data_ram u_data_ram_0 (.clk(clk), .scan_en(scan_en), .enable(data_enable[0]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[0]), .rdata(data_read[0]));
+  data_ram u_data_ram_1 (.clk(clk), .scan_en(scan_en), .enable(data_enable[1]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[0]), .rdata(data_read[1]));
+  data_ram u_data_ram_2 (.clk(clk), .scan_en(scan_en), .enable(data_enable[2]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[0]), .rdata(data_read[2]));
+  data_ram u_data_ram_3 (.clk(clk), .scan_en(scan_en), .enable(data_enable[3]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[0]), .rdata(data_read[3]));
+  data_ram u_data_ram_4 (.clk(clk), .scan_en(scan_en), .enable(data_enable[4]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[1]), .rdata(data_read[4]));
+  data_ram u_data_ram_5 (.clk(clk), .scan_en(scan_en), .enable(data_enable[5]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[1]), .rdata(data_read[5]));
+  data_ram u_data_ram_6 (.clk(clk), .scan_en(scan_en), .enable(data_enable[6]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[1]), .rdata(data_read[6]));
+  data_ram u_data_ram_7 (.clk(clk), .scan_en(scan_en), .enable(data_enable[7]), .write(d_access_write), .addr({d_set, d_sector}), .wdata(channel_wdata[1]), .rdata(data_read[7]));
 
   check_ram u_check_ram (
     .clk     (clk),
@@ -222,7 +242,7 @@
       e_carry <= 1'b0;
     end else begin
       e_valid <= d_valid;
-      e_read <= access & ~d_access_write;
+      e_read <= sector_read;
       e_rsp <= d_valid & d_rsp;
       e_merge <= d_valid & d_merge;
       e_evict <= d_valid & d_evict;
@@ -264,16 +284,26 @@
     e_data <= d_data;
   end
 
+  // E: way mux selects
+  // the selects load on reads only, and each channel's only on a read of its own ways, so that writes and
+  // reads of the other channel leave the mux and its long wires to c_read_data still
+  always_ff @(posedge clk) begin
+    if (sector_read) begin
+      e_read_channel <= d_way[2];
+      e_channel_select[d_way[2]] <= d_way[1:0];
+    end
+  end
+
   // E: way mux, one 4:1 stage per macro channel, then 2:1 at the array
   way_channel u_channel_0 (
     .read_data (data_read[3:0]),
-    .select    (e_way[1:0]),
+    .select    (e_channel_select[0]),
     .selected  (channel_data[0])
   );
 
   way_channel u_channel_1 (
     .read_data (data_read[7:4]),
-    .select    (e_way[1:0]),
+    .select    (e_channel_select[1]),
     .selected  (channel_data[1])
   );
 
@@ -335,7 +365,7 @@
   );
 
   always_ff @(posedge c_read_clk) begin
-    c_read_data <= e_way[2] ? channel_data[1] : channel_data[0];
+    c_read_data <= e_read_channel ? channel_data[1] : channel_data[0];
     c_check <= check_read[31:0];
   end
 
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -108,6 +108,7 @@
   logic [6:0]       inject_second_bit;
   logic             inject_second_enable;
   logic [1:0]       inject_word;
+  logic             window_copy_load;
   logic             walk_command;
   logic             cap_write;
   logic             inject_arm;
@@ -125,6 +126,7 @@
     .clk                  (clk),
     .rst_sync_n           (rst_sync_n),
     .core_rst_ctl_sync_n  (core_rst_ctl_sync_n),
+    .scan_en              (scan_en),
     .axil_awvalid         (axil_awvalid),
     .axil_awready         (axil_awready),
     .axil_awaddr          (axil_awaddr),
@@ -152,6 +154,7 @@
     .inject_second_bit    (inject_second_bit),
     .inject_second_enable (inject_second_enable),
     .inject_word          (inject_word),
+    .window_copy_load     (window_copy_load),
     .walk_command         (walk_command),
     .cap_write            (cap_write),
     .inject_arm           (inject_arm),
@@ -204,13 +207,15 @@
   logic        issue_qualify;
 
   persist_policy u_persist_policy (
-    .ctl_clk       (ctl_clk),
-    .line          (issue_line),
-    .window_base   (window_base),
-    .window_size   (window_size),
-    .window_ratio  (window_ratio),
-    .window_enable (window_enable),
-    .qualify       (issue_qualify)
+    .ctl_clk          (ctl_clk),
+    .scan_en          (scan_en),
+    .window_copy_load (window_copy_load),
+    .line             (issue_line),
+    .window_base      (window_base),
+    .window_size      (window_size),
+    .window_ratio     (window_ratio),
+    .window_enable    (window_enable),
+    .qualify          (issue_qualify)
   );
 
   // fill buffer
--- a/rtl/persist_policy.sv
+++ b/rtl/persist_policy.sv
@@ -1,5 +1,7 @@
 module persist_policy (
   input  logic             ctl_clk,
+  input  logic             scan_en,
+  input  logic             window_copy_load,
   input  logic [39:7]      line,
   input  logic [3:0][27:0] window_base,
   input  logic [3:0][27:0] window_size,
@@ -14,12 +16,22 @@
   logic [27:0]      page;
   logic [3:0]       in_window;
   logic [3:0]       under_ratio;
+  logic             copy_clk;
 
   // base and end of each window are copied on the control clock, so the sum
   // has a control cycle and stays off the issue path. Both copies change
   // together one control cycle after a write, so a request sees the old or
   // the new window.
-  always_ff @(posedge ctl_clk) begin
+  // the gate opens one control edge after each base or size write and each control reset
+  // cycle, the only edges at which a copy loaded in every cycle would change
+  clock_gate u_copy_gate (
+    .clk         (ctl_clk),
+    .enable      (window_copy_load),
+    .test_enable (scan_en),
+    .gated_clk   (copy_clk)
+  );
+
+  always_ff @(posedge copy_clk) begin
     for (int i = 0; i < 4; i++) begin
       base[i] <= window_base[i];
       limit[i] <= {1'b0, window_base[i]} + {1'b0, window_size[i]};
--- a/rtl/tag_pipe.sv
+++ b/rtl/tag_pipe.sv
@@ -234,6 +234,14 @@
   logic         data_clk;
   logic         tag_word_clk;
   logic         t_data_clk;
+  logic         t_address_load;
+  logic         t_address_clk;
+  logic         t_field_load;
+  logic         t_field_clk;
+  logic         forward_clk;
+  logic         d_field_load;
+  logic         d_field_clk;
+  logic         hold_clk;
   logic         d_wb;
   logic         d_tag_write;
   logic [7:0][26:0] d_tag_word;
@@ -353,23 +361,50 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // T address fields
+  // they hold while no access or evict read issues, since only an access (t_access) or an
+  // evict read (t_evict) at T reads them
+  assign t_address_load = issue_access | issue_evict;
+
+  clock_gate u_t_address_gate (
+    .clk         (clk),
+    .enable      (t_address_load),
+    .test_enable (scan_en),
+    .gated_clk   (t_address_clk)
+  );
+
+  always_ff @(posedge t_address_clk) begin
     t_write <= issue_write;
     t_full <= issue_full;
     t_addr <= issue_addr;
     // the tag compare has copies of its own, one for each pair of ways, away from the other loads of t_addr
     t_compare_tag <= {4{issue_addr[39:13]}};
+    t_evict_tag <= job_tag;
+    t_last <= job_last;
+    t_qualify <= issue_qualify;
+  end
+
+  // T operation fields
+  // they hold while nothing issues, since every reader at T is qualified by the operation there
+  // (t_state, t_evict or t_wb), and the register files take t_set only with their write enable
+  assign t_field_load = issue_state | issue_data;
+
+  clock_gate u_t_field_gate (
+    .clk         (clk),
+    .enable      (t_field_load),
+    .test_enable (scan_en),
+    .gated_clk   (t_field_clk)
+  );
+
+  always_ff @(posedge t_field_clk) begin
     t_set <= issue_set;
     t_sector <= issue_sector;
     t_sector_onehot <= 4'd1 << issue_sector;
     t_way <= issue_way;
     t_id <= issue_id;
     t_poison <= {4{wb_issue}} & wb_poison;
-    t_evict_tag <= job_tag;
-    t_last <= job_last;
     t_fill_dirty <= fill_dirty;
     t_fill_err <= fill_err;
-    t_qualify <= issue_qualify;
   end
 
   clock_gate u_t_data_gate (
@@ -539,7 +574,16 @@
   end
 
   // forward register
-  always_ff @(posedge clk) begin
+  // it loads only behind an operation at T that writes the state (t_state), because
+  // t_forward and t_tag_forward, which select it, are set only after such an operation
+  clock_gate u_forward_gate (
+    .clk         (clk),
+    .enable      (t_state),
+    .test_enable (scan_en),
+    .gated_clk   (forward_clk)
+  );
+
+  always_ff @(posedge forward_clk) begin
     forward_sector <= sector_next;
     forward_policy <= policy_next;
     forward_tag <= t_addr[39:13];
@@ -661,7 +705,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // D operation fields
+  // they hold while T has no operation for the data path, because data_path reads them only
+  // with d_valid, which is set only behind such an operation
+  assign d_field_load = t_access | t_evict | t_fill | t_wb;
+
+  clock_gate u_d_field_gate (
+    .clk         (clk),
+    .enable      (d_field_load),
+    .test_enable (scan_en),
+    .gated_clk   (d_field_clk)
+  );
+
+  always_ff @(posedge d_field_clk) begin
     d_way <= t_access ? (hit_any ? hit_way : victim_way) : t_way;
     d_set <= t_set;
     d_sector <= allocate ? first_dirty_sector : t_sector;
@@ -719,7 +775,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // a partial hit needs t_partial, a flop, which keeps the gate's enable off the tag compare
+  clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (t_partial),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (partial_hit) begin
       hold_set[hold_tail] <= t_set;
     end

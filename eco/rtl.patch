--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -4,6 +4,7 @@
   input  logic        rst_ring_n,
   input  logic        clk_core,
   input  logic        rst_core_n,
+  input  logic        por_core_n,
   input  logic        clk_meta,
   input  logic        rst_meta_n,
   input  logic        scan_en,
@@ -16,6 +17,7 @@
   input  logic [15:0] frame_errors,
   output logic        install_request,
   output logic        sample_enable,
+  output logic        raw_only,
   output logic        frame_errors_clear,
   input  logic [31:0] live [2],
   input  logic [15:0] free_errors,
@@ -23,9 +25,10 @@
   output logic        free_errors_clear
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h434D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h434D_0002;
 
   // Command bits toward the core domain
+  localparam int COMMAND_RAW     = 3;
   localparam int COMMAND_INSTALL = 2;
   localparam int COMMAND_CLEAR   = 1;
   localparam int COMMAND_ENABLE  = 0;
@@ -36,12 +39,14 @@
   logic        frame_target;
   logic [7:0]  frame_register;
   logic        write_lsb;
+  logic        write_raw_only;             // data bit 1, CTRL.raw_only
   logic        write_strobe;
   logic [31:0] read_data;
   logic [31:0] register_value;
 
   // RING REGISTERS
   logic        ctrl_sample_enable;
+  logic        ctrl_raw_only;
   logic        install_waiting;
   logic        install_confirm;
   logic        install_seen;
@@ -50,7 +55,7 @@
 
   // CORE HANDSHAKE
   logic        core_req;
-  logic [2:0]  core_command;
+  logic [3:0]  core_command;
   logic        core_req_synced;
   logic        core_ack;
   logic [27:0] core_status;
@@ -119,6 +124,7 @@
     end
     if (position == 3'd2) begin
       write_lsb <= ring_in[0];
+      write_raw_only <= ring_in[1];
     end
   end
 
@@ -129,7 +135,7 @@
   always_comb begin
     case (ring_in)
       8'd0:    register_value = ID_VALUE;
-      8'd1:    register_value = {31'd0, ctrl_sample_enable};
+      8'd1:    register_value = {30'd0, ctrl_raw_only, ctrl_sample_enable};
       8'd2:    register_value = {31'd0, install_seen};
       8'd3:    register_value = {19'd0, core_copy[11], meta_copy[80], install_seen, core_copy[9:0]};
       8'd4:    register_value = meta_copy[31:0];
@@ -146,12 +152,14 @@
   always_ff @(posedge clk_ring) begin
     if (!rst_ring_n) begin
       ctrl_sample_enable  <= 1'b1;
+      ctrl_raw_only       <= 1'b0;
       install_waiting     <= 1'b0;
       frame_clear_waiting <= 1'b0;
       free_clear_waiting  <= 1'b0;
     end else begin
       if (write_strobe && frame_register == 8'd1) begin
         ctrl_sample_enable <= write_lsb;
+        ctrl_raw_only      <= write_raw_only;
       end
 
       if (write_strobe && frame_register == 8'd2 && write_lsb) begin
@@ -196,6 +204,7 @@
     if (!rst_ring_n) begin
       core_command <= '0;
     end else if (core_launch) begin
+      core_command[COMMAND_RAW]     <= ctrl_raw_only;
       core_command[COMMAND_INSTALL] <= install_waiting;
       core_command[COMMAND_CLEAR]   <= frame_clear_waiting;
       core_command[COMMAND_ENABLE]  <= ctrl_sample_enable;
@@ -235,6 +244,16 @@
     end
   end
 
+  // The raw_only copy is reset by por_rst_n alone, so that a core reset keeps
+  // the value delivered before it and no line after the reset escapes it.
+  always_ff @(posedge clk_core) begin
+    if (!por_core_n) begin
+      raw_only <= 1'b0;
+    end else if (rst_core_n && core_req_synced && !core_ack) begin
+      raw_only <= core_command[COMMAND_RAW];
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     if (core_req_synced && !core_ack) begin
       core_status <= {frame_errors, fill_flag, install_pending, slot_valid, cur_version};
--- a/rtl/enc_pack.sv
+++ b/rtl/enc_pack.sv
@@ -13,6 +13,7 @@
   input  logic [5:0]   e5_size  [4],
   input  logic [31:0]  e5_word  [4],
   input  logic [7:0]   cur_version,
+  input  logic         raw_only,
   output logic         line_valid,
   input  logic         line_ready,
   output logic [511:0] line_data,
@@ -103,6 +104,8 @@
   logic [9:0] size_next;
   logic       raw_next;
   logic       line_raw;
+  logic       line_raw_only;            // raw_only as the line's first beat entered P1
+  logic       line_stored_raw;
 
   assign size_next = 10'(offset) + 10'(group_size);
   assign raw_next = (size_next > 10'd512);
@@ -114,6 +117,19 @@
     end
   end
 
+  // RAW BYPASS
+  // The setting is taken with the first beat. It joins the write enable of
+  // the compressed line as the last term, one gate before the register, and
+  // the line's raw flag where the line is committed. The next line's first
+  // beat can enter P1 at the commit edge, which still reads the old value.
+  always_ff @(posedge clk) begin
+    if (beat_valid && beat == 2'd0) begin
+      line_raw_only <= raw_only;
+    end
+  end
+
+  assign line_stored_raw = line_raw || line_raw_only;
+
   // P1 REGISTERS
   logic                   p1_valid;
   logic [1:0]             p1_beat;
@@ -194,7 +210,8 @@
       end
     end else begin
       for (int entry = 0; entry < WR_LINES; entry++) begin
-        data_enable[entry] <= beat_valid && (beat == 2'd3) && (fill_entry == ENTRY_BITS'(entry)) && !raw_next;
+        data_enable[entry] <= beat_valid && (beat == 2'd3) && (fill_entry == ENTRY_BITS'(entry)) && !raw_next
+                              && !line_raw_only;
         for (int slice = 0; slice < 4; slice++) begin
           word_enable[entry][slice] <= delay_valid[4] && (delay_beat[4] == 2'(slice))
                                        && (fill_entry_next == ENTRY_BITS'(entry));
@@ -231,9 +248,9 @@
       if (line_commit && p1_entry == ENTRY_BITS'(entry)) begin
         entry_tag[entry] <= p1_tag;
         entry_version[entry] <= cur_version;
-        entry_raw[entry] <= line_raw;
-        entry_two[entry] <= line_raw || (line_size > 10'd256);
-        entry_size[entry] <= line_raw ? 10'd512 : line_size;
+        entry_raw[entry] <= line_stored_raw;
+        entry_two[entry] <= line_stored_raw || (line_size > 10'd256);
+        entry_size[entry] <= line_stored_raw ? 10'd512 : line_size;
       end
     end
   end
--- a/rtl/cmp_lane.sv
+++ b/rtl/cmp_lane.sv
@@ -136,6 +136,7 @@
   logic         sample_valid;
   logic [31:0]  sample_word;
   logic         sample_enable;
+  logic         raw_only;
   logic [15:0]  frame_errors;
   logic         frame_errors_clear;
 
@@ -265,6 +266,7 @@
     .e5_size       (e5_size),
     .e5_word       (e5_word),
     .cur_version   (cur_version),
+    .raw_only      (raw_only),
     .line_valid    (line_valid),
     .line_ready    (line_ready),
     .line_data     (line_data),
@@ -463,6 +465,7 @@
     .rst_ring_n         (rst_ring_n),
     .clk_core           (clk_core),
     .rst_core_n         (rst_core_n),
+    .por_core_n         (por_n),
     .clk_meta           (clk_meta),
     .rst_meta_n         (rst_meta_n),
     .scan_en            (scan_en),
@@ -475,6 +478,7 @@
     .frame_errors       (frame_errors),
     .install_request    (install_request),
     .sample_enable      (sample_enable),
+    .raw_only           (raw_only),
     .frame_errors_clear (frame_errors_clear),
     .live               (live),
     .free_errors        (free_errors),

--- a/tb/cmp_lane_tb.sv
+++ b/tb/cmp_lane_tb.sv
@@ -115,6 +115,7 @@
   localparam logic [7:0] REG_LIVE1 = 8'd5;
   localparam logic [7:0] REG_FREE_ERRORS = 8'd6;
   localparam logic [7:0] REG_FRAME_ERRORS = 8'd7;
+  localparam logic [31:0] EXPECTED_ID = 32'h434D_0002;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
   localparam int SEARCHED_WAYS = 6;        // CANDIDATES of the specification
 
@@ -673,7 +674,7 @@
         fail($sformatf("raw line %h sent as one beat", tag));
       if (line != words)
         fail($sformatf("raw line %h: memory data differs from the host data", tag));
-      if (40 + 32 * line_codec::nonzero_words(words) <= 512)
+      if (40 + 32 * line_codec::nonzero_words(words) <= 512 && !raw_only_line(tag))
         fail($sformatf("line %h stored raw although zero and raw codes fit", tag));
     end else begin
       int offset;
@@ -1596,7 +1597,7 @@
   task automatic power_on();
     release_reset();
     wait_status(32'h800, 32'h800, 10000.0, "sampler_ready after power-on");
-    expect_register(REG_ID, 32'h434D_0001, "ID");
+    expect_register(REG_ID, EXPECTED_ID, "ID");
   endtask
 
   // Every domain reset asserted, then por_rst_n, then the reverse
@@ -2526,13 +2527,13 @@
     id = ring_send(1'b0, 6'd0, REG_ID, 32'd0, 1'b1);
     repeat (40) @(posedge ring_clk);
     if (ring_done.exists(id)) begin
-      if (ring_result[id] != 32'h434D_0001)
+      if (ring_result[id] != EXPECTED_ID)
         fail($sformatf("ID read in the first cycle after a ring reset gives %h", ring_result[id]));
       $display("note: frame sent in the first ring cycle after reset was answered");
     end else
       $display("note: frame sent in the first ring cycle after reset was lost in the reset synchronizer");
     expect_register(REG_CTRL, 32'd1, "CTRL after a ring reset");
-    expect_register(REG_ID, 32'h434D_0001, "ID after a ring reset");
+    expect_register(REG_ID, EXPECTED_ID, "ID after a ring reset");
 
     step("power-on reset in mid-traffic");
     bg_mix = 0;
@@ -2800,7 +2801,7 @@
     power_on();
 
     step("every register");
-    expect_register(REG_ID, 32'h434D_0001, "ID");
+    expect_register(REG_ID, EXPECTED_ID, "ID");
     expect_register(REG_CTRL, 32'd1, "CTRL reset value");
     expect_register(REG_INSTALL, 32'd0, "INSTALL");
     expect_register(REG_STATUS, 32'h800, "STATUS after power-on");
@@ -2818,7 +2819,7 @@
     ring_write(REG_LIVE1, 32'hffff_ffff);
     ring_write(8'd9, 32'hffff_ffff);
     settle_status();
-    expect_register(REG_ID, 32'h434D_0001, "ID after a write");
+    expect_register(REG_ID, EXPECTED_ID, "ID after a write");
     expect_register(REG_STATUS, 32'h800, "STATUS after a write");
     expect_register(REG_LIVE0, 32'd0, "LIVE0 after a write");
     expect_register(REG_LIVE1, 32'd0, "LIVE1 after a write");
@@ -2838,7 +2839,7 @@
       bit done;
       ring_wait(ids[i], done);
     end
-    if (ring_result[ids[0]] != 32'h434D_0001 || ring_result[ids[2]] != 32'd0 || ring_result[ids[5]] != 32'd0 ||
+    if (ring_result[ids[0]] != EXPECTED_ID || ring_result[ids[2]] != 32'd0 || ring_result[ids[5]] != 32'd0 ||
         ring_result[ids[7]] != 32'd1)
       fail($sformatf("back-to-back frames: %h %h %h %h", ring_result[ids[0]], ring_result[ids[2]],
                      ring_result[ids[5]], ring_result[ids[7]]));
@@ -2905,12 +2906,343 @@
     step("scan_clk held high in functional mode");
     scan_clk = 1'b1;
     wait_core(20);
-    expect_register(REG_ID, 32'h434D_0001, "ID with scan_clk high");
+    expect_register(REG_ID, EXPECTED_ID, "ID with scan_clk high");
     ring_write(REG_CTRL, 32'd1);
     expect_register(REG_CTRL, 32'd1, "CTRL with scan_clk high");
     write_lines(40, 1);
     wait_write_drain("lines with scan_clk high");
     read_back_all("scan_clk high");
+    raw_only_phase();
+  endtask
+
+  // TEST: RAW-ONLY LINES
+  bit          raw_feed = 1'b0;
+  int          raw_phase_tags [$];
+  bit          raw_phase_line [int];
+  int          raw_settle_cycles;
+
+  // changes of a line property, in the order they were made
+  longint      change_first [$];
+  longint      change_settled [$];
+  int          change_from [$];
+  int          change_to [$];
+  string       change_name [$];
+
+  function automatic bit raw_only_line(input int tag);
+    return raw_phase_line.exists(tag);
+  endfunction
+
+  // At most six nonzero words, so that the line fits one beat under any dictionary
+  function automatic logic [511:0] one_beat_line();
+    logic [511:0] words;
+    words = '0;
+    for (int n = 0; n < 6; n++) begin
+      logic [31:0] random;
+      random = rnd();
+      if (random[1:0] != 2'd0)
+        words[32 * int'(random[5:2]) +: 32] = pool[int'(random[31:16]) % pool_size] + 32'(int'(random[15:9]) - 64);
+      else
+        words[32 * int'(random[5:2]) +: 32] = rnd() | 32'h0100_0000;
+    end
+    return words;
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (raw_feed && host_queue.size() < 4) begin
+      int tag;
+      tag = queue_write(one_beat_line());
+      raw_phase_line[tag] = 1'b1;
+      raw_phase_tags.push_back(tag);
+    end
+  end
+
+  // Gives the cycles at which the lane samples the first and the last byte
+  task automatic ctrl_write_timed(input logic [31:0] value, output longint first_cyc, output longint last_cyc);
+    int id;
+    bit done;
+    id = ring_send(1'b1, 6'd0, REG_CTRL, value);
+    do @(posedge ring_clk); while (ring_in != 8'hc0);
+    first_cyc = cyc;
+    repeat (5) @(posedge ring_clk);
+    last_cyc = cyc;
+    ring_wait(id, done);
+  endtask
+
+  function automatic void add_change(input longint first_cyc, input longint settled_cyc, input int from, input int to,
+                                     input string name);
+    change_first.push_back(first_cyc);
+    change_settled.push_back(settled_cyc);
+    change_from.push_back(from);
+    change_to.push_back(to);
+    change_name.push_back(name);
+  endfunction
+
+  function automatic void clear_changes();
+    change_first.delete();
+    change_settled.delete();
+    change_from.delete();
+    change_to.delete();
+    change_name.delete();
+  endfunction
+
+  task automatic raw_only_change(input bit value, input string name);
+    longint first_cyc;
+    longint last_cyc;
+    ctrl_write_timed({30'd0, value, 1'b1}, first_cyc, last_cyc);
+    add_change(first_cyc, last_cyc + raw_settle_cycles, !value, value, name);
+  endtask
+
+  // Walks the phase's stored lines in the order their first beats were taken.
+  // Outside a change's window a line has the value in force. Inside it the
+  // lines go from the window's first value to its new one exactly once.
+  function automatic void check_changes(input bit version_field, input int initial_value);
+    int next_change;
+    int value;
+    bit switched;
+    string field;
+    next_change = 0;
+    value = initial_value;
+    switched = 1'b0;
+    field = version_field ? "version" : "raw flag";
+    foreach (raw_phase_tags[i]) begin
+      int tag;
+      int seen;
+      longint accepted;
+      tag = raw_phase_tags[i];
+      if (!mem_state.exists(tag) || mem_state[tag] < 2)
+        continue;
+      accepted = accept_cyc[tag];
+      while (next_change < change_first.size() && accepted > change_settled[next_change]) begin
+        if (!switched && change_from[next_change] != change_to[next_change])
+          $display("note: %s: no line took the new value inside its window", change_name[next_change]);
+        value = change_to[next_change];
+        next_change++;
+        switched = 1'b0;
+      end
+      seen = version_field ? int'(mem_version[tag]) : int'(mem_raw[tag]);
+      if (next_change < change_first.size() && accepted >= change_first[next_change]) begin
+        if (seen == change_to[next_change]) begin
+          if (!switched)
+            $display("note: %s: first line with %s %0d accepted %0d cycles into the window",
+                     change_name[next_change], field, seen,
+                     accepted - change_first[next_change]);
+          switched = 1'b1;
+        end else if (seen != change_from[next_change] || switched)
+          fail($sformatf("line %h (%s, accepted %0d cycles into the window): %s %0d", tag, change_name[next_change],
+                         accepted - change_first[next_change], field, seen));
+      end else if (seen != value)
+        fail($sformatf("line %h accepted in cycle %0d: %s %0d, expected %0d", tag, accepted, field, seen, value));
+    end
+  endfunction
+
+  // Cycles per line between first beats over lines accepted in a window
+  function automatic real phase_rate(input longint from_cyc, input longint to_cyc);
+    longint first_accept;
+    longint last_accept;
+    int count;
+    count = 0;
+    foreach (raw_phase_tags[i])
+      if (accept_cyc.exists(raw_phase_tags[i]) && accept_cyc[raw_phase_tags[i]] >= from_cyc &&
+          accept_cyc[raw_phase_tags[i]] < to_cyc) begin
+        if (count == 0)
+          first_accept = accept_cyc[raw_phase_tags[i]];
+        last_accept = accept_cyc[raw_phase_tags[i]];
+        count++;
+      end
+    if (count < 100) begin
+      fail($sformatf("only %0d lines accepted between cycles %0d and %0d", count, from_cyc, to_cyc));
+      return 99.0;
+    end
+    return real'(last_accept - first_accept) / real'(count - 1);
+  endfunction
+
+  task automatic raw_only_phase();
+    logic [31:0] live_before [2];
+    int          compressed [2];
+    int          raw_count;
+    real         rate;
+    real         worst_rate;
+    longint      mark;
+    longint      request_cyc;
+    longint      install_cyc;
+    longint      reset_cyc;
+    int          dictionary_lines;
+    int          free_errors_before;
+    int          latency_worst;
+    int          latency_tags [$];
+    raw_settle_cycles = int'(1000.0 / period_ns) + 8;
+
+    step("CTRL.raw_only written and read back");
+    expect_register(REG_CTRL, 32'd1, "CTRL before raw_only");
+    ring_write(REG_CTRL, 32'd3);
+    expect_register(REG_CTRL, 32'd3, "CTRL with raw_only");
+    ring_write(REG_CTRL, 32'hffff_fffe);
+    expect_register(REG_CTRL, 32'd2, "CTRL written with every bit but bit 0");
+    ring_write(REG_CTRL, 32'hffff_fffd);
+    expect_register(REG_CTRL, 32'd1, "CTRL written with every bit but bit 1");
+    ring_write(REG_CTRL, 32'hffff_ffff);
+    expect_register(REG_CTRL, 32'd3, "CTRL written with every bit");
+    ring_write(REG_CTRL, 32'd1);
+    expect_register(REG_CTRL, 32'd1, "CTRL with raw_only cleared");
+    settle_status();
+
+    step("raw_only set in mid-traffic and cleared in the install that follows");
+    free_version(8'd1);
+    check_counters("before the raw_only phase");
+    live_before[0] = live_model[0];
+    live_before[1] = live_model[1];
+    probe_after_install = 1'b0;
+    free_errors_before = free_error_model;
+    raw_phase_tags.delete();
+    clear_changes();
+    raw_feed = 1'b1;
+    bg_read = 1'b1;
+    wait_core(600);
+    mark = cyc;
+    raw_only_change(1'b1, "raw_only set");
+    wait_core(1600);
+    worst_rate = phase_rate(mark - 400, cyc);
+    request_cyc = cyc;
+    request_install();
+
+    // clear while the install holds host intake, so that the change meets the version switch
+    while (write_hold_run < 8 && cyc - request_cyc < 20000) @(posedge core_clk);
+    if (write_hold_run < 8)
+      fail("host intake was never held by the install");
+    raw_only_change(1'b0, "raw_only cleared during the install");
+    wait_install(8'd3, "install across the raw_only clear");
+    probe_after_install = 1'b1;
+    install_cyc = cyc;
+    mark = cyc;
+    wait_core(1600);
+    rate = phase_rate(mark, cyc);
+    if (rate > worst_rate)
+      worst_rate = rate;
+
+    step("ring reset with raw_only set, in mid-traffic");
+    raw_only_change(1'b1, "raw_only set again");
+    wait_core(1600);
+    reset_cyc = cyc;
+    ring_rst_drive = 1'b0;
+    repeat (8) @(posedge ring_clk);
+    ring_rst_drive = 1'b1;
+    add_change(reset_cyc, cyc + raw_settle_cycles + 50, 1, 0, "ring reset");
+    repeat (20) @(posedge ring_clk);
+    expect_register(REG_CTRL, 32'd1, "CTRL after a ring reset with raw_only set");
+    wait_core(1600);
+
+    step("core reset with raw_only set, in mid-traffic");
+    raw_only_change(1'b1, "raw_only set before a core reset");
+    wait_core(1600);
+    reset_cyc = cyc;
+    // The core copy is reset by por_rst_n alone, so every line after the
+    // release is raw, with no window.
+    core_reset_pulse(6);
+    wait_core(1600);
+
+    // The ring reset stops the handshakes and the core reset keeps the core
+    // copy, so lines stay raw until the first round after the ring reset.
+    step("core reset while a ring reset holds the handshakes, raw_only set");
+    ring_rst_drive = 1'b0;
+    wait_core(400);
+    core_reset_pulse(6);
+    wait_core(600);
+    reset_cyc = cyc;
+    ring_rst_drive = 1'b1;
+    add_change(reset_cyc, cyc + raw_settle_cycles + 50, 1, 0, "ring reset around a core reset");
+    repeat (20) @(posedge ring_clk);
+    expect_register(REG_CTRL, 32'd1, "CTRL after a ring reset around a core reset");
+    wait_core(1600);
+
+    step("raw_only set and cleared once more, in mid-traffic");
+    raw_only_change(1'b1, "raw_only set for the last time");
+    wait_core(1600);
+    mark = cyc;
+    raw_only_change(1'b0, "raw_only cleared");
+    wait_core(1600);
+    rate = phase_rate(mark - 400, cyc);
+    if (rate > worst_rate)
+      worst_rate = rate;
+    raw_feed = 1'b0;
+    bg_read = 1'b0;
+    wait_write_drain("raw_only phase");
+    wait_read_drain("raw_only phase");
+
+    step("encode latency of forced raw lines");
+    ring_write(REG_CTRL, 32'd3);
+    settle_status();
+    latency_worst = 0;
+    for (int i = 0; i < 4; i++) begin
+      raw_phase_line[next_tag] = 1'b1;
+      latency_tags.push_back(next_tag);
+      measure_encode(one_beat_line(), latency_worst);
+      if (!mem_raw[latency_tags[i]])
+        fail($sformatf("line %h written with raw_only set was not stored raw", latency_tags[i]));
+    end
+    $display("FIGURE raw_only_enc_latency_cycles %0d", latency_worst);
+    if (latency_worst > 14)
+      fail($sformatf("encode latency %0d cycles for a forced raw line, limit 14", latency_worst));
+    ring_write(REG_CTRL, 32'd1);
+    settle_status();
+
+    step("raw flags, versions and live counts of the phase's lines");
+    check_changes(1'b0, 0);
+    clear_changes();
+    add_change(request_cyc, install_cyc, 2, 3, "install of version 3");
+    check_changes(1'b1, 2);
+    compressed = '{0, 0};
+    raw_count = 0;
+    dictionary_lines = 0;
+    foreach (raw_phase_tags[i]) begin
+      int tag;
+      tag = raw_phase_tags[i];
+      if (!mem_state.exists(tag))
+        continue;
+      if (mem_raw[tag])
+        raw_count++;
+      else begin
+        compressed[mem_version[tag][0]]++;
+        if (mem_version[tag] == 8'd3 && line_codec::needs_dict({mem_beat1[tag], mem_beat0[tag]}))
+          dictionary_lines++;
+        if (mem_two[tag])
+          fail($sformatf("line %h of at most six nonzero words sent as two beats", tag));
+      end
+    end
+    $display("note: raw_only phase: %0d lines, %0d forced raw, %0d and %0d compressed into slots 0 and 1, %0d of version 3 with index codes",
+             raw_phase_tags.size(), raw_count, compressed[0], compressed[1], dictionary_lines);
+    $display("FIGURE raw_only_wr_cycles_per_line %0.3f", worst_rate);
+    if (worst_rate > 4.0005)
+      fail($sformatf("write throughput %0.3f cycles per line in the raw_only phase, above 4", worst_rate));
+    if (raw_count < 500 || compressed[0] < 100 || compressed[1] < 500 || dictionary_lines < 100)
+      fail("too few forced raw, compressed or version 3 dictionary lines in the raw_only phase");
+    settle_status();
+    expect_register(REG_LIVE0, live_before[0] + compressed[0], "LIVE0 after the raw_only phase");
+    expect_register(REG_LIVE1, live_before[1] + compressed[1], "LIVE1 after the raw_only phase");
+
+    step("every line of the phase read back, forced raw lines freed first");
+    foreach (raw_phase_tags[i])
+      if (mem_state.exists(raw_phase_tags[i]) && mem_state[raw_phase_tags[i]] == 2)
+        queue_read(raw_phase_tags[i]);
+    foreach (latency_tags[i])
+      queue_read(latency_tags[i]);
+    wait_read_drain("raw_only phase lines");
+    foreach (latency_tags[i])
+      queue_free(latency_tags[i]);
+    foreach (raw_phase_tags[i])
+      if (mem_state.exists(raw_phase_tags[i]) && mem_state[raw_phase_tags[i]] == 2 && mem_raw[raw_phase_tags[i]])
+        queue_free(raw_phase_tags[i]);
+    wait_free_drain();
+    settle_status();
+    expect_register(REG_LIVE0, live_before[0] + compressed[0], "LIVE0 after forced raw lines were freed");
+    expect_register(REG_LIVE1, live_before[1] + compressed[1], "LIVE1 after forced raw lines were freed");
+    expect_register(REG_FREE_ERRORS, free_errors_before, "FREE_ERRORS after forced raw lines were freed");
+    foreach (raw_phase_tags[i])
+      if (mem_state.exists(raw_phase_tags[i]) && mem_state[raw_phase_tags[i]] == 2)
+        queue_free(raw_phase_tags[i]);
+    wait_free_drain();
+    check_counters("after the raw_only phase's lines were freed");
+    if (live_model[0] != live_before[0] || live_model[1] != live_before[1])
+      fail("live counts of the bench model did not return to their values before the phase");
   endtask
 
   // MAIN

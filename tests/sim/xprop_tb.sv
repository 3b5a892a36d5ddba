`timescale 1ns/1ps

module xprop_tb;

  localparam int REPORT_LIMIT = 40;
  localparam int BATCH = 3;
  localparam int LINES = 2 * BATCH;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic por_rst_n = 1'b0;
  logic domain_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;

  // The ring clock is offset from core_clk because the two are asynchronous.
  initial begin
    #0.37;
    forever #5.0 ring_clk = !ring_clk;
  end

  // PORTS
  // Data inputs are unknown whenever their valid is low.
  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [127:0] host_wr_data = 'x;
  logic [15:0]  host_wr_tag = 'x;
  logic         host_wr_last = 1'bx;
  logic         host_rd_valid;
  logic [127:0] host_rd_data;
  logic [15:0]  host_rd_tag;
  logic         host_rd_last;
  logic         host_rd_poison;
  logic         mc_wr_valid;
  logic [255:0] mc_wr_data;
  logic [15:0]  mc_wr_tag;
  logic         mc_wr_last;
  logic         mc_rd_valid = 1'b0;
  logic         mc_rd_ready;
  logic [255:0] mc_rd_data = 'x;
  logic [15:0]  mc_rd_tag = 'x;
  logic         mc_rd_last = 1'bx;
  logic         mc_rd_raw = 1'bx;
  logic         meta_out_valid;
  logic [63:0]  meta_out_data;
  logic         meta_in_valid = 1'b0;
  logic         meta_in_ready;
  logic [63:0]  meta_in_data = 'x;
  logic [7:0]   ring_in = 8'h00;
  logic [7:0]   ring_out;
  logic [7:0]   scan_out;
  logic         phase_mc;
  logic         phase_meta;

  cmp_lane dut (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .por_rst_n      (por_rst_n),
    .core_rst_n     (domain_rst_n),
    .mc_rst_n       (domain_rst_n),
    .meta_rst_n     (domain_rst_n),
    .ring_rst_n     (domain_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .phase_mc       (phase_mc),
    .phase_meta     (phase_meta),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   (host_wr_data),
    .host_wr_tag    (host_wr_tag),
    .host_wr_last   (host_wr_last),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (1'b1),
    .host_rd_data   (host_rd_data),
    .host_rd_tag    (host_rd_tag),
    .host_rd_last   (host_rd_last),
    .host_rd_poison (host_rd_poison),
    .mc_wr_valid    (mc_wr_valid),
    .mc_wr_ready    (1'b1),
    .mc_wr_data     (mc_wr_data),
    .mc_wr_tag      (mc_wr_tag),
    .mc_wr_last     (mc_wr_last),
    .mc_rd_valid    (mc_rd_valid),
    .mc_rd_ready    (mc_rd_ready),
    .mc_rd_data     (mc_rd_data),
    .mc_rd_tag      (mc_rd_tag),
    .mc_rd_last     (mc_rd_last),
    .mc_rd_raw      (mc_rd_raw),
    .meta_out_valid (meta_out_valid),
    .meta_out_ready (1'b1),
    .meta_out_data  (meta_out_data),
    .meta_in_valid  (meta_in_valid),
    .meta_in_ready  (meta_in_ready),
    .meta_in_data   (meta_in_data),
    .ring_clk       (ring_clk),
    .ring_in        (ring_in),
    .ring_out       (ring_out)
  );

  // X CHECK
  // Every output but the data buses must be known at every core_clk edge once the domain
  // resets are released. A data bus must be known while its valid is high.
  localparam int SIGNALS = 18;

  string signal_name [SIGNALS] = '{
    "host_wr_ready", "host_rd_valid", "host_rd_last", "host_rd_poison", "mc_wr_valid", "mc_wr_last",
    "mc_rd_ready", "meta_out_valid", "meta_in_ready", "ring_out", "scan_out", "phase_mc", "phase_meta",
    "host_rd_data while host_rd_valid", "host_rd_tag while host_rd_valid",
    "mc_wr_data while mc_wr_valid", "mc_wr_tag while mc_wr_valid", "meta_out_data while meta_out_valid"
  };
  int    first_cycle [SIGNALS];
  int    unknown_cycles [SIGNALS];
  bit    checking = 1'b0;
  int    cycle = 0;
  int    errors = 0;

  // Icarus mis-evaluates $isunknown on some expressions, so the bits are reduced instead.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_known(input int signal, input logic [255:0] value);
    if (unknown(value)) begin
      if (unknown_cycles[signal] == 0)
        first_cycle[signal] = cycle;
      unknown_cycles[signal] = unknown_cycles[signal] + 1;
      errors = errors + 1;
      if (errors <= REPORT_LIMIT)
        $display("ERROR cycle %0d (%0.1f ns): %0s is unknown (low bits %b)",
                 cycle, $realtime, signal_name[signal], value[31:0]);
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      check_known(0, host_wr_ready);
      check_known(1, host_rd_valid);
      check_known(2, host_rd_last);
      check_known(3, host_rd_poison);
      check_known(4, mc_wr_valid);
      check_known(5, mc_wr_last);
      check_known(6, mc_rd_ready);
      check_known(7, meta_out_valid);
      check_known(8, meta_in_ready);
      check_known(9, ring_out);
      check_known(10, scan_out);
      check_known(11, phase_mc);
      check_known(12, phase_meta);
      if (host_rd_valid === 1'b1) begin
        check_known(13, host_rd_data);
        check_known(14, host_rd_tag);
      end
      if (mc_wr_valid === 1'b1) begin
        check_known(15, mc_wr_data);
        check_known(16, mc_wr_tag);
      end
      if (meta_out_valid === 1'b1)
        check_known(17, meta_out_data);
    end
  end

  // MEMORY WRITE SINK
  logic [255:0] stored_beat [LINES][2];
  logic         stored_two [LINES];
  logic [15:0]  stored_tag [LINES];
  logic [63:0]  stored_record [LINES];
  int           written_lines = 0;
  int           written_beats = 0;
  int           records = 0;

  always @(posedge core_clk) begin
    if (phase_mc === 1'b1 && mc_wr_valid === 1'b1 && written_lines < LINES) begin
      stored_beat[written_lines][written_beats] = mc_wr_data;
      stored_tag[written_lines] = mc_wr_tag;
      written_beats = written_beats + 1;
      if (mc_wr_last === 1'b1 || written_beats == 2) begin
        stored_two[written_lines] = (written_beats == 2);
        written_lines = written_lines + 1;
        written_beats = 0;
      end
    end
    if (phase_meta === 1'b1 && meta_out_valid === 1'b1 && records < LINES) begin
      stored_record[records] = meta_out_data;
      $display("record %h: tag %h, version %0d, raw %b, two beats %b, %0d bits", meta_out_data, meta_out_data[15:0],
               meta_out_data[23:16], meta_out_data[24], meta_out_data[25], meta_out_data[35:26]);
      records = records + 1;
    end
  end

  // HOST READ SINK
  int read_beats = 0;
  int poisoned_beats = 0;

  always @(posedge core_clk) begin
    if (checking && host_rd_valid === 1'b1) begin
      read_beats = read_beats + 1;
      if (host_rd_poison === 1'b1)
        poisoned_beats = poisoned_beats + 1;
    end
  end

  // DRIVERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  task automatic wait_mc_edge();
    do @(posedge core_clk); while (phase_mc !== 1'b1);
    #0.2;
  endtask

  task automatic wait_meta_edge();
    do @(posedge core_clk); while (phase_meta !== 1'b1);
    #0.2;
  endtask

  task automatic write_line(input logic [15:0] tag, input logic [511:0] line);
    int  beat;
    bit  taken;
    beat = 0;
    while (beat < 4) begin
      host_wr_valid = 1'b1;
      host_wr_tag = tag;
      host_wr_last = (beat == 3);
      host_wr_data = line[128 * beat +: 128];
      @(posedge core_clk);
      taken = (host_wr_ready === 1'b1);
      #0.2;
      if (taken)
        beat = beat + 1;
    end
    host_wr_valid = 1'b0;
    host_wr_tag = 'x;
    host_wr_last = 1'bx;
    host_wr_data = 'x;
  endtask

  task automatic read_line(input int line);
    int  beat;
    bit  taken;
    beat = 0;
    wait_mc_edge();
    while (beat < (stored_two[line] ? 2 : 1)) begin
      mc_rd_valid = 1'b1;
      mc_rd_data = stored_beat[line][beat];
      mc_rd_tag = stored_tag[line];
      mc_rd_last = (beat == (stored_two[line] ? 1 : 0));
      mc_rd_raw = stored_record[line][24];
      do @(posedge core_clk); while (phase_mc !== 1'b1);
      taken = (mc_rd_ready === 1'b1);
      #0.2;
      if (taken)
        beat = beat + 1;
    end
    mc_rd_valid = 1'b0;
    mc_rd_data = 'x;
    mc_rd_tag = 'x;
    mc_rd_last = 1'bx;
    mc_rd_raw = 1'bx;
  endtask

  task automatic free_line(input int line);
    bit taken;
    taken = 1'b0;
    wait_meta_edge();
    while (!taken) begin
      meta_in_valid = 1'b1;
      meta_in_data = {55'd0, stored_record[line][24], stored_record[line][23:16]};
      do @(posedge core_clk); while (phase_meta !== 1'b1);
      taken = (meta_in_ready === 1'b1);
      #0.2;
    end
    meta_in_valid = 1'b0;
    meta_in_data = 'x;
  endtask

  // RING
  logic [7:0]  frame_bytes [6];
  int          frame_index = 0;
  int          frames_seen = 0;
  logic [7:0]  frame_register;
  logic [31:0] frame_value;
  logic [31:0] id_value = 'x;
  logic [31:0] expected_id = 32'h434D_0002;

  always @(posedge ring_clk) begin
    if (frame_index == 0 && ring_out[7] === 1'b1) begin
      frame_bytes[0] = ring_out;
      frame_index = 1;
    end else if (frame_index > 0) begin
      frame_bytes[frame_index] = ring_out;
      frame_index = frame_index + 1;
      if (frame_index == 6) begin
        frame_index = 0;
        frame_register = frame_bytes[1];
        frame_value = {frame_bytes[5], frame_bytes[4], frame_bytes[3], frame_bytes[2]};
        frames_seen = frames_seen + 1;
        if (frame_register === 8'd0)
          id_value = frame_value;
      end
    end
  end

  task automatic ring_frame(input bit write, input int register, input logic [31:0] value);
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      case (index)
        0:       ring_in = write ? 8'hC0 : 8'h80;
        1:       ring_in = 8'(register);
        default: ring_in = write ? value[8 * (index - 2) +: 8] : 8'h00;
      endcase
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
  endtask

  task automatic ring_read(input int register, output logic [31:0] value);
    int seen;
    seen = frames_seen;
    ring_frame(1'b0, register, 32'd0);
    repeat (8) @(negedge ring_clk);
    if (frames_seen != seen + 1 || frame_register !== 8'(register))
      value = 'x;
    else
      value = frame_value;
  endtask

  // Reads every register and shows the values, which are read back through ring_out.
  task automatic ring_read_sweep();
    logic [31:0] value;
    for (int register = 0; register < 8; register++) begin
      ring_read(register, value);
      $display("ring register %0d reads %h", register, value);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int tries);
    logic [31:0] value;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(3, value);
      if ((value & mask) === expected)
        return;
    end
    $display("ERROR STATUS %h never matched %h under mask %h", value, expected, mask);
    errors = errors + 1;
  endtask

  // SEQUENCE
  logic [511:0] words;
  int           first_line;

  task automatic line_batch(input int batch);
    first_line = written_lines;
    for (int line = 0; line < BATCH; line++) begin
      for (int word = 0; word < 16; word++)
        case (line)
          0:       words[32 * word +: 32] = (batch == 0) ? 32'd0 : 32'(word);
          1:       words[32 * word +: 32] = (word % 4 == 1) ? 32'h100 * word + word : 32'd0;
          default: words[32 * word +: 32] = 32'h9E37_79B9 * (word + 1);
        endcase
      write_line(16'(256 * batch + line), words);
    end
    fork
      begin
        wait (written_lines == first_line + BATCH && records == first_line + BATCH);
      end
      begin
        wait_cycles(400);
      end
    join_any
    disable fork;

    wait_cycles(8);
    for (int line = first_line; line < first_line + BATCH; line++)
      read_line(line);
    fork
      begin
        wait (read_beats == 4 * (first_line + BATCH));
      end
      begin
        wait_cycles(200);
      end
    join_any
    disable fork;
    for (int line = first_line; line < first_line + BATCH; line++)
      free_line(line);
    wait_cycles(50);
  endtask

  initial begin
    // Release 1.1 reads a new ID, given by the check's caller.
    void'($value$plusargs("expected_id=%h", expected_id));
    if ($test$plusargs("vcd")) begin
      $dumpfile("xprop_tb.vcd");
      $dumpvars(0, dut);
    end
    wait_cycles(20);
    por_rst_n = 1'b1;
    wait_cycles(20);
    domain_rst_n = 1'b1;
    checking = 1'b1;
    $display("domain resets released at cycle %0d", cycle);
    repeat (4) @(negedge ring_clk);
    ring_read_sweep();
    wait_cycles(300);

    // Before the first install a zero line and a sparse line go out compressed and a
    // dense line raw. After it the small words of the first line become deltas.
    line_batch(0);
    wait_status(32'h0000_0800, 32'h0000_0800, 40);
    ring_frame(1'b1, 2, 32'd1);
    wait_status(32'h0000_04FF, 32'h0000_0001, 60);
    $display("install done at cycle %0d", cycle);
    line_batch(1);
    ring_read_sweep();

    if (written_lines != LINES || records != LINES || read_beats != 4 * LINES || id_value !== expected_id) begin
      $display("ERROR traffic did not complete: %0d lines and %0d records written, %0d read beats, ID %h",
               written_lines, records, read_beats, id_value);
      errors = errors + 1;
    end
    $display("cycles %0d, lines written %0d, records %0d, read beats %0d, poisoned beats %0d, ring frames %0d",
             cycle, written_lines, records, read_beats, poisoned_beats, frames_seen);
    for (int signal = 0; signal < SIGNALS; signal++)
      if (unknown_cycles[signal] > 0)
        $display("unknown %0s from cycle %0d, in %0d cycles", signal_name[signal], first_cycle[signal],
                 unknown_cycles[signal]);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #60000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule

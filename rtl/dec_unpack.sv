// Read line unpacker: beat capture, header decode and field extraction, four words a cycle.
module dec_unpack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase_mc,
  input  logic         rst_mc_n,

  // READ BEATS FROM MC_IF
  input  logic         rdb_valid,
  input  logic [255:0] rdb_data,
  input  logic [15:0]  rdb_tag,
  input  logic         rdb_first,
  input  logic         rdb_last,
  input  logic         rdb_raw,

  // DICTIONARY STATE
  input  logic [1:0]   slot_valid,
  input  logic [7:0]   slot_version [2],
  input  logic         bank_wr_req,
  output logic         bank_wr_gnt,

  // GROUPS TO THE DECODE LANES
  output logic         grp_valid,
  output logic         grp_slot,
  output logic [1:0]   grp_code  [4],
  output logic [31:0]  grp_field [4],

  // HOST BEAT CONTROL
  output logic         rd_beat_valid,
  output logic [15:0]  rd_beat_tag,
  output logic         rd_beat_last,
  output logic         rd_beat_poison,
  output logic         dec_idle
);

  localparam int DEPTH = 4;                // beat queue entries

  // BEAT CAPTURE
  // rdb_* is held for a whole mc_clk cycle and taken at the core edge in
  // its middle. An mc_clk reset that cuts a line between its beats enters
  // the queue as a marker beat that ends the line with poison.
  logic        capture;
  logic        line_open;
  logic        mc_in_reset;
  logic        cut;
  logic        in_valid;
  logic        in_first;
  logic        in_last;

  // The mc_clk reset is taken into a core register first, because its
  // synchronizer sits far away and the cut reaches every queue load enable.
  // A reset lasts two mc_clk cycles at least, so one core cycle of delay
  // loses nothing.
  always_ff @(posedge clk) begin
    mc_in_reset <= !rst_mc_n;
  end

  assign capture  = rdb_valid && !phase_mc;
  assign cut      = mc_in_reset && line_open && !capture;
  assign in_valid = (capture && (rdb_first || line_open)) || cut;
  assign in_first = capture && rdb_first;
  assign in_last  = !capture || rdb_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (in_valid) begin
      line_open <= in_first && !in_last;
    end
  end

  // BEAT QUEUE
  logic [255:0] queue_data  [DEPTH];
  logic [15:0]  queue_tag   [DEPTH];
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_last;
  logic [DEPTH-1:0] queue_raw;
  logic [DEPTH-1:0] queue_cut;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_first;
  logic         head_last;
  logic         head_cut;
  logic         push;
  logic         pop;
  logic [1:0]   queue_head_next;

  assign head_valid = queue_count != 3'd0;
  assign head_data  = queue_data[queue_head];
  assign head_first = head_valid && queue_first[queue_head];
  assign head_last  = queue_last[queue_head];
  assign head_cut   = queue_cut[queue_head];

  // EXTRACTION LINE STATE
  logic         line_busy;
  logic [1:0]   line_group;                // next group to issue
  logic         line_two;
  logic         line_high;                 // second beat present
  logic         line_poison;
  logic         line_slot;
  logic [15:0]  line_tag;
  logic [255:0] line_low_data;
  logic [255:0] line_high_data;
  logic [1:0]   line_code [16];            // current group first
  logic [8:0]   line_offset [16];

  // FLOW DECISIONS
  logic         await_high;
  logic         high_pop;
  logic         direct_now;
  logic         direct_new;
  logic         high_cut;
  logic         boundary;
  logic         bubble;
  logic         can_issue;
  logic         issue;
  logic         start;
  logic         window_bubble;

  assign await_high = line_busy && line_two && !line_high;
  assign high_pop   = await_high && head_valid;
  assign direct_now = in_valid && !in_first && await_high && !head_valid;
  assign high_cut   = (high_pop && head_cut) || (direct_now && cut);

  // A bank write is granted only where a line would start, so that no
  // group of a line is split.
  assign boundary  = !line_busy || (line_group == 2'd0);
  assign bubble    = bank_wr_req && !window_bubble && !bank_wr_gnt && boundary;
  assign can_issue = line_busy && (!line_two || line_high || ((line_group == 2'd0) && (high_pop || direct_now)));
  assign issue     = can_issue && !bubble;

  assign start      = head_first && (!line_busy || (issue && (line_group == 2'd3)));
  assign direct_new = in_valid && !in_first && start && !head_last && (queue_count == 3'd1);
  assign pop        = start || high_pop;
  assign push       = in_valid && !direct_now && !direct_new;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_tail]  <= rdb_data;
      queue_tag[queue_tail]   <= rdb_tag;
      queue_first[queue_tail] <= in_first;
      queue_last[queue_tail]  <= in_last;
      queue_raw[queue_tail]   <= rdb_raw;
      queue_cut[queue_tail]   <= cut;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // HEAD HEADER REGISTER
  // The header of the entry that is at the queue head after this edge is
  // copied here, so that the size sums start at a flop and not behind the
  // 256-bit head select. A raw line's codes are forced to raw on the way in.
  logic [1:0]   header_code [16];
  logic [7:0]   header_version;
  logic         header_raw;
  logic         header_last;
  logic         header_from_input;
  logic [39:0]  header_source;
  logic         header_source_raw;
  logic         header_source_last;

  assign queue_head_next    = queue_head + 2'(pop);
  assign header_from_input  = push && (queue_tail == queue_head_next);
  assign header_source      = header_from_input ? rdb_data[39:0] : queue_data[queue_head_next][39:0];
  assign header_source_raw  = header_from_input ? rdb_raw : queue_raw[queue_head_next];
  assign header_source_last = header_from_input ? in_last : queue_last[queue_head_next];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      header_code[k] <= header_source_raw ? 2'd3 : header_source[2*k +: 2];
    end
    header_version <= header_source[39:32];
    header_raw     <= header_source_raw;
    header_last    <= header_source_last;
  end

  // HEADER DECODE
  logic [9:0]   level0 [16];
  logic [9:0]   level1 [16];
  logic [9:0]   level2 [16];
  logic [9:0]   level3 [16];
  logic [9:0]   level4 [16];
  logic [8:0]   head_offset [16];
  logic         needs_dict;
  logic         dict_bad;
  logic         malformed;
  logic         head_poison;

  // Inclusive sums of the field sizes, four levels of adders. The header
  // length is folded into word 0.
  always_comb begin
    needs_dict = 1'b0;
    for (int k = 0; k < 16; k++) begin
      case (header_code[k])
        2'd0:    level0[k] = 10'd0;
        2'd1:    level0[k] = 10'd9;
        2'd2:    level0[k] = 10'd17;
        default: level0[k] = 10'd32;
      endcase
      if (k == 0) begin
        level0[k] = level0[k] + 10'd40;
      end
      needs_dict = needs_dict || (header_code[k] == 2'd1) || (header_code[k] == 2'd2);
    end
    for (int k = 0; k < 16; k++) begin
      level1[k] = level0[k] + ((k % 2 == 1) ? level0[k - 1] : 10'd0);
    end
    for (int k = 0; k < 16; k++) begin
      level2[k] = level1[k] + ((k % 4 >= 2) ? level1[(k / 4) * 4 + 1] : 10'd0);
    end
    for (int k = 0; k < 16; k++) begin
      level3[k] = level2[k] + ((k % 8 >= 4) ? level2[(k / 8) * 8 + 3] : 10'd0);
    end
    for (int k = 0; k < 16; k++) begin
      level4[k] = level3[k] + ((k >= 8) ? level3[7] : 10'd0);
    end
    for (int k = 0; k < 16; k++) begin
      if (header_raw) begin
        head_offset[k] = 9'(32 * k);
      end else if (k == 0) begin
        head_offset[k] = 9'd40;
      end else begin
        head_offset[k] = level4[k - 1][8:0];
      end
    end
  end

  // A raw line must have two beats, and a compressed line as many as its
  // size asks for.
  assign dict_bad    = needs_dict && !(slot_valid[header_version[0]] && (slot_version[header_version[0]] == header_version));
  assign malformed   = header_raw ? header_last : ((level4[15] > 10'd512) || ((level4[15] > 10'd256) == header_last));
  assign head_poison = malformed || dict_bad;

  // EXTRACTION LINE UPDATE
  always_ff @(posedge clk) begin
    if (start) begin
      line_low_data <= head_data;
      line_slot     <= header_version[0];
      line_tag      <= queue_tag[queue_head];
    end
    if (high_pop) begin
      line_high_data <= head_data;
    end else if (direct_now || direct_new) begin
      line_high_data <= rdb_data;
    end
    if (start) begin
      for (int k = 0; k < 16; k++) begin
        line_code[k]   <= header_code[k];
        line_offset[k] <= head_offset[k];
      end
    end else if (issue) begin
      for (int k = 0; k < 12; k++) begin
        line_code[k]   <= line_code[k + 4];
        line_offset[k] <= line_offset[k + 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_busy   <= 1'b0;
      line_group  <= '0;
      line_two    <= 1'b0;
      line_high   <= 1'b0;
      line_poison <= 1'b0;
    end else begin
      if (start) begin
        line_busy   <= 1'b1;
        line_group  <= '0;
        line_two    <= !head_last;
        line_high   <= direct_new;
        line_poison <= head_poison || (direct_new && cut);
      end else begin
        if (issue && (line_group == 2'd3)) begin
          line_busy <= 1'b0;
        end
        if (issue) begin
          line_group <= line_group + 2'd1;
        end
        if (high_pop || direct_now) begin
          line_high <= 1'b1;
        end
        if (high_cut) begin
          line_poison <= 1'b1;
        end
      end
    end
  end

  // WINDOW STAGE
  // Each lane takes the two line words under the top bits of its offset,
  // the first half of the shift.
  logic [31:0]  line_word [17];
  logic [4:0]   window_index [4];
  logic [63:0]  window [4];
  logic [4:0]   window_shift [4];
  logic [1:0]   window_code [4];
  logic         window_valid;
  logic         window_slot;
  logic         window_last;
  logic         window_poison;
  logic [15:0]  window_tag;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      line_word[k]     = line_low_data[32*k +: 32];
      line_word[k + 8] = line_high_data[32*k +: 32];
    end
    line_word[16] = 32'd0;
    for (int lane = 0; lane < 4; lane++) begin
      window_index[lane] = {1'b0, line_offset[lane][8:5]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      window[lane]       <= {line_word[window_index[lane] + 5'd1], line_word[window_index[lane]]};
      window_shift[lane] <= line_offset[lane][4:0];
      window_code[lane]  <= line_code[lane];
    end
    window_slot <= line_slot;
    window_tag  <= line_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid  <= 1'b0;
      window_bubble <= 1'b0;
      window_last   <= 1'b0;
      window_poison <= 1'b0;
    end else begin
      window_valid  <= issue;
      window_bubble <= bubble;
      window_last   <= line_group == 2'd3;
      window_poison <= line_poison || high_cut;
    end
  end

  // FIELD STAGE
  logic         field_last;
  logic         field_poison;
  logic [15:0]  field_tag;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      grp_field[lane] <= 32'(window[lane] >> window_shift[lane]);
      grp_code[lane]  <= window_code[lane];
    end
    grp_slot  <= window_slot;
    field_tag <= window_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid    <= 1'b0;
      bank_wr_gnt  <= 1'b0;
      field_last   <= 1'b0;
      field_poison <= 1'b0;
    end else begin
      grp_valid    <= window_valid;
      bank_wr_gnt  <= window_bubble;
      field_last   <= window_last;
      field_poison <= window_poison;
    end
  end

  // LOOKUP STAGE
  // Follows the decode lanes' bank read and entry select.
  logic         lookup_valid;
  logic         lookup_last;
  logic         lookup_poison;
  logic [15:0]  lookup_tag;

  always_ff @(posedge clk) begin
    lookup_tag <= field_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_last   <= 1'b0;
      lookup_poison <= 1'b0;
    end else begin
      lookup_valid  <= grp_valid;
      lookup_last   <= field_last;
      lookup_poison <= field_poison;
    end
  end

  // HOST BEAT STAGE
  always_ff @(posedge clk) begin
    rd_beat_tag <= lookup_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_beat_valid  <= 1'b0;
      rd_beat_last   <= 1'b0;
      rd_beat_poison <= 1'b0;
      dec_idle       <= 1'b0;
    end else begin
      rd_beat_valid  <= lookup_valid;
      rd_beat_last   <= lookup_last;
      rd_beat_poison <= lookup_poison;
      dec_idle       <= !rdb_valid && !head_valid && !line_busy && !window_valid && !grp_valid && !lookup_valid && !rd_beat_valid;
    end
  end

  // The read credits bound the lines held here.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && (queue_count == 3'(DEPTH))));

endmodule

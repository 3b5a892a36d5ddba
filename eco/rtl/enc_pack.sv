// Packer: places the encoded fields of a line and queues it for the memory port.
module enc_pack #(
  parameter int WR_LINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase_mc,
  input  logic         e0_valid,
  input  logic [1:0]   e0_beat,
  input  logic [15:0]  e0_tag,
  input  logic [1:0]   e5_code  [4],
  input  logic [31:0]  e5_field [4],
  input  logic [5:0]   e5_size  [4],
  input  logic [31:0]  e5_word  [4],
  input  logic [7:0]   cur_version,
  input  logic         raw_only,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [511:0] line_data,
  output logic         line_two,
  output logic [63:0]  line_record,
  output logic [3:0]   wr_lines_done,
  output logic         enc_idle
);

  localparam int HEADER_BITS = 40;
  localparam int GROUP_BITS  = 135;       // four fields at most, shifted by up to 7
  localparam int ENTRY_BITS  = $clog2(WR_LINES);

  // BEAT DELAY TO E5
  logic        delay_valid [1:5];
  logic [1:0]  delay_beat  [1:5];
  logic [15:0] delay_tag   [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[1] <= e0_valid;
      for (int stage = 2; stage <= 5; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_beat[1] <= e0_beat;
    delay_tag[1] <= e0_tag;
    for (int stage = 2; stage <= 5; stage++) begin
      delay_beat[stage] <= delay_beat[stage-1];
      delay_tag[stage] <= delay_tag[stage-1];
    end
  end

  logic       beat_valid;
  logic [1:0] beat;

  assign beat_valid = delay_valid[5];
  assign beat = delay_beat[5];

  // P1 GROUP COMPACTION
  // The four fields of the beat are packed end to end, then moved by the low
  // three bits of the running offset. The byte part of the offset is applied
  // in P2, so neither stage carries the whole shifter.
  logic [63:0]  group_upper;            // fields 2 and 3
  logic [95:0]  group_middle;           // fields 1 to 3
  logic [127:0] group_all;
  logic [7:0]   group_size;

  function automatic logic [127:0] shift_by_code(input logic [127:0] value, input logic [1:0] code);
    case (code)
      2'd1:    shift_by_code = value << 9;
      2'd2:    shift_by_code = value << 17;
      2'd3:    shift_by_code = value << 32;
      default: shift_by_code = value;
    endcase
  endfunction

  always_comb begin
    group_upper = 64'(shift_by_code(128'(e5_field[3]), e5_code[2])) | 64'(e5_field[2]);
    group_middle = 96'(shift_by_code(128'(group_upper), e5_code[1])) | 96'(e5_field[1]);
    group_all = shift_by_code(128'(group_middle), e5_code[0]) | 128'(e5_field[0]);
    group_size = 8'(e5_size[0]) + 8'(e5_size[1]) + 8'(e5_size[2]) + 8'(e5_size[3]);
  end

  // P1 RUNNING OFFSET
  logic [8:0] offset;                   // start of this beat's fields, 40 to 424
  logic [9:0] line_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 9'(HEADER_BITS);
    end else if (beat_valid) begin
      if (beat == 2'd3) begin
        offset <= 9'(HEADER_BITS);
      end else begin
        offset <= offset + 9'(group_size);
      end
    end
  end

  logic [9:0] size_next;
  logic       raw_next;
  logic       line_raw;
  logic       line_raw_only;            // raw_only as the line's first beat entered P1
  logic       line_stored_raw;

  assign size_next = 10'(offset) + 10'(group_size);
  assign raw_next = (size_next > 10'd512);

  always_ff @(posedge clk) begin
    if (beat_valid && beat == 2'd3) begin
      line_size <= size_next;
      line_raw <= raw_next;
    end
  end

  // RAW BYPASS
  // The setting is taken with the first beat. It joins the write enable of
  // the compressed line as the last term, one gate before the register, and
  // the line's raw flag where the line is committed. The next line's first
  // beat can enter P1 at the commit edge, which still reads the old value.
  always_ff @(posedge clk) begin
    if (beat_valid && beat == 2'd0) begin
      line_raw_only <= raw_only;
    end
  end

  assign line_stored_raw = line_raw || line_raw_only;

  // P1 REGISTERS
  logic                   p1_valid;
  logic [1:0]             p1_beat;
  logic [15:0]            p1_tag;
  logic [ENTRY_BITS-1:0]  p1_entry;
  logic [GROUP_BITS-1:0]  p1_group;
  logic [5:0]             p1_byte;
  logic [31:0]            codes;
  logic [ENTRY_BITS-1:0]  fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      fill_entry <= '0;
    end else begin
      p1_valid <= beat_valid;
      if (beat_valid && beat == 2'd3) begin
        fill_entry <= fill_entry + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      p1_beat <= beat;
      p1_tag <= delay_tag[5];
      p1_entry <= fill_entry;
      p1_group <= GROUP_BITS'(group_all) << offset[2:0];
      p1_byte <= offset[8:3];
    end
  end

  // Each beat writes a fixed byte of the codes. A part-select write at a
  // variable base is netlisted as a select with a negative base, which some
  // simulators read as unshifted.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (beat_valid && beat == 2'(slice)) begin
        codes[8*slice +: 8] <= {e5_code[3], e5_code[2], e5_code[1], e5_code[0]};
      end
    end
  end

  // P2 BYTE PLACEMENT
  logic [511:0] placed;
  logic [511:0] accumulated;
  logic [511:0] line_bits;

  assign placed = 512'(p1_group) << {p1_byte, 3'b000};
  assign line_bits = {accumulated[511:HEADER_BITS] | placed[511:HEADER_BITS], cur_version, codes};

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      if (p1_beat == 2'd0) begin
        accumulated <= placed;
      end else begin
        accumulated <= accumulated | placed;
      end
    end
  end

  // LINE QUEUE
  // Words go into the line's entry as they leave E5, and a compressed line
  // overwrites them in P2. The write credit keeps every line between E0 and
  // the queue exit in its own entry. Both write enables come straight from
  // registers, because each drives 512 bits.
  logic [ENTRY_BITS-1:0] fill_entry_next;
  logic [3:0]            word_enable [WR_LINES]; // one bit a beat, for the beat in E5
  logic [WR_LINES-1:0]   data_enable;            // compressed line into its entry in P2

  assign fill_entry_next = (beat_valid && beat == 2'd3) ? fill_entry + 1'b1 : fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_enable <= '0;
      for (int entry = 0; entry < WR_LINES; entry++) begin
        word_enable[entry] <= 4'd0;
      end
    end else begin
      for (int entry = 0; entry < WR_LINES; entry++) begin
        data_enable[entry] <= beat_valid && (beat == 2'd3) && (fill_entry == ENTRY_BITS'(entry)) && !raw_next
                              && !line_raw_only;
        for (int slice = 0; slice < 4; slice++) begin
          word_enable[entry][slice] <= delay_valid[4] && (delay_beat[4] == 2'(slice))
                                       && (fill_entry_next == ENTRY_BITS'(entry));
        end
      end
    end
  end

  logic [511:0]          entry_data    [WR_LINES];
  logic [15:0]           entry_tag     [WR_LINES];
  logic [7:0]            entry_version [WR_LINES];
  logic                  entry_raw     [WR_LINES];
  logic                  entry_two     [WR_LINES];
  logic [9:0]            entry_size    [WR_LINES];
  logic [WR_LINES-1:0]   entry_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  line_commit;
  logic                  line_pop;

  assign line_commit = p1_valid && (p1_beat == 2'd3);
  assign line_pop = phase_mc && line_valid && line_ready;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WR_LINES; entry++) begin
      if (data_enable[entry]) begin
        entry_data[entry] <= line_bits;
      end else begin
        for (int slice = 0; slice < 4; slice++) begin
          if (word_enable[entry][slice]) begin
            entry_data[entry][128*slice +: 128] <= {e5_word[3], e5_word[2], e5_word[1], e5_word[0]};
          end
        end
      end
      if (line_commit && p1_entry == ENTRY_BITS'(entry)) begin
        entry_tag[entry] <= p1_tag;
        entry_version[entry] <= cur_version;
        entry_raw[entry] <= line_stored_raw;
        entry_two[entry] <= line_stored_raw || (line_size > 10'd256);
        entry_size[entry] <= line_stored_raw ? 10'd512 : line_size;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      wr_lines_done <= 4'd0;
    end else begin
      for (int entry = 0; entry < WR_LINES; entry++) begin
        if (line_commit && p1_entry == ENTRY_BITS'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (line_pop && head == ENTRY_BITS'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (line_pop) begin
        head <= head + 1'b1;
        wr_lines_done <= wr_lines_done + 4'd1;
      end
    end
  end

  // HANDOFF TO THE MEMORY PORT
  assign line_valid = rst_n && entry_valid[head];
  assign line_data = entry_data[head];
  assign line_two = entry_two[head];
  assign line_record = {28'd0, entry_size[head], entry_two[head], entry_raw[head], entry_version[head], entry_tag[head]};

  // IDLE STATUS
  logic line_open;                      // first beat placed, last beat not yet committed
  logic beats_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else if (line_commit) begin
      line_open <= 1'b0;
    end else if (p1_valid) begin
      line_open <= 1'b1;
    end
  end

  always_comb begin
    beats_in_flight = e0_valid | p1_valid | line_open;
    for (int stage = 1; stage <= 5; stage++) begin
      beats_in_flight = beats_in_flight | delay_valid[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_idle <= 1'b1;
    end else begin
      enc_idle <= !beats_in_flight && (entry_valid == '0);
    end
  end

endmodule

// Memory controller port: write line staging, record hold and read beat framing.
module mc_if #(
  parameter int RD_LINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_div_n,
  input  logic         rst_core_n,
  input  logic         rst_core_mc_n,
  input  logic         phase_meta,

  // LINES FROM THE PACKER
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [511:0] line_data,
  input  logic         line_two,
  input  logic [63:0]  line_record,

  // MEMORY WRITE
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [255:0] mc_wr_data,
  output logic [15:0]  mc_wr_tag,
  output logic         mc_wr_last,
  output logic         wr_idle,

  // RECORDS TO META_IF
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,

  // MEMORY READ
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [255:0] mc_rd_data,
  input  logic [15:0]  mc_rd_tag,
  input  logic         mc_rd_last,
  input  logic         mc_rd_raw,
  input  logic         rd_hold,
  output logic         rd_held,
  input  logic [3:0]   rd_lines_done,

  // READ BEATS TO THE UNPACKER
  output logic         rdb_valid,
  output logic [255:0] rdb_data,
  output logic [15:0]  rdb_tag,
  output logic         rdb_first,
  output logic         rdb_last,
  output logic         rdb_raw
);

  // WRITE STAGING
  // Two line entries, so that the next line can be taken while the
  // current one still has its last beat on the port.
  logic [511:0] stage_data   [2];
  logic [63:0]  stage_record [2];
  logic [1:0]   stage_two;
  logic [1:0]   stage_count;
  logic         stage_head;
  logic         stage_tail;
  logic         stage_beat;                // beat of the head line on the port
  logic         stage_shown;               // head line has been on the port
  logic         stage_ready;

  logic         head_last;
  logic         line_take;
  logic         beat_take;
  logic         line_done;
  logic [1:0]   stage_count_next;

  // RECORD HOLD
  logic [63:0]  hold_data [2];
  logic [1:0]   hold_count;
  logic         hold_head;
  logic         hold_tail;
  logic         hold_room;
  logic         hold_pop;
  logic [1:0]   hold_count_next;

  assign head_last = !stage_two[stage_head] || stage_beat;
  assign hold_room = hold_count != 2'd2;

  // Valid and ready fall with rst_n itself, so that no beat moves at the
  // first mc_clk edge of a reset.
  assign mc_wr_valid = rst_n && (stage_count != 2'd0) && (!head_last || hold_room);
  assign mc_wr_data  = stage_beat ? stage_data[stage_head][511:256] : stage_data[stage_head][255:0];
  assign mc_wr_tag   = stage_record[stage_head][15:0];
  assign mc_wr_last  = head_last;

  assign line_ready = rst_n && stage_ready;
  assign line_take  = line_valid && line_ready;
  assign beat_take  = mc_wr_valid && mc_wr_ready;
  assign line_done  = beat_take && head_last;

  always_comb begin
    stage_count_next = stage_count;
    if (line_take && !line_done) begin
      stage_count_next = stage_count + 2'd1;
    end else if (!line_take && line_done) begin
      stage_count_next = stage_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_take) begin
      stage_data[stage_tail]   <= line_data;
      stage_record[stage_tail] <= line_record;
    end
  end

  // An mc_clk domain reset drops the head line at its first edge only if
  // mc_wr_valid has been high for it. A line that has not reached the port
  // leaves after the reset.
  always_ff @(posedge clk) begin
    if (!por_div_n) begin
      stage_two   <= '0;
      stage_count <= '0;
      stage_head  <= 1'b0;
      stage_tail  <= 1'b0;
      stage_beat  <= 1'b0;
      stage_shown <= 1'b0;
      stage_ready <= 1'b0;
    end else if (!rst_n) begin
      if (stage_shown) begin
        stage_head  <= !stage_head;
        stage_count <= stage_count - 2'd1;
      end
      stage_beat  <= 1'b0;
      stage_shown <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      if (line_take) begin
        stage_two[stage_tail] <= line_two;
        stage_tail            <= !stage_tail;
      end
      if (line_done) begin
        stage_head  <= !stage_head;
        stage_beat  <= 1'b0;
        stage_shown <= 1'b0;
      end else begin
        if (beat_take) begin
          stage_beat <= 1'b1;
        end
        if (mc_wr_valid) begin
          stage_shown <= 1'b1;
        end
      end
      stage_count <= stage_count_next;
      stage_ready <= stage_count_next != 2'd2;
    end
  end

  // RECORD HOLD UPDATE
  // Kept through an mc_clk domain reset, because the lines of these
  // records are already in memory.
  assign rec_valid = rst_n && (hold_count != 2'd0);
  assign rec_data  = hold_data[hold_head];
  assign hold_pop  = phase_meta && rec_valid && rec_ready;

  always_comb begin
    hold_count_next = hold_count;
    if (line_done && !hold_pop) begin
      hold_count_next = hold_count + 2'd1;
    end else if (!line_done && hold_pop) begin
      hold_count_next = hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      hold_data[hold_tail] <= stage_record[stage_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!por_div_n) begin
      hold_count <= '0;
      hold_head  <= 1'b0;
      hold_tail  <= 1'b0;
    end else begin
      if (line_done) begin
        hold_tail <= !hold_tail;
      end
      if (hold_pop) begin
        hold_head <= !hold_head;
      end
      hold_count <= hold_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_idle <= 1'b0;
    end else begin
      wr_idle <= (stage_count_next == 2'd0) && (hold_count_next == 2'd0);
    end
  end

  // READ FRAMING
  logic       read_mid;                    // first beat taken, line not ended
  logic       read_discard;                // rest of a line cut by a core reset
  logic [3:0] read_taken;
  logic       read_take;
  logic       read_first;
  logic       read_end;
  logic       read_mid_next;
  logic [3:0] read_taken_next;
  logic [3:0] read_in_flight;
  logic       read_ready;

  // The core_clk domain's reset closes the port through its mc_clk register,
  // one core_clk edge before that domain acts on it.
  assign mc_rd_ready = rst_n && rst_core_mc_n && read_ready;
  assign read_take   = mc_rd_valid && mc_rd_ready;
  assign read_first = !read_mid;
  assign read_end   = read_take && (mc_rd_last || read_mid);

  assign read_mid_next   = read_take ? !read_end : read_mid;
  assign read_taken_next = read_taken + 4'(read_take && read_first);
  assign read_in_flight  = read_taken_next - rd_lines_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mid     <= 1'b0;
      read_discard <= 1'b0;
    end else begin
      read_mid <= read_mid_next;
      if (read_end) begin
        read_discard <= 1'b0;
      end else if (!rst_core_n && read_mid_next) begin
        read_discard <= 1'b1;
      end
    end
  end

  // The taken count follows the core domain, which keeps delivering the
  // lines already handed over when only mc_clk is reset.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_taken <= '0;
    end else begin
      read_taken <= read_taken_next;
    end
  end

  // A first beat is refused in the cycle after another first beat, so
  // lines reach the unpacker at most once every four core cycles.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_core_n) begin
      read_ready <= 1'b0;
    end else if (read_mid_next) begin
      read_ready <= 1'b1;
    end else begin
      read_ready <= !rd_hold && (read_in_flight < 4'(RD_LINES)) && !(read_take && read_first);
    end
  end

  // Held rises one mc_clk cycle after the last beat taken, by which time
  // the unpacker's idle flag already covers that beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_held <= 1'b0;
    end else begin
      rd_held <= rd_hold && !read_mid_next && !read_take;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdb_valid <= 1'b0;
    end else begin
      rdb_valid <= read_take && rst_core_n && !read_discard;
    end
  end

  always_ff @(posedge clk) begin
    rdb_data <= mc_rd_data;
    if (read_take) begin
      rdb_first <= read_first;
      rdb_last  <= mc_rd_last || read_mid;
    end
    if (read_take && read_first) begin
      rdb_tag <= mc_rd_tag;
      rdb_raw <= mc_rd_raw;
    end
  end

endmodule

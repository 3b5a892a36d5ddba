// Host port: write beat intake with line credits, sampling and the read beat queue.
module host_if #(
  parameter int WR_LINES = 4,
  parameter int RD_LINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phase_meta,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [127:0] host_wr_data,
  input  logic [15:0]  host_wr_tag,
  input  logic         host_wr_last,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [127:0] host_rd_data,
  output logic [15:0]  host_rd_tag,
  output logic         host_rd_last,
  output logic         host_rd_poison,
  input  logic         wr_hold,
  output logic         wr_held,
  input  logic [3:0]   wr_lines_done,
  output logic         e0_valid,
  output logic [1:0]   e0_beat,
  output logic [127:0] e0_data,
  output logic [15:0]  e0_tag,
  input  logic         sample_enable,
  output logic         sample_valid,
  output logic [31:0]  sample_word,
  output logic [15:0]  frame_errors,
  input  logic         frame_errors_clear,
  input  logic         rd_beat_valid,
  input  logic [127:0] rd_beat_data,
  input  logic [15:0]  rd_beat_tag,
  input  logic         rd_beat_last,
  input  logic         rd_beat_poison,
  output logic [3:0]   rd_lines_done,
  output logic         rd_idle
);

  localparam int RD_BEATS = 4 * RD_LINES;
  localparam int RD_PTR_BITS = $clog2(RD_BEATS);

  // WRITE INTAKE
  logic       wr_accept;
  logic       first_accept;
  logic [1:0] wr_beat;                  // beat expected next
  logic [3:0] lines_admitted;
  logic [3:0] lines_outstanding;
  logic       credit_now;
  logic       boundary_next;
  logic       wr_ready;

  // The port's ready and valid fall with rst_n itself, so that no beat moves
  // at the edge where the reset acts.
  assign host_wr_ready = rst_n && wr_ready;
  assign wr_accept = host_wr_valid && host_wr_ready;
  assign first_accept = wr_accept && (wr_beat == 2'd0);
  assign lines_outstanding = lines_admitted - wr_lines_done;
  assign credit_now = (lines_outstanding < 4'(WR_LINES));
  assign boundary_next = wr_accept ? (wr_beat == 2'd3) : (wr_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_beat <= 2'd0;
      lines_admitted <= 4'd0;
      wr_ready <= 1'b0;
      wr_held <= 1'b0;
    end else begin
      if (wr_accept) begin
        wr_beat <= wr_beat + 2'd1;
      end
      if (first_accept) begin
        lines_admitted <= lines_admitted + 4'd1;
      end
      if (!boundary_next) begin
        wr_ready <= 1'b1;
      end else begin
        wr_ready <= !wr_hold && credit_now;
      end
      wr_held <= wr_hold && boundary_next;
    end
  end

  // E0 REGISTER
  logic       e0_frame_error;
  logic [5:0] line_count;               // lines accepted since reset, modulo 64
  logic [5:0] e0_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_frame_error <= 1'b0;
      line_count <= 6'd0;
    end else begin
      e0_valid <= wr_accept;
      e0_frame_error <= wr_accept && (host_wr_last != (wr_beat == 2'd3));
      if (first_accept) begin
        line_count <= line_count + 6'd1;
      end
    end
  end

  // The lanes read e0_data only with e0_valid, so it loads every cycle.
  always_ff @(posedge clk) begin
    e0_data <= host_wr_data;
    if (wr_accept) begin
      e0_beat <= wr_beat;
    end
    if (first_accept) begin
      e0_tag <= host_wr_tag;
      e0_line <= line_count;
    end
  end

  // FRAME ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors <= 16'd0;
    end else if (frame_errors_clear) begin
      frame_errors <= {15'd0, e0_frame_error};
    end else if (e0_frame_error && frame_errors != 16'hffff) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // LINE SAMPLING
  // Line n gives word n[5:2] when n is a multiple of 4. The sample is held
  // over exactly one meta_clk edge.
  logic        sample_take;
  logic [31:0] sample_candidate;

  assign sample_candidate = e0_data[32*e0_line[3:2] +: 32];
  assign sample_take = e0_valid && (e0_line[1:0] == 2'd0) && (e0_beat == e0_line[5:4])
                       && sample_enable && (sample_candidate != 32'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (sample_take) begin
      sample_valid <= 1'b1;
    end else if (phase_meta) begin
      sample_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take) begin
      sample_word <= sample_candidate;
    end
  end

  // READ BEAT QUEUE
  // The decode path never stalls, and memory read credits bound the beats in
  // flight to RD_BEATS. Every arriving beat is written at the write pointer,
  // and a beat that goes straight to an empty output register is read out of
  // its slot in the same cycle. The slot writes then never wait for
  // host_rd_ready, which arrives late from the port.
  logic [127:0]           queue_data   [RD_BEATS];
  logic [15:0]            queue_tag    [RD_BEATS];
  logic                   queue_last   [RD_BEATS];
  logic                   queue_poison [RD_BEATS];
  logic [RD_PTR_BITS:0]   queue_write;
  logic [RD_PTR_BITS:0]   queue_read;
  logic [RD_PTR_BITS:0]   queue_write_next;
  logic [RD_PTR_BITS:0]   queue_read_next;
  logic                   queue_empty;
  logic                   output_load;
  logic                   output_fill;
  logic                   output_valid_next;
  logic                   rd_valid;

  assign host_rd_valid = rst_n && rd_valid;
  assign queue_empty = (queue_write == queue_read);
  assign output_load = !rd_valid || host_rd_ready;
  assign output_fill = output_load && (!queue_empty || rd_beat_valid);
  assign output_valid_next = output_fill || (rd_valid && !host_rd_ready);
  assign queue_write_next = queue_write + (RD_PTR_BITS+1)'(rd_beat_valid);
  assign queue_read_next = queue_read + (RD_PTR_BITS+1)'(output_fill);

  always_ff @(posedge clk) begin
    if (rd_beat_valid) begin
      queue_data[queue_write[RD_PTR_BITS-1:0]] <= rd_beat_data;
      queue_tag[queue_write[RD_PTR_BITS-1:0]] <= rd_beat_tag;
      queue_last[queue_write[RD_PTR_BITS-1:0]] <= rd_beat_last;
      queue_poison[queue_write[RD_PTR_BITS-1:0]] <= rd_beat_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      rd_valid <= 1'b0;
      host_rd_last <= 1'b0;
      host_rd_poison <= 1'b0;
      rd_idle <= 1'b1;
      rd_lines_done <= 4'd0;
    end else begin
      queue_write <= queue_write_next;
      queue_read <= queue_read_next;
      rd_valid <= output_valid_next;
      if (output_fill) begin
        host_rd_last <= queue_empty ? rd_beat_last : queue_last[queue_read[RD_PTR_BITS-1:0]];
        host_rd_poison <= queue_empty ? rd_beat_poison : queue_poison[queue_read[RD_PTR_BITS-1:0]];
      end
      rd_idle <= !output_valid_next && (queue_write_next == queue_read_next);
      if (host_rd_valid && host_rd_ready && host_rd_last) begin
        rd_lines_done <= rd_lines_done + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_fill) begin
      host_rd_data <= queue_empty ? rd_beat_data : queue_data[queue_read[RD_PTR_BITS-1:0]];
      host_rd_tag <= queue_empty ? rd_beat_tag : queue_tag[queue_read[RD_PTR_BITS-1:0]];
    end
  end

endmodule

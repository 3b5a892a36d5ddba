// Metadata port: record queue toward the memory controller and free event intake.
module meta_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_div_n,
  input  logic        rec_valid,
  output logic        rec_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] rec_data,           // bits 63..36 are zero
  // verilator lint_on UNUSEDSIGNAL
  output logic        meta_out_valid,
  input  logic        meta_out_ready,
  output logic [63:0] meta_out_data,
  input  logic        meta_in_valid,
  output logic        meta_in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] meta_in_data,       // bits 63..9 are ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic        enq_valid,
  output logic [7:0]  enq_version,
  output logic        enq_raw,
  output logic        free_valid,
  output logic [7:0]  free_version,
  output logic        free_raw
);

  localparam int DEPTH = 4;
  localparam int RECORD_BITS = 36;        // bits 63..36 of a record are zero

  logic [RECORD_BITS-1:0] entry [DEPTH];  // entry 0 is the head
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   push;
  logic                   pop;
  logic [2:0]             write_slot;
  logic                   out_valid;
  logic                   in_ready;

  // RECORD QUEUE
  assign push       = rec_valid && rec_ready;
  assign pop        = meta_out_valid && meta_out_ready;
  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign write_slot = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!por_div_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_slot == 3'(i)) begin
        entry[i] <= rec_data[RECORD_BITS-1:0];
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  // The queue is kept through a meta_clk domain reset, which only pauses
  // delivery in both directions. The port's valid falls with rst_n itself,
  // so that no record leaves at the edge where the reset acts.
  always_ff @(posedge clk) begin
    if (!rst_n || !por_div_n) begin
      rec_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      rec_ready <= count_next < 3'(DEPTH);
      out_valid <= count_next != 3'd0;
    end
  end

  assign meta_out_valid = rst_n && out_valid;

  assign meta_out_data = {{(64 - RECORD_BITS){1'b0}}, entry[0]};

  // RECORD COUNT PULSE
  always_ff @(posedge clk) begin
    if (!por_div_n) begin
      enq_valid <= 1'b0;
    end else begin
      enq_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      enq_version <= rec_data[23:16];
      enq_raw     <= rec_data[24];
    end
  end

  // FREE EVENTS
  // Ready falls with rst_n itself, so that no event is taken at the edge
  // where the reset acts and then lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      in_ready   <= 1'b1;
      free_valid <= meta_in_valid && meta_in_ready;
    end
  end

  assign meta_in_ready = rst_n && in_ready;

  always_ff @(posedge clk) begin
    if (meta_in_valid && meta_in_ready) begin
      free_version <= meta_in_data[7:0];
      free_raw     <= meta_in_data[8];
    end
  end

endmodule

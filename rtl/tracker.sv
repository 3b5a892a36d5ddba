// Live line counts per dictionary slot, kept from records and free events.
module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_div_n,
  input  logic [7:0]  cur_version,
  input  logic        enq_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  enq_version,        // only the slot bit counts
  // verilator lint_on UNUSEDSIGNAL
  input  logic        enq_raw,
  input  logic        free_valid,
  input  logic [7:0]  free_version,
  input  logic        free_raw,
  input  logic        free_errors_clear,
  output logic [31:0] live [2],
  output logic [15:0] free_errors
);

  logic [7:0] known_version;
  logic [7:0] previous_version;
  logic       increment [2];
  logic       decrement [2];
  logic       free_known;
  logic       free_error;

  // The version is taken into meta_clk first, so that the compare and the
  // count update get a whole meta_clk period instead of one core period.
  // cur_version only moves at the end of an install, before any line of the
  // new version exists.
  always_ff @(posedge clk) begin
    known_version <= cur_version;
  end

  // EVENT DECODE
  assign previous_version = known_version - 8'd1;
  assign free_known       = free_version == known_version || free_version == previous_version;

  // A free event for a count at zero is accepted when a record of the same
  // slot is counted in this cycle, because both events apply together.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      increment[slot] = enq_valid && !enq_raw && enq_version[0] == slot[0];
      decrement[slot] = free_valid && !free_raw && free_known && free_version[0] == slot[0]
                        && (live[slot] != 32'd0 || increment[slot]);
    end
  end

  assign free_error = free_valid && !free_raw && !(decrement[0] || decrement[1]);

  // LIVE COUNTS
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!por_div_n) begin
        live[slot] <= '0;
      end else if (increment[slot] && !decrement[slot]) begin
        live[slot] <= live[slot] + 32'd1;
      end else if (decrement[slot] && !increment[slot]) begin
        live[slot] <= live[slot] - 32'd1;
      end
    end
  end

  // FREE ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_errors <= '0;
    end else if (free_errors_clear) begin
      free_errors <= {15'd0, free_error};
    end else if (free_error && free_errors != 16'hFFFF) begin
      free_errors <= free_errors + 16'd1;
    end
  end

endmodule

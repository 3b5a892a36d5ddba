// Decode lane: bank read of a word's entry, entry select and delta add.
module dec_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // GROUP FROM THE UNPACKER
  input  logic         grp_valid,
  input  logic         grp_slot,
  input  logic [1:0]   grp_code,
  input  logic [31:0]  grp_field,

  // INSTALL PORTS
  input  logic         bank_we,
  input  logic [7:0]   bank_waddr,
  input  logic [127:0] bank_wdata,
  input  logic         bank_re,
  input  logic [7:0]   bank_raddr,
  output logic [127:0] bank_rdata,

  output logic [31:0]  word
);

  // BANK ACCESS
  // The unpacker leaves the bank unread in every cycle with a write, and
  // install reads come only while the decode path is empty.
  logic       lookup;
  logic [7:0] bank_addr;

  assign lookup = grp_valid && ((grp_code == 2'd1) || (grp_code == 2'd2));

  always_comb begin
    if (bank_we) begin
      bank_addr = bank_waddr;
    end else if (lookup) begin
      bank_addr = {grp_slot, grp_field[8:2]};
    end else begin
      bank_addr = bank_raddr;
    end
  end

  sram_256x128 u_bank (
    .clk   (clk),
    .ce    (bank_we || lookup || bank_re),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // PIPELINE REGISTERS
  logic        pipe_clk;
  logic        pipe_valid;
  logic [1:0]  pipe_code;
  logic [31:0] pipe_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= grp_valid;
    end
  end

  clk_gate u_pipe_gate (
    .clk         (clk),
    .enable      (grp_valid || pipe_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      pipe_code <= 2'd0;
    end else begin
      pipe_code <= grp_code;
    end
    pipe_field <= grp_field;
  end

  // ENTRY SELECT
  // The selected entry is registered before the delta add, so that the
  // bank output path ends here. Every code leaves a base and a delta, the
  // delta zero for all but the delta code, and the add needs no code.
  logic [31:0] entry;
  logic [31:0] base;
  logic [7:0]  delta;

  assign entry = bank_rdata[32*pipe_field[1:0] +: 32];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      delta <= 8'd0;
    end else if (pipe_code == 2'd2) begin
      delta <= pipe_field[16:9];
    end else begin
      delta <= 8'd0;
    end
    case (pipe_code)
      2'd0:    base <= 32'd0;
      2'd3:    base <= pipe_field;
      default: base <= entry;
    endcase
  end

  // DELTA ADD
  // The delta moves the upper 24 bits by at most one, so they are taken
  // from a precomputed increment or decrement after the low byte's carry.
  // Both carries are written as prefix trees to keep the path to the host
  // read queue short.
  logic [7:0]  generate_bits [4];
  logic [7:0]  propagate_bits [4];
  logic [7:0]  low_sum;
  logic        low_carry;
  logic [23:0] high_up;
  logic [23:0] high_down;
  logic [23:0] high_sum;

  always_comb begin
    generate_bits[0]  = base[7:0] & delta;
    propagate_bits[0] = base[7:0] ^ delta;
    for (int level = 1; level < 4; level++) begin
      for (int i = 0; i < 8; i++) begin
        if (i >= (1 << (level - 1))) begin
          generate_bits[level][i]  = generate_bits[level - 1][i] | (propagate_bits[level - 1][i] & generate_bits[level - 1][i - (1 << (level - 1))]);
          propagate_bits[level][i] = propagate_bits[level - 1][i] & propagate_bits[level - 1][i - (1 << (level - 1))];
        end else begin
          generate_bits[level][i]  = generate_bits[level - 1][i];
          propagate_bits[level][i] = propagate_bits[level - 1][i];
        end
      end
    end
    low_sum[0] = propagate_bits[0][0];
    for (int i = 1; i < 8; i++) begin
      low_sum[i] = propagate_bits[0][i] ^ generate_bits[3][i - 1];
    end
    low_carry = generate_bits[3][7];
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      high_up[i]   = base[8 + i] ^ ((i == 0) || (&(base[8 +: 24] | ~(24'hffffff >> (24 - i)))));
      high_down[i] = base[8 + i] ^ ((i == 0) || !(|(base[8 +: 24] & (24'hffffff >> (24 - i)))));
    end
  end

  always_comb begin
    if (low_carry == delta[7]) begin
      high_sum = base[31:8];
    end else if (low_carry) begin
      high_sum = high_up;
    end else begin
      high_sum = high_down;
    end
  end

  assign word = {high_sum, low_sum};

endmodule

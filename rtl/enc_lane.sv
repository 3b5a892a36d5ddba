// Encode lane: nearest dictionary entry of one word in its own bucket.
module enc_lane #(
  parameter int CANDIDATES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         e0_valid,
  input  logic [31:0]  e0_word,
  input  logic         dict_valid,
  input  logic         copy_we,
  input  logic [5:0]   copy_addr,
  input  logic [255:0] copy_wdata,
  output logic [1:0]   e5_code,
  output logic [31:0]  e5_field,
  output logic [5:0]   e5_size,
  output logic [31:0]  e5_word
);

  localparam int WAYS = 8;                // ways in a bucket row, compare tree width

  localparam logic [1:0] CODE_ZERO  = 2'd0;
  localparam logic [1:0] CODE_INDEX = 2'd1;
  localparam logic [1:0] CODE_DELTA = 2'd2;
  localparam logic [1:0] CODE_RAW   = 2'd3;

  // STAGE VALIDS
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic e4_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // PIPELINE CLOCK GATE
  logic pipe_clk;
  logic pipe_enable;

  assign pipe_enable = e0_valid | e1_valid | e2_valid | e3_valid | e4_valid;

  clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // E1 BUCKET HASH AND COPY ACCESS
  logic [5:0]   bucket;
  logic [255:0] row_data;
  logic [31:0]  e1_word;

  assign bucket = e0_word[31:26] ^ e0_word[25:20] ^ e0_word[19:14] ^ e0_word[13:8];

  // The install fills the copy only while the write path is empty, so a
  // write never meets a lookup.
  sram_64x256 u_copy (
    .clk   (clk),
    .ce    (e0_valid | copy_we),
    .we    (copy_we),
    .addr  (copy_we ? copy_addr : bucket),
    .wdata (copy_wdata),
    .rdata (row_data)
  );

  always_ff @(posedge pipe_clk) begin
    e1_word <= e0_word;
  end

  // E2 ROW REGISTER
  logic [31:0] e2_entry [CANDIDATES];
  logic [31:0] e2_word;

  always_ff @(posedge pipe_clk) begin
    e2_word <= e1_word;
    for (int way = 0; way < CANDIDATES; way++) begin
      e2_entry[way] <= row_data[32*way +: 32];
    end
  end

  // E3 SUBTRACTS AND RANGE CHECKS
  // Only the low byte of each difference is formed by subtraction. The upper
  // 24 bits of word minus entry are 0 or all ones exactly when the upper
  // parts are equal or differ by one, so the range check is built from
  // compares of constant depth instead of a 32-bit carry chain.
  logic [8:0]  low_difference [CANDIDATES]; // bit 8 is the borrow into bit 8
  logic [7:0]  negated        [CANDIDATES];
  logic        upper_zero     [CANDIDATES];
  logic        upper_ones     [CANDIDATES];
  logic        e3_near        [CANDIDATES]; // difference within -128..127
  logic [7:0]  e3_delta       [CANDIDATES];
  logic [7:0]  e3_distance    [CANDIDATES]; // |difference|, 128 for -128
  logic        e3_zero;
  logic [31:0] e3_word;

  // One above modulo 2^24: the bits that differ form a low run of ones, and
  // above each changed bit the next one up tells the value of upper there.
  function automatic logic one_above(input logic [23:0] upper, input logic [23:0] lower);
    logic [23:0] change;
    logic        result;
    change = upper ^ lower;
    result = (change != 24'd0);
    for (int position = 0; position < 23; position++) begin
      result = result & (change[position] | ~change[position+1]);
      result = result & (~change[position] | (upper[position] ^ change[position+1]));
    end
    return result;
  endfunction

  always_comb begin
    for (int way = 0; way < CANDIDATES; way++) begin
      logic upper_equal;
      logic word_above;
      logic entry_above;
      low_difference[way] = {1'b0, e2_word[7:0]} - {1'b0, e2_entry[way][7:0]};
      negated[way] = 8'd0 - low_difference[way][7:0];
      upper_equal = (e2_word[31:8] == e2_entry[way][31:8]);
      word_above = one_above(e2_word[31:8], e2_entry[way][31:8]);
      entry_above = one_above(e2_entry[way][31:8], e2_word[31:8]);
      upper_zero[way] = low_difference[way][8] ? word_above : upper_equal;
      upper_ones[way] = low_difference[way][8] ? upper_equal : entry_above;
    end
  end

  always_ff @(posedge pipe_clk) begin
    e3_word <= e2_word;
    e3_zero <= (e2_word == 32'd0);
    for (int way = 0; way < CANDIDATES; way++) begin
      e3_near[way] <= low_difference[way][7] ? upper_ones[way] : upper_zero[way];
      e3_delta[way] <= low_difference[way][7:0];
      e3_distance[way] <= low_difference[way][7] ? negated[way] : low_difference[way][7:0];
    end
  end

  // E4 COMPARE TREE, FIRST TWO LEVELS
  // Key is {out of range, distance}, so a way out of range always loses and
  // the lower way wins a tie. The last level of the tree is in E5, because
  // three levels of 9-bit compare and select do not fit one cycle.
  logic [8:0] key_way   [WAYS];
  logic [7:0] delta_way [WAYS];
  logic [8:0] key_l1    [4];
  logic [2:0] way_l1    [4];
  logic [7:0] delta_l1  [4];
  logic [8:0] key_l2    [2];
  logic [2:0] way_l2    [2];
  logic [7:0] delta_l2  [2];
  logic       any_near;
  logic       any_exact;

  // Ways past CANDIDATES are never in range.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (way < CANDIDATES) begin
        key_way[way] = {~e3_near[way], e3_distance[way]};
        delta_way[way] = e3_delta[way];
      end else begin
        key_way[way] = 9'h1ff;
        delta_way[way] = 8'd0;
      end
    end

    for (int pair = 0; pair < 4; pair++) begin
      if (key_way[2*pair+1] < key_way[2*pair]) begin
        key_l1[pair] = key_way[2*pair+1];
        way_l1[pair] = 3'(2*pair+1);
        delta_l1[pair] = delta_way[2*pair+1];
      end else begin
        key_l1[pair] = key_way[2*pair];
        way_l1[pair] = 3'(2*pair);
        delta_l1[pair] = delta_way[2*pair];
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (key_l1[2*pair+1] < key_l1[2*pair]) begin
        key_l2[pair] = key_l1[2*pair+1];
        way_l2[pair] = way_l1[2*pair+1];
        delta_l2[pair] = delta_l1[2*pair+1];
      end else begin
        key_l2[pair] = key_l1[2*pair];
        way_l2[pair] = way_l1[2*pair];
        delta_l2[pair] = delta_l1[2*pair];
      end
    end

    any_near = 1'b0;
    any_exact = 1'b0;
    for (int way = 0; way < CANDIDATES; way++) begin
      any_near = any_near | e3_near[way];
      any_exact = any_exact | (e3_near[way] && e3_distance[way] == 8'd0);
    end
  end

  logic [1:0]  e4_code;
  logic [5:0]  e4_bucket;
  logic [8:0]  e4_key   [2];
  logic [2:0]  e4_way   [2];
  logic [7:0]  e4_delta [2];
  logic [31:0] e4_word;

  always_ff @(posedge pipe_clk) begin
    e4_word <= e3_word;
    e4_bucket <= e3_word[31:26] ^ e3_word[25:20] ^ e3_word[19:14] ^ e3_word[13:8];
    for (int side = 0; side < 2; side++) begin
      e4_key[side] <= key_l2[side];
      e4_way[side] <= way_l2[side];
      e4_delta[side] <= delta_l2[side];
    end
    if (e3_zero) begin
      e4_code <= CODE_ZERO;
    end else if (!dict_valid || !any_near) begin
      e4_code <= CODE_RAW;
    end else if (any_exact) begin
      e4_code <= CODE_INDEX;
    end else begin
      e4_code <= CODE_DELTA;
    end
  end

  // E5 LAST COMPARE, FIELD AND SIZE
  logic [8:0] index;
  logic [7:0] delta;

  always_comb begin
    if (e4_key[1] < e4_key[0]) begin
      index = {e4_bucket, e4_way[1]};
      delta = e4_delta[1];
    end else begin
      index = {e4_bucket, e4_way[0]};
      delta = e4_delta[0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    e5_code <= e4_code;
    e5_word <= e4_word;
    case (e4_code)
      CODE_INDEX: begin
        e5_field <= {23'd0, index};
        e5_size <= 6'd9;
      end
      CODE_DELTA: begin
        e5_field <= {15'd0, delta, index};
        e5_size <= 6'd17;
      end
      CODE_RAW: begin
        e5_field <= e4_word;
        e5_size <= 6'd32;
      end
      default: begin
        e5_field <= 32'd0;
        e5_size <= 6'd0;
      end
    endcase
  end

endmodule

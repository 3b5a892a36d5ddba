// Sampled write values and their counts, streamed out for an install.
module sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_div_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_word,
  input  logic        freeze,
  output logic        ready,
  output logic        table_valid,
  input  logic        table_ready,
  output logic [7:0]  table_row,
  output logic [63:0] table_data
);

  logic        data_clk;
  logic        data_enable;

  logic [7:0]  init_row;
  logic        sample_take;
  logic        read_pending;                // table read at the coming edge
  logic        compute_pending;             // read data valid, new row at the coming edge
  logic        write_pending;               // table write at the coming edge
  logic        update_busy;
  logic [31:0] update_word;
  logic [5:0]  update_bucket;
  logic [7:0]  update_row;

  logic [31:0] old_value;
  logic [31:0] old_count;
  logic [31:0] new_value;
  logic [31:0] new_count;
  logic [63:0] write_values;
  logic [63:0] write_counts;

  logic        freeze_seen;
  logic        streaming;
  logic [8:0]  stream_row;                 // next row to read, 256 when all are read
  logic        stream_read;
  logic        stream_data;                // value row from the stream read is at the table output
  logic [7:0]  stream_data_row;
  logic        output_free;

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [63:0] values_rdata;
  logic [63:0] counts_rdata;

  // DATAPATH CLOCK GATE
  assign data_enable = sample_take || compute_pending || stream_data;

  clk_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // TABLE INITIALIZATION
  always_ff @(posedge clk) begin
    if (!por_div_n) begin
      init_row <= '0;
      ready    <= 1'b0;
    end else if (!ready) begin
      init_row <= init_row + 8'd1;
      ready    <= init_row == 8'd255;
    end
  end

  // SAMPLE INTAKE
  assign update_busy = read_pending || compute_pending;
  assign sample_take = sample_valid && ready && !freeze && !streaming && !update_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      compute_pending <= 1'b0;
      write_pending   <= 1'b0;
    end else begin
      read_pending    <= sample_take;
      compute_pending <= read_pending;
      write_pending   <= compute_pending;
    end
  end

  always_ff @(posedge data_clk) begin
    if (sample_take) begin
      update_word <= sample_word;
    end
  end

  assign update_bucket = update_word[31:26] ^ update_word[25:20] ^ update_word[19:14] ^ update_word[13:8];
  assign update_row    = {update_bucket, update_word[10:9]};

  // UPDATE RULE
  assign old_value = update_word[8] ? values_rdata[63:32] : values_rdata[31:0];
  assign old_count = update_word[8] ? counts_rdata[63:32] : counts_rdata[31:0];

  always_comb begin
    new_value = old_value;
    new_count = old_count;
    if (old_count == 32'd0) begin
      new_value = update_word;
      new_count = 32'd1;
    end else if (update_word[31:8] == old_value[31:8]) begin
      if (old_count != 32'hFFFF_FFFF) begin
        new_count = old_count + 32'd1;
      end
    end else begin
      new_count = old_count - 32'd1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (compute_pending) begin
      write_values <= update_word[8] ? {new_value, values_rdata[31:0]} : {values_rdata[63:32], new_value};
      write_counts <= update_word[8] ? {new_count, counts_rdata[31:0]} : {counts_rdata[63:32], new_count};
    end
  end

  // TABLE STREAM
  // Rows start again from 0 on every rise of freeze, and an update already
  // taken is written back before the first stream read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_seen <= 1'b0;
    end else begin
      freeze_seen <= freeze;
    end
  end

  assign streaming   = freeze && freeze_seen && ready;
  assign output_free = !table_valid || table_ready;
  assign stream_read = streaming && !update_busy && !write_pending
                       && (stream_data ? !output_free || !stream_row[8] : !stream_row[8]);

  always_ff @(posedge clk) begin
    if (!rst_n || !streaming) begin
      stream_row  <= '0;
      stream_data <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      if (stream_read && !(stream_data && !output_free)) begin
        stream_row <= stream_row + 9'd1;
      end
      if (stream_data && output_free) begin
        table_valid <= 1'b1;
      end else if (output_free) begin
        table_valid <= 1'b0;
      end
      stream_data <= stream_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read && !(stream_data && !output_free)) begin
      stream_data_row <= stream_row[7:0];
    end
  end

  always_ff @(posedge data_clk) begin
    if (stream_data && output_free) begin
      table_data <= values_rdata;
      table_row  <= stream_data_row;
    end
  end

  // TABLE PORTS
  // A stalled stream row is read again at its own address, because the
  // macro output is undefined after a cycle without a read.
  always_comb begin
    table_ce   = 1'b0;
    table_we   = 1'b0;
    table_addr = update_row;
    if (!ready) begin
      table_ce   = 1'b1;
      table_we   = 1'b1;
      table_addr = init_row;
    end else if ((read_pending || write_pending) && rst_n) begin
      table_ce   = 1'b1;
      table_we   = write_pending;
    end else if (stream_read) begin
      table_addr = stream_data && !output_free ? stream_data_row : stream_row[7:0];
    end
  end

  sram_256x64 u_values (
    .clk   (clk),
    .ce    (table_ce || stream_read),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (ready ? write_values : 64'd0),
    .rdata (values_rdata)
  );

  sram_256x64 u_counts (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (ready ? write_counts : 64'd0),
    .rdata (counts_rdata)
  );

endmodule

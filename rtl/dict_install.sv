// Dictionary state and the install of a new version into the decode banks and encode copies.
module dict_install (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         por_n,
  input  logic         phase_meta,
  input  logic         rst_meta_n,
  input  logic         install_request,
  output logic         install_pending,
  output logic         fill_flag,
  output logic [7:0]   cur_version,
  output logic         dict_valid,
  output logic [1:0]   slot_valid,
  output logic [7:0]   slot_version [2],
  input  logic [31:0]  live [2],
  input  logic         sampler_ready,
  output logic         sampler_freeze,
  input  logic         table_valid,
  output logic         table_ready,
  input  logic [7:0]   table_row,
  input  logic [63:0]  table_data,
  output logic         wr_hold,
  input  logic         wr_held,
  input  logic         enc_idle,
  input  logic         mc_wr_idle,
  output logic         rd_hold,
  input  logic         rd_held,
  input  logic         dec_idle,
  input  logic         host_rd_idle,
  output logic         bank_wr_req,
  input  logic         bank_wr_gnt,
  output logic [7:0]   bank_waddr,
  output logic [127:0] bank_wdata,
  output logic         bank_re,
  output logic [7:0]   bank_raddr,
  input  logic [127:0] bank_rdata,
  output logic         copy_we,
  output logic [5:0]   copy_addr,
  output logic [255:0] copy_wdata
);

  // A read drain needs four idle samples in a row, because the last beat
  // accepted at the mc_clk edge that raises rd_held reaches dec_idle up to
  // two core cycles later.
  localparam int READ_SAMPLES = 4;

  // A write drain needs five idle samples in a row. The last record enters
  // the record queue at the meta_clk edge M that makes mc_wr_idle high, the
  // tracker counts it at M+4, and the core first reads that count at M+5.
  localparam int WRITE_SAMPLES = 5;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_WAIT,                            // sampler ready, live count of the slot zero
    STEP_READ_DRAIN,                      // reads held until the decode path is empty
    STEP_DECODE,                          // decode bank rows from the frozen value table
    STEP_WRITE_DRAIN,                     // host intake held until the write path is empty
    STEP_FILL_DRAIN,                      // reads held again before the encode copy fill
    STEP_FILL                             // encode copies from decode bank 0
  } step_t;

  step_t       step;
  step_t       step_next;
  logic [7:0]  next_version;
  logic        install_slot;
  logic        live_zero;
  logic        meta_restart;
  logic        finish;

  logic        path_idle;
  logic [2:0]  idle_count;
  logic        drain_done;

  logic        freeze_low_seen;
  logic        table_take;
  logic        expect_odd;
  logic        last_row_taken;
  logic [63:0] even_row;
  logic        bank_write_done;
  logic        bank_wr_req_next;

  logic [7:0]  fill_index;                // next bank 0 row to read, 128 when all are read
  logic        read_issued;
  logic        read_half;
  logic [5:0]  read_bucket;

  assign next_version = cur_version + 8'd1;
  assign install_slot = next_version[0];
  assign dict_valid   = slot_valid[cur_version[0]];

  // STEP SEQUENCE
  always_ff @(posedge clk) begin
    live_zero <= live[install_slot] == 32'd0;
  end

  assign meta_restart = !rst_meta_n && (step == STEP_WAIT || step == STEP_READ_DRAIN || step == STEP_DECODE);
  assign finish       = step == STEP_FILL && copy_we && copy_addr == 6'd63;

  always_comb begin
    case (step)
      STEP_READ_DRAIN,
      STEP_FILL_DRAIN:  path_idle = rd_held && dec_idle;
      STEP_WRITE_DRAIN: path_idle = wr_held && enc_idle && mc_wr_idle;
      default:          path_idle = 1'b0;
    endcase
  end

  assign drain_done = path_idle && idle_count == 3'(step == STEP_WRITE_DRAIN ? WRITE_SAMPLES - 1 : READ_SAMPLES - 1);

  always_comb begin
    step_next = step;
    if (meta_restart) begin
      step_next = STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE:        if (install_pending && rst_meta_n) step_next = STEP_WAIT;
        STEP_WAIT:        if (sampler_ready && live_zero) step_next = STEP_READ_DRAIN;
        STEP_READ_DRAIN:  if (drain_done) step_next = STEP_DECODE;
        STEP_DECODE:      if (last_row_taken && !bank_wr_req) step_next = STEP_WRITE_DRAIN;
        STEP_WRITE_DRAIN: if (drain_done) step_next = STEP_FILL_DRAIN;
        STEP_FILL_DRAIN:  if (drain_done) step_next = STEP_FILL;
        STEP_FILL:        if (finish) step_next = STEP_IDLE;
        default:          step_next = STEP_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !por_n) begin
      step       <= STEP_IDLE;
      idle_count <= '0;
    end else begin
      step <= step_next;
      if (path_idle && step_next == step) begin
        idle_count <= idle_count + 3'd1;
      end else begin
        idle_count <= '0;
      end
    end
  end

  // HOLDS
  // Host intake stays held while the fill flag is set, also through a core
  // reset, because the encode copies may then hold part of the next version.
  always_ff @(posedge clk) begin
    if (!rst_n || !por_n) begin
      wr_hold <= fill_flag && por_n;
      rd_hold <= 1'b0;
    end else begin
      wr_hold <= (fill_flag && !finish) || step_next == STEP_WRITE_DRAIN || step_next == STEP_FILL_DRAIN
                 || step_next == STEP_FILL;
      rd_hold <= step_next == STEP_READ_DRAIN || step_next == STEP_FILL_DRAIN || step_next == STEP_FILL;
    end
  end

  // DICTIONARY STATE
  always_ff @(posedge clk) begin
    if (!por_n) begin
      cur_version     <= '0;
      slot_valid      <= '0;
      slot_version[0] <= '0;
      slot_version[1] <= '0;
      install_pending <= 1'b0;
      fill_flag       <= 1'b0;
    end else begin
      if (finish) begin
        install_pending <= 1'b0;
      end else if (install_request) begin
        install_pending <= 1'b1;
      end

      if (step == STEP_READ_DRAIN && step_next == STEP_DECODE) begin
        slot_valid[install_slot] <= 1'b0;
      end

      if (step == STEP_WRITE_DRAIN && step_next == STEP_FILL_DRAIN) begin
        fill_flag <= 1'b1;
      end

      if (finish) begin
        cur_version                <= next_version;
        slot_valid[install_slot]   <= 1'b1;
        slot_version[install_slot] <= next_version;
        fill_flag                  <= 1'b0;
      end
    end
  end

  // SAMPLER FREEZE
  // Freeze rises only after the sampler has seen it low at a meta_clk edge,
  // so every install restart streams the table again from row 0.
  always_ff @(posedge clk) begin
    if (!rst_n || !por_n) begin
      sampler_freeze  <= 1'b0;
      freeze_low_seen <= 1'b0;
    end else begin
      if (step_next == STEP_IDLE || step_next == STEP_WAIT || step_next == STEP_READ_DRAIN) begin
        sampler_freeze <= 1'b0;
      end else if (step == STEP_DECODE && freeze_low_seen) begin
        sampler_freeze <= 1'b1;
      end

      if (sampler_freeze) begin
        freeze_low_seen <= 1'b0;
      end else if (phase_meta) begin
        freeze_low_seen <= 1'b1;
      end
    end
  end

  // DECODE BANK ROWS
  // Value rows 2k and 2k+1 form decode row k of the slot, the even row in
  // bits 63..0.
  assign table_take       = phase_meta && table_valid && table_ready;
  assign bank_write_done  = bank_wr_req && bank_wr_gnt;
  assign bank_wr_req_next = (bank_wr_req && !bank_write_done) || (table_take && table_row[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || !por_n || step_next != STEP_DECODE) begin
      table_ready    <= 1'b0;
      bank_wr_req    <= 1'b0;
      expect_odd     <= 1'b0;
      last_row_taken <= 1'b0;
    end else begin
      bank_wr_req <= bank_wr_req_next;
      if (table_take) begin
        expect_odd     <= !table_row[0];
        last_row_taken <= table_row == 8'd255;
      end
      table_ready <= sampler_freeze && !(table_take ? table_row == 8'd255 : last_row_taken)
                     && !((table_take ? !table_row[0] : expect_odd) && bank_wr_req_next);
    end
  end

  always_ff @(posedge clk) begin
    if (table_take && !table_row[0]) begin
      even_row <= table_data;
    end
    if (table_take && table_row[0]) begin
      bank_waddr <= {install_slot, table_row[7:1]};
      bank_wdata <= {table_data, even_row};
    end
  end

  // ENCODE COPY FILL
  // Two reads of bank 0 per bucket, half 0 into bits 127..0 of the copy row.
  // The next bucket's half 0 lands at the edge of the copy write, which still
  // takes the old value.
  always_ff @(posedge clk) begin
    if (!rst_n || !por_n || step_next != STEP_FILL) begin
      fill_index  <= '0;
      bank_re     <= 1'b0;
      read_issued <= 1'b0;
      copy_we     <= 1'b0;
    end else begin
      bank_re     <= !fill_index[7];
      read_issued <= bank_re;
      copy_we     <= read_issued && read_half;
      if (!fill_index[7]) begin
        fill_index <= fill_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fill_index[7]) begin
      bank_raddr <= {install_slot, fill_index[6:0]};
    end
    read_half   <= bank_raddr[0];
    read_bucket <= bank_raddr[6:1];
    if (read_issued && !read_half) begin
      copy_wdata[127:0] <= bank_rdata;
    end
    if (read_issued && read_half) begin
      copy_wdata[255:128] <= bank_rdata;
      copy_addr           <= read_bucket;
    end
  end

endmodule

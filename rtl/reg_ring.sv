// Register ring frame parser, control and status registers, and their clock crossings.
module reg_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_meta,
  input  logic        rst_meta_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic [7:0]  cur_version,
  input  logic [1:0]  slot_valid,
  input  logic        install_pending,
  input  logic        fill_flag,
  input  logic [15:0] frame_errors,
  output logic        install_request,
  output logic        sample_enable,
  output logic        frame_errors_clear,
  input  logic [31:0] live [2],
  input  logic [15:0] free_errors,
  input  logic        sampler_ready,
  output logic        free_errors_clear
);

  localparam logic [31:0] ID_VALUE = 32'h434D_0001;

  // Command bits toward the core domain
  localparam int COMMAND_INSTALL = 2;
  localparam int COMMAND_CLEAR   = 1;
  localparam int COMMAND_ENABLE  = 0;

  // FRAME PARSER STATE
  logic [2:0]  position;                   // byte of the current frame, 0 where a frame may begin
  logic        frame_write;
  logic        frame_target;
  logic [7:0]  frame_register;
  logic        write_lsb;
  logic        write_strobe;
  logic [31:0] read_data;
  logic [31:0] register_value;

  // RING REGISTERS
  logic        ctrl_sample_enable;
  logic        install_waiting;
  logic        install_confirm;
  logic        install_seen;
  logic        frame_clear_waiting;
  logic        free_clear_waiting;

  // CORE HANDSHAKE
  logic        core_req;
  logic [2:0]  core_command;
  logic        core_req_synced;
  logic        core_ack;
  logic [27:0] core_status;
  logic        core_ack_synced;
  logic        core_launch;
  logic        core_capture;
  logic [27:0] core_copy;

  // META HANDSHAKE
  logic        meta_req;
  logic        meta_command;
  logic        meta_req_synced;
  logic        meta_ack;
  logic [80:0] meta_status;
  logic        meta_ack_synced;
  logic        meta_launch;
  logic        meta_capture;
  logic [80:0] meta_copy;

  logic        copy_clk;
  logic        copy_enable;

  // FRAME PARSER
  assign write_strobe = position == 3'd5 && frame_target && frame_write;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      position <= '0;
      ring_out <= '0;
    end else begin
      case (position)
        3'd0: begin
          if (ring_in[7]) begin
            ring_out <= {ring_in[7:6], ring_in[5:0] - 6'd1};
            position <= 3'd1;
          end else begin
            ring_out <= ring_in;
          end
        end
        3'd1: begin
          ring_out <= ring_in;
          position <= 3'd2;
        end
        default: begin
          if (frame_target && !frame_write) begin
            ring_out <= read_data[7:0];
          end else begin
            ring_out <= ring_in;
          end
          position <= position == 3'd5 ? 3'd0 : position + 3'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ring) begin
    if (position == 3'd0) begin
      frame_write  <= ring_in[6];
      frame_target <= ring_in[5:0] == 6'd0;
    end
    if (position == 3'd1) begin
      frame_register <= ring_in;
      read_data      <= register_value;
    end else begin
      read_data <= {8'd0, read_data[31:8]};
    end
    if (position == 3'd2) begin
      write_lsb <= ring_in[0];
    end
  end

  // REGISTER READ
  assign install_seen = install_waiting || (core_req && core_command[COMMAND_INSTALL]) || install_confirm
                        || core_copy[10];

  always_comb begin
    case (ring_in)
      8'd0:    register_value = ID_VALUE;
      8'd1:    register_value = {31'd0, ctrl_sample_enable};
      8'd2:    register_value = {31'd0, install_seen};
      8'd3:    register_value = {19'd0, core_copy[11], meta_copy[80], install_seen, core_copy[9:0]};
      8'd4:    register_value = meta_copy[31:0];
      8'd5:    register_value = meta_copy[63:32];
      8'd6:    register_value = {16'd0, meta_copy[79:64]};
      8'd7:    register_value = {16'd0, core_copy[27:12]};
      default: register_value = '0;
    endcase
  end

  // REGISTER WRITE
  // A command waits here until the next handshake round carries it, and a
  // write during a round joins the following one.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ctrl_sample_enable  <= 1'b1;
      install_waiting     <= 1'b0;
      frame_clear_waiting <= 1'b0;
      free_clear_waiting  <= 1'b0;
    end else begin
      if (write_strobe && frame_register == 8'd1) begin
        ctrl_sample_enable <= write_lsb;
      end

      if (write_strobe && frame_register == 8'd2 && write_lsb) begin
        install_waiting <= 1'b1;
      end else if (core_launch) begin
        install_waiting <= 1'b0;
      end

      if (write_strobe && frame_register == 8'd7) begin
        frame_clear_waiting <= 1'b1;
      end else if (core_launch) begin
        frame_clear_waiting <= 1'b0;
      end

      if (write_strobe && frame_register == 8'd6) begin
        free_clear_waiting <= 1'b1;
      end else if (meta_launch) begin
        free_clear_waiting <= 1'b0;
      end
    end
  end

  // CORE HANDSHAKE, RING SIDE
  // The core snapshot taken with a command predates it, so a delivered
  // install still reads as pending until the next snapshot arrives.
  assign core_launch  = !core_req && !core_ack_synced;
  assign core_capture = core_req && core_ack_synced;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      core_req        <= 1'b0;
      install_confirm <= 1'b0;
    end else if (core_launch) begin
      core_req <= 1'b1;
    end else if (core_capture) begin
      core_req        <= 1'b0;
      install_confirm <= core_command[COMMAND_INSTALL];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      core_command <= '0;
    end else if (core_launch) begin
      core_command[COMMAND_INSTALL] <= install_waiting;
      core_command[COMMAND_CLEAR]   <= frame_clear_waiting;
      core_command[COMMAND_ENABLE]  <= ctrl_sample_enable;
    end
  end

  sync_2ff u_core_ack_sync (
    .clk (clk_ring),
    .d   (core_ack),
    .q   (core_ack_synced)
  );

  // CORE HANDSHAKE, CORE SIDE
  sync_2ff u_core_req_sync (
    .clk (clk_core),
    .d   (core_req),
    .q   (core_req_synced)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ack           <= 1'b0;
      install_request    <= 1'b0;
      frame_errors_clear <= 1'b0;
      sample_enable      <= 1'b1;
    end else begin
      install_request    <= 1'b0;
      frame_errors_clear <= 1'b0;
      if (core_req_synced && !core_ack) begin
        core_ack           <= 1'b1;
        install_request    <= core_command[COMMAND_INSTALL];
        frame_errors_clear <= core_command[COMMAND_CLEAR];
        sample_enable      <= core_command[COMMAND_ENABLE];
      end else if (!core_req_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // A snapshot is taken only out of reset, so that the copies keep the values
  // from before a held reset.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && core_req_synced && !core_ack) begin
      core_status <= {frame_errors, fill_flag, install_pending, slot_valid, cur_version};
    end
  end

  // META HANDSHAKE, RING SIDE
  assign meta_launch  = !meta_req && !meta_ack_synced;
  assign meta_capture = meta_req && meta_ack_synced;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      meta_req     <= 1'b0;
      meta_command <= 1'b0;
    end else if (meta_launch) begin
      meta_req     <= 1'b1;
      meta_command <= free_clear_waiting;
    end else if (meta_capture) begin
      meta_req <= 1'b0;
    end
  end

  sync_2ff u_meta_ack_sync (
    .clk (clk_ring),
    .d   (meta_ack),
    .q   (meta_ack_synced)
  );

  // META HANDSHAKE, META SIDE
  sync_2ff u_meta_req_sync (
    .clk (clk_meta),
    .d   (meta_req),
    .q   (meta_req_synced)
  );

  always_ff @(posedge clk_meta) begin
    if (!rst_meta_n) begin
      meta_ack          <= 1'b0;
      free_errors_clear <= 1'b0;
    end else begin
      free_errors_clear <= 1'b0;
      if (meta_req_synced && !meta_ack) begin
        meta_ack          <= 1'b1;
        free_errors_clear <= meta_command;
      end else if (!meta_req_synced) begin
        meta_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_meta) begin
    if (rst_meta_n && meta_req_synced && !meta_ack) begin
      meta_status <= {sampler_ready, free_errors, live[1], live[0]};
    end
  end

  // STATUS COPIES
  assign copy_enable = core_capture || meta_capture || !rst_ring_n;

  clk_gate u_copy_gate (
    .clk         (clk_ring),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_ring_n) begin
      core_copy <= '0;
      meta_copy <= '0;
    end else begin
      if (core_capture) begin
        core_copy <= core_status;
      end
      if (meta_capture) begin
        meta_copy <= meta_status;
      end
    end
  end

endmodule

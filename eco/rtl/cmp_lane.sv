// One inline compression lane of the memory expander, wiring only.
module cmp_lane #(
  parameter int CANDIDATES = 6
) (
  // CLOCKS, RESETS, TEST
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         por_rst_n,
  input  logic         core_rst_n,
  input  logic         mc_rst_n,
  input  logic         meta_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         phase_mc,
  output logic         phase_meta,

  // HOST WRITE
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [127:0] host_wr_data,
  input  logic [15:0]  host_wr_tag,
  input  logic         host_wr_last,

  // HOST READ
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [127:0] host_rd_data,
  output logic [15:0]  host_rd_tag,
  output logic         host_rd_last,
  output logic         host_rd_poison,

  // MEMORY WRITE
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [255:0] mc_wr_data,
  output logic [15:0]  mc_wr_tag,
  output logic         mc_wr_last,

  // MEMORY READ
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [255:0] mc_rd_data,
  input  logic [15:0]  mc_rd_tag,
  input  logic         mc_rd_last,
  input  logic         mc_rd_raw,

  // METADATA
  output logic         meta_out_valid,
  input  logic         meta_out_ready,
  output logic [63:0]  meta_out_data,
  input  logic         meta_in_valid,
  output logic         meta_in_ready,
  input  logic [63:0]  meta_in_data,

  // RING
  input  logic         ring_clk,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out
);

  localparam int WR_LINES = 4;            // write credits, lines between E0 and the line queue exit
  localparam int RD_LINES = 4;            // read credits, lines between the memory read port and the host queue exit

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_mc;
  logic clk_meta;
  logic clk_ring;
  logic rst_core_n;
  logic rst_core_mc_n;
  logic rst_mc_n;
  logic rst_meta_n;
  logic rst_ring_n;
  logic por_n;
  logic por_div_n;

  clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .scan_clk      (scan_clk),
    .ring_clk      (ring_clk),
    .test_mode     (test_mode),
    .por_rst_n     (por_rst_n),
    .core_rst_n    (core_rst_n),
    .mc_rst_n      (mc_rst_n),
    .meta_rst_n    (meta_rst_n),
    .ring_rst_n    (ring_rst_n),
    .clk_core      (clk_core),
    .clk_mc        (clk_mc),
    .clk_meta      (clk_meta),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_core_mc_n (rst_core_mc_n),
    .rst_mc_n      (rst_mc_n),
    .rst_meta_n    (rst_meta_n),
    .rst_ring_n    (rst_ring_n),
    .por_n         (por_n),
    .por_div_n     (por_div_n),
    .phase_mc      (phase_mc),
    .phase_meta    (phase_meta)
  );

  // DICTIONARY STATE
  logic [7:0]   cur_version;
  logic         dict_valid;
  logic [1:0]   slot_valid;
  logic [7:0]   slot_version [2];
  logic         install_pending;
  logic         fill_flag;

  // WRITE PATH SIGNALS
  logic         e0_valid;
  logic [1:0]   e0_beat;
  logic [127:0] e0_data;
  logic [15:0]  e0_tag;
  logic [1:0]   e5_code  [4];
  logic [31:0]  e5_field [4];
  logic [5:0]   e5_size  [4];
  logic [31:0]  e5_word  [4];
  logic         copy_we;
  logic [5:0]   copy_addr;
  logic [255:0] copy_wdata;
  logic         line_valid;
  logic         line_ready;
  logic [511:0] line_data;
  logic         line_two;
  logic [63:0]  line_record;
  logic [3:0]   wr_lines_done;
  logic         enc_idle;
  logic         wr_hold;
  logic         wr_held;
  logic         mc_wr_idle;
  logic         sample_valid;
  logic [31:0]  sample_word;
  logic         sample_enable;
  logic         raw_only;
  logic [15:0]  frame_errors;
  logic         frame_errors_clear;

  // READ PATH SIGNALS
  logic         rdb_valid;
  logic [255:0] rdb_data;
  logic [15:0]  rdb_tag;
  logic         rdb_first;
  logic         rdb_last;
  logic         rdb_raw;
  logic         grp_valid;
  logic         grp_slot;
  logic [1:0]   grp_code  [4];
  logic [31:0]  grp_field [4];
  logic [31:0]  dec_word  [4];
  logic         rd_beat_valid;
  logic [15:0]  rd_beat_tag;
  logic         rd_beat_last;
  logic         rd_beat_poison;
  logic [3:0]   rd_lines_done;
  logic         rd_hold;
  logic         rd_held;
  logic         dec_idle;
  logic         host_rd_idle;
  logic         bank_wr_req;
  logic         bank_wr_gnt;
  logic [7:0]   bank_waddr;
  logic [127:0] bank_wdata;
  logic         bank_re;
  logic [7:0]   bank_raddr;
  logic [127:0] bank_rdata [4];

  // METADATA SIGNALS
  logic         rec_valid;
  logic         rec_ready;
  logic [63:0]  rec_data;
  logic         enq_valid;
  logic [7:0]   enq_version;
  logic         enq_raw;
  logic         free_valid;
  logic [7:0]   free_version;
  logic         free_raw;
  logic [31:0]  live [2];
  logic [15:0]  free_errors;
  logic         free_errors_clear;
  logic         sampler_ready;
  logic         sampler_freeze;
  logic         table_valid;
  logic         table_ready;
  logic [7:0]   table_row;
  logic [63:0]  table_data;
  logic         install_request;

  // HOST PORT
  host_if #(
    .WR_LINES (WR_LINES),
    .RD_LINES (RD_LINES)
  ) u_host_if (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .phase_meta         (phase_meta),
    .host_wr_valid      (host_wr_valid),
    .host_wr_ready      (host_wr_ready),
    .host_wr_data       (host_wr_data),
    .host_wr_tag        (host_wr_tag),
    .host_wr_last       (host_wr_last),
    .host_rd_valid      (host_rd_valid),
    .host_rd_ready      (host_rd_ready),
    .host_rd_data       (host_rd_data),
    .host_rd_tag        (host_rd_tag),
    .host_rd_last       (host_rd_last),
    .host_rd_poison     (host_rd_poison),
    .wr_hold            (wr_hold),
    .wr_held            (wr_held),
    .wr_lines_done      (wr_lines_done),
    .e0_valid           (e0_valid),
    .e0_beat            (e0_beat),
    .e0_data            (e0_data),
    .e0_tag             (e0_tag),
    .sample_enable      (sample_enable),
    .sample_valid       (sample_valid),
    .sample_word        (sample_word),
    .frame_errors       (frame_errors),
    .frame_errors_clear (frame_errors_clear),
    .rd_beat_valid      (rd_beat_valid),
    .rd_beat_data       ({dec_word[3], dec_word[2], dec_word[1], dec_word[0]}),
    .rd_beat_tag        (rd_beat_tag),
    .rd_beat_last       (rd_beat_last),
    .rd_beat_poison     (rd_beat_poison),
    .rd_lines_done      (rd_lines_done),
    .rd_idle            (host_rd_idle)
  );

  // ENCODE LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_enc
    enc_lane #(
      .CANDIDATES (CANDIDATES)
    ) u_enc_lane (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .scan_en    (scan_en),
      .e0_valid   (e0_valid),
      .e0_word    (e0_data[32*lane +: 32]),
      .dict_valid (dict_valid),
      .copy_we    (copy_we),
      .copy_addr  (copy_addr),
      .copy_wdata (copy_wdata),
      .e5_code    (e5_code[lane]),
      .e5_field   (e5_field[lane]),
      .e5_size    (e5_size[lane]),
      .e5_word    (e5_word[lane])
    );
  end

  // PACKER
  enc_pack #(
    .WR_LINES (WR_LINES)
  ) u_enc_pack (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .phase_mc      (phase_mc),
    .e0_valid      (e0_valid),
    .e0_beat       (e0_beat),
    .e0_tag        (e0_tag),
    .e5_code       (e5_code),
    .e5_field      (e5_field),
    .e5_size       (e5_size),
    .e5_word       (e5_word),
    .cur_version   (cur_version),
    .raw_only      (raw_only),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_two      (line_two),
    .line_record   (line_record),
    .wr_lines_done (wr_lines_done),
    .enc_idle      (enc_idle)
  );

  // MEMORY PORT
  mc_if #(
    .RD_LINES (RD_LINES)
  ) u_mc_if (
    .clk           (clk_mc),
    .rst_n         (rst_mc_n),
    .por_div_n     (por_div_n),
    .rst_core_n    (rst_core_n),
    .rst_core_mc_n (rst_core_mc_n),
    .phase_meta    (phase_meta),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_two      (line_two),
    .line_record   (line_record),
    .mc_wr_valid   (mc_wr_valid),
    .mc_wr_ready   (mc_wr_ready),
    .mc_wr_data    (mc_wr_data),
    .mc_wr_tag     (mc_wr_tag),
    .mc_wr_last    (mc_wr_last),
    .wr_idle       (mc_wr_idle),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .mc_rd_valid   (mc_rd_valid),
    .mc_rd_ready   (mc_rd_ready),
    .mc_rd_data    (mc_rd_data),
    .mc_rd_tag     (mc_rd_tag),
    .mc_rd_last    (mc_rd_last),
    .mc_rd_raw     (mc_rd_raw),
    .rd_hold       (rd_hold),
    .rd_held       (rd_held),
    .rd_lines_done (rd_lines_done),
    .rdb_valid     (rdb_valid),
    .rdb_data      (rdb_data),
    .rdb_tag       (rdb_tag),
    .rdb_first     (rdb_first),
    .rdb_last      (rdb_last),
    .rdb_raw       (rdb_raw)
  );

  // UNPACKER
  dec_unpack u_dec_unpack (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .phase_mc       (phase_mc),
    .rst_mc_n       (rst_mc_n),
    .rdb_valid      (rdb_valid),
    .rdb_data       (rdb_data),
    .rdb_tag        (rdb_tag),
    .rdb_first      (rdb_first),
    .rdb_last       (rdb_last),
    .rdb_raw        (rdb_raw),
    .slot_valid     (slot_valid),
    .slot_version   (slot_version),
    .bank_wr_req    (bank_wr_req),
    .bank_wr_gnt    (bank_wr_gnt),
    .grp_valid      (grp_valid),
    .grp_slot       (grp_slot),
    .grp_code       (grp_code),
    .grp_field      (grp_field),
    .rd_beat_valid  (rd_beat_valid),
    .rd_beat_tag    (rd_beat_tag),
    .rd_beat_last   (rd_beat_last),
    .rd_beat_poison (rd_beat_poison),
    .dec_idle       (dec_idle)
  );

  // DECODE LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_dec
    dec_lane u_dec_lane (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .scan_en    (scan_en),
      .grp_valid  (grp_valid),
      .grp_slot   (grp_slot),
      .grp_code   (grp_code[lane]),
      .grp_field  (grp_field[lane]),
      .bank_we    (bank_wr_req & bank_wr_gnt),
      .bank_waddr (bank_waddr),
      .bank_wdata (bank_wdata),
      .bank_re    (bank_re),
      .bank_raddr (bank_raddr),
      .bank_rdata (bank_rdata[lane]),
      .word       (dec_word[lane])
    );
  end

  // INSTALL
  dict_install u_dict_install (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .por_n           (por_n),
    .phase_meta      (phase_meta),
    .rst_meta_n      (rst_meta_n),
    .install_request (install_request),
    .install_pending (install_pending),
    .fill_flag       (fill_flag),
    .cur_version     (cur_version),
    .dict_valid      (dict_valid),
    .slot_valid      (slot_valid),
    .slot_version    (slot_version),
    .live            (live),
    .sampler_ready   (sampler_ready),
    .sampler_freeze  (sampler_freeze),
    .table_valid     (table_valid),
    .table_ready     (table_ready),
    .table_row       (table_row),
    .table_data      (table_data),
    .wr_hold         (wr_hold),
    .wr_held         (wr_held),
    .enc_idle        (enc_idle),
    .mc_wr_idle      (mc_wr_idle),
    .rd_hold         (rd_hold),
    .rd_held         (rd_held),
    .dec_idle        (dec_idle),
    .host_rd_idle    (host_rd_idle),
    .bank_wr_req     (bank_wr_req),
    .bank_wr_gnt     (bank_wr_gnt),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .bank_re         (bank_re),
    .bank_raddr      (bank_raddr),
    .bank_rdata      (bank_rdata[0]),
    .copy_we         (copy_we),
    .copy_addr       (copy_addr),
    .copy_wdata      (copy_wdata)
  );

  // SAMPLER
  sampler u_sampler (
    .clk           (clk_meta),
    .rst_n         (rst_meta_n),
    .por_div_n     (por_div_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_word   (sample_word),
    .freeze        (sampler_freeze),
    .ready         (sampler_ready),
    .table_valid   (table_valid),
    .table_ready   (table_ready),
    .table_row     (table_row),
    .table_data    (table_data)
  );

  // TRACKER
  tracker u_tracker (
    .clk               (clk_meta),
    .rst_n             (rst_meta_n),
    .por_div_n         (por_div_n),
    .cur_version       (cur_version),
    .enq_valid         (enq_valid),
    .enq_version       (enq_version),
    .enq_raw           (enq_raw),
    .free_valid        (free_valid),
    .free_version      (free_version),
    .free_raw          (free_raw),
    .free_errors_clear (free_errors_clear),
    .live              (live),
    .free_errors       (free_errors)
  );

  // METADATA PORT
  meta_if u_meta_if (
    .clk            (clk_meta),
    .rst_n          (rst_meta_n),
    .por_div_n      (por_div_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .meta_out_valid (meta_out_valid),
    .meta_out_ready (meta_out_ready),
    .meta_out_data  (meta_out_data),
    .meta_in_valid  (meta_in_valid),
    .meta_in_ready  (meta_in_ready),
    .meta_in_data   (meta_in_data),
    .enq_valid      (enq_valid),
    .enq_version    (enq_version),
    .enq_raw        (enq_raw),
    .free_valid     (free_valid),
    .free_version   (free_version),
    .free_raw       (free_raw)
  );

  // REGISTER RING
  reg_ring u_reg_ring (
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .por_core_n         (por_n),
    .clk_meta           (clk_meta),
    .rst_meta_n         (rst_meta_n),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .cur_version        (cur_version),
    .slot_valid         (slot_valid),
    .install_pending    (install_pending),
    .fill_flag          (fill_flag),
    .frame_errors       (frame_errors),
    .install_request    (install_request),
    .sample_enable      (sample_enable),
    .raw_only           (raw_only),
    .frame_errors_clear (frame_errors_clear),
    .live               (live),
    .free_errors        (free_errors),
    .sampler_ready      (sampler_ready),
    .free_errors_clear  (free_errors_clear)
  );

endmodule

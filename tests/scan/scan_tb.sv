`timescale 1ns/1ps

module scan_tb;

  localparam time HALF_PERIOD = 5ns;
  localparam int  MAX_SHIFTS  = 65536;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [7:0]   pattern [MAX_SHIFTS];
  int           shifts;
  string        pattern_file;
  string        response_file;
  int           response;

  // UNUSED OUTPUTS
  logic         host_wr_ready;
  logic         host_rd_valid;
  logic [127:0] host_rd_data;
  logic [15:0]  host_rd_tag;
  logic         host_rd_last;
  logic         host_rd_poison;
  logic         mc_wr_valid;
  logic [255:0] mc_wr_data;
  logic [15:0]  mc_wr_tag;
  logic         mc_wr_last;
  logic         mc_rd_ready;
  logic         meta_out_valid;
  logic [63:0]  meta_out_data;
  logic         meta_in_ready;
  logic [7:0]   ring_out;
  logic         phase_mc;
  logic         phase_meta;

  // Functional clocks stay low and every reset stays released, so only scan_clk moves the registers.
  cmp_lane dut (
    .core_clk       (1'b0),
    .scan_clk       (scan_clk),
    .por_rst_n      (1'b1),
    .core_rst_n     (1'b1),
    .mc_rst_n       (1'b1),
    .meta_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phase_mc       (phase_mc),
    .phase_meta     (phase_meta),
    .host_wr_valid  (1'b0),
    .host_wr_ready  (host_wr_ready),
    .host_wr_data   (128'd0),
    .host_wr_tag    (16'd0),
    .host_wr_last   (1'b0),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (1'b0),
    .host_rd_data   (host_rd_data),
    .host_rd_tag    (host_rd_tag),
    .host_rd_last   (host_rd_last),
    .host_rd_poison (host_rd_poison),
    .mc_wr_valid    (mc_wr_valid),
    .mc_wr_ready    (1'b0),
    .mc_wr_data     (mc_wr_data),
    .mc_wr_tag      (mc_wr_tag),
    .mc_wr_last     (mc_wr_last),
    .mc_rd_valid    (1'b0),
    .mc_rd_ready    (mc_rd_ready),
    .mc_rd_data     (256'd0),
    .mc_rd_tag      (16'd0),
    .mc_rd_last     (1'b0),
    .mc_rd_raw      (1'b0),
    .meta_out_valid (meta_out_valid),
    .meta_out_ready (1'b0),
    .meta_out_data  (meta_out_data),
    .meta_in_valid  (1'b0),
    .meta_in_ready  (meta_in_ready),
    .meta_in_data   (64'd0),
    .ring_clk       (1'b0),
    .ring_in        (8'd0),
    .ring_out       (ring_out)
  );

  // SHIFT
  // scan_in changes on the falling edge and scan_out is sampled just before the rising edge, the
  // way a tester strobes it, so that no sample races the shift.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("shifts=%d", shifts)) begin
      $display("SCAN FAIL missing +pattern, +response or +shifts");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, shifts - 1);
    response = $fopen(response_file, "w");

    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = pattern[shift];
      #(HALF_PERIOD - 1ns);
      $fdisplay(response, "%b", scan_out);
      #1ns;
      scan_clk = 1'b1;
      #HALF_PERIOD;
      scan_clk = 1'b0;
    end
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $display("SCAN DONE %0d shifts", shifts);
    $finish;
  end

endmodule

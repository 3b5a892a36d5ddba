// Clock roots, the divide-by-2 and divide-by-4 gates, and the reset synchronizers.
module clk_rst (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic ring_clk,
  input  logic test_mode,
  input  logic por_rst_n,
  input  logic core_rst_n,
  input  logic mc_rst_n,
  input  logic meta_rst_n,
  input  logic ring_rst_n,
  output logic clk_core,
  output logic clk_mc,
  output logic clk_meta,
  output logic clk_ring,
  output logic rst_core_n,
  output logic rst_core_mc_n,
  output logic rst_mc_n,
  output logic rst_meta_n,
  output logic rst_ring_n,
  output logic por_n,
  output logic por_div_n,
  output logic phase_mc,
  output logic phase_meta
);

  logic [1:0] divide_count;
  logic       en_mc;                      // this core cycle ends with an mc_clk edge
  logic       en_meta;                    // this core cycle ends with a meta_clk edge
  logic [3:0] por_delay;
  logic       core_sync_n;
  logic       core_mc_n;                  // core reset taken at an mc_clk edge

  // SCAN CLOCK MUXES
  clk_mux u_core_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_core)
  );

  clk_mux u_ring_mux (
    .clk_func    (ring_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_ring)
  );

  // POWER-ON RESET
  always_ff @(posedge clk_core) begin
    por_n <= por_rst_n;
  end

  // The mc_clk and meta_clk registers see por_div_n low at the first mc_clk
  // edges E+2 and E+4 and at the first meta_clk edge E+4. It rises after E+5.
  always_ff @(posedge clk_core) begin
    if (!por_n) begin
      por_delay <= '0;
      por_div_n <= 1'b0;
    end else begin
      por_delay <= {por_delay[2:0], 1'b1};
      por_div_n <= por_delay[3];
    end
  end

  // DIVIDE COUNTER
  always_ff @(posedge clk_core) begin
    if (!por_n) begin
      divide_count <= '0;
      en_mc        <= 1'b0;
      en_meta      <= 1'b0;
    end else begin
      divide_count <= divide_count + 2'd1;
      en_mc        <= !divide_count[0];
      en_meta      <= divide_count == 2'd2;
    end
  end

  assign phase_mc   = en_mc;
  assign phase_meta = en_meta;

  // DIVIDING CLOCK GATES
  clk_gate u_mc_gate (
    .clk         (clk_core),
    .enable      (en_mc),
    .test_enable (test_mode),
    .gated_clk   (clk_mc)
  );

  clk_gate u_meta_gate (
    .clk         (clk_core),
    .enable      (en_meta),
    .test_enable (test_mode),
    .gated_clk   (clk_meta)
  );

  // RESET SYNCHRONIZERS
  rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  // The core_clk domain acts on its reset one core_clk edge after an mc_clk
  // register has taken it, and mc_if closes the memory read port with that
  // register. The port is then closed at every mc_clk edge at which the
  // core_clk domain is in reset, with a full mc_clk period for the port's
  // output budget. por_div_n covers the register until mc_clk first runs.
  always_ff @(posedge clk_mc) begin
    core_mc_n <= core_sync_n;
  end

  assign rst_core_mc_n = test_mode ? core_rst_n : core_mc_n;
  assign rst_core_n    = test_mode ? core_rst_n : (por_div_n && core_mc_n);

  rst_sync u_mc_rst_sync (
    .clk       (clk_mc),
    .rst_in_n  (mc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mc_n)
  );

  rst_sync u_meta_rst_sync (
    .clk       (clk_meta),
    .rst_in_n  (meta_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_meta_n)
  );

  rst_sync u_ring_rst_sync (
    .clk       (clk_ring),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

endmodule

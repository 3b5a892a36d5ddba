// Wrapper of the 64x256 SRAM macro, with its clock gated by the chip enable.
module sram_64x256 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  // CLOCK GATE
  // The macro draws its clock energy at every edge, so it is clocked only in
  // cycles with ce high. No scan register lies behind the gate, so its test
  // enable is tied low.
  logic mem_clk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (mem_clk)
  );

  fakeram7_64x256 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

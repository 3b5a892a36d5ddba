`timescale 1ns/1ps

module divider_tb;

  localparam int MAX_EDGES = 8192;
  localparam int CHECK_FROM = 3;          // the divide flops are unknown before the second edge with por_rst_n low
  localparam int REPORT_LIMIT = 12;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic por_rst_n = 1'b0;
  logic domain_rst_n = 1'b0;
  logic phase_mc;
  logic phase_meta;

  always #0.5 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  cmp_lane dut (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .por_rst_n      (por_rst_n),
    .core_rst_n     (domain_rst_n),
    .mc_rst_n       (domain_rst_n),
    .meta_rst_n     (domain_rst_n),
    .ring_rst_n     (domain_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (),
    .phase_mc       (phase_mc),
    .phase_meta     (phase_meta),
    .host_wr_valid  (1'b0),
    .host_wr_ready  (),
    .host_wr_data   ('0),
    .host_wr_tag    ('0),
    .host_wr_last   (1'b0),
    .host_rd_valid  (),
    .host_rd_ready  (1'b1),
    .host_rd_data   (),
    .host_rd_tag    (),
    .host_rd_last   (),
    .host_rd_poison (),
    .mc_wr_valid    (),
    .mc_wr_ready    (1'b1),
    .mc_wr_data     (),
    .mc_wr_tag      (),
    .mc_wr_last     (),
    .mc_rd_valid    (1'b0),
    .mc_rd_ready    (),
    .mc_rd_data     ('0),
    .mc_rd_tag      ('0),
    .mc_rd_last     (1'b0),
    .mc_rd_raw      (1'b0),
    .meta_out_valid (),
    .meta_out_ready (1'b1),
    .meta_out_data  (),
    .meta_in_valid  (1'b0),
    .meta_in_ready  (),
    .meta_in_data   ('0),
    .ring_clk       (ring_clk),
    .ring_in        (8'h00),
    .ring_out       ()
  );

  // CORE EDGE RECORD
  int  edge_index = 0;
  real edge_time = 0.0;
  bit  por_sample [MAX_EDGES];
  int  last_rise [MAX_EDGES];             // latest edge that first sampled por_rst_n high

  initial begin
    por_sample[0] = 1'b0;
    last_rise[0] = -MAX_EDGES;
  end

  always @(posedge core_clk) begin
    edge_index = edge_index + 1;
    edge_time = $realtime;
    por_sample[edge_index] = por_rst_n;
    if (por_rst_n && !por_sample[edge_index - 1])
      last_rise[edge_index] = edge_index;
    else
      last_rise[edge_index] = last_rise[edge_index - 1];
  end

  // DIVIDED CLOCK RISES
  int  mc_rises = 0;
  int  meta_rises = 0;
  real mc_rise_time;
  real meta_rise_time;

  always @(posedge dut.u_clk_rst.clk_mc) begin
    mc_rises = mc_rises + 1;
    mc_rise_time = $realtime;
  end

  always @(posedge dut.u_clk_rst.clk_meta) begin
    meta_rises = meta_rises + 1;
    meta_rise_time = $realtime;
  end

  // CLOCK LEVELS
  // The divided clocks are sampled a quarter period after each core_clk edge, high after an
  // edge they share and low in the second half of every cycle.
  logic mc_level_high;
  logic meta_level_high;
  logic mc_level_low;
  logic meta_level_low;

  always @(posedge core_clk) begin
    #0.25;
    mc_level_high = dut.u_clk_rst.clk_mc;
    meta_level_high = dut.u_clk_rst.clk_meta;
  end

  always @(negedge core_clk) begin
    #0.25;
    mc_level_low = dut.u_clk_rst.clk_mc;
    meta_level_low = dut.u_clk_rst.clk_meta;
  end

  // CHECKS
  int   errors = 0;
  logic phase_mc_before = 1'b0;           // phase flags in the cycle ending at the latest edge
  logic phase_meta_before = 1'b0;
  int   last_mc_edge = -MAX_EDGES;
  int   last_meta_edge = -MAX_EDGES;
  int   mc_edges = 0;
  int   meta_edges = 0;
  int   first_edges_seen = 0;
  int   por_pulses = 0;
  bit   stop_phase_seen [4];

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT)
      $display("ERROR edge %0d (%0.3f ns): %s", edge_index, edge_time, message);
  endtask

  // Icarus mis-evaluates $isunknown on a concatenation, so the bits are reduced instead.
  function automatic bit unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit expected_edge(input int index, input int period);
    int reference;
    if (index - 2 < 1)
      return 1'b0;
    if (!por_sample[index - 2])
      return 1'b0;
    reference = last_rise[index - 2];
    return ((index - reference) % period) == 0;
  endfunction

  always @(negedge core_clk) begin
    int  k;
    bit  mc_edge;
    bit  meta_edge;
    bit  mc_expected;
    bit  meta_expected;

    k = edge_index;
    mc_edge = (mc_rises > 0);
    meta_edge = (meta_rises > 0);

    if (k >= CHECK_FROM && k < MAX_EDGES) begin
      if (mc_rises > 1)
        fail($sformatf("mc_clk rose %0d times in one core cycle", mc_rises));
      if (meta_rises > 1)
        fail($sformatf("meta_clk rose %0d times in one core cycle", meta_rises));
      if (mc_edge && (mc_rise_time < edge_time - 0.0005 || mc_rise_time > edge_time + 0.0005))
        fail($sformatf("mc_clk rose at %0.3f ns, not on a core_clk edge", mc_rise_time));
      if (meta_edge && (meta_rise_time < edge_time - 0.0005 || meta_rise_time > edge_time + 0.0005))
        fail($sformatf("meta_clk rose at %0.3f ns, not on a core_clk edge", meta_rise_time));

      if (unknown({mc_level_high, mc_level_low, meta_level_high, meta_level_low}))
        fail($sformatf("divided clock unknown: mc_clk %b/%b, meta_clk %b/%b",
                       mc_level_high, mc_level_low, meta_level_high, meta_level_low));
      if (mc_level_high !== mc_edge || mc_level_low !== 1'b0)
        fail($sformatf("mc_clk levels %b/%b around a core_clk edge with mc_clk edge %b",
                       mc_level_high, mc_level_low, mc_edge));
      if (meta_level_high !== meta_edge || meta_level_low !== 1'b0)
        fail($sformatf("meta_clk levels %b/%b around a core_clk edge with meta_clk edge %b",
                       meta_level_high, meta_level_low, meta_edge));

      if (meta_edge && !mc_edge)
        fail("meta_clk edge not on an mc_clk edge");

      // Division starts two edges after the edge that first samples por_rst_n high, and
      // stops with the same two-edge delay after the edge that first samples it low.
      mc_expected = expected_edge(k, 2);
      meta_expected = expected_edge(k, 4);
      if (mc_edge != mc_expected)
        fail($sformatf("mc_clk edge %s, expected %0s (por_rst_n sampled %b two edges earlier, first high at edge %0d)",
                       mc_edge ? "present" : "missing", mc_expected ? "edge" : "none",
                       por_sample[k - 2], last_rise[k - 2]));
      if (meta_edge != meta_expected)
        fail($sformatf("meta_clk edge %s, expected %0s (por_rst_n sampled %b two edges earlier, first high at edge %0d)",
                       meta_edge ? "present" : "missing", meta_expected ? "edge" : "none",
                       por_sample[k - 2], last_rise[k - 2]));
      if (mc_edge && !por_sample[k - 2])
        fail("mc_clk edge two edges after por_rst_n was sampled low");
      if (meta_edge && !por_sample[k - 2])
        fail("meta_clk edge two edges after por_rst_n was sampled low");

      if (unknown({phase_mc_before, phase_meta_before}))
        fail($sformatf("phase flags unknown: phase_mc %b, phase_meta %b", phase_mc_before, phase_meta_before));
      if (phase_mc_before !== mc_edge)
        fail($sformatf("phase_mc %b in a cycle that ends with mc_clk edge %b", phase_mc_before, mc_edge));
      if (phase_meta_before !== meta_edge)
        fail($sformatf("phase_meta %b in a cycle that ends with meta_clk edge %b", phase_meta_before, meta_edge));

      // No divided period is cut short, across por pulses too.
      if (mc_edge && k - last_mc_edge < 2)
        fail($sformatf("mc_clk period of %0d core cycles", k - last_mc_edge));
      if (meta_edge && k - last_meta_edge < 4)
        fail($sformatf("meta_clk period of %0d core cycles", k - last_meta_edge));

      // Edge and pulse counts
      if (mc_edge) begin
        mc_edges = mc_edges + 1;
        last_mc_edge = k;
      end
      if (meta_edge) begin
        meta_edges = meta_edges + 1;
        last_meta_edge = k;
      end
      if (meta_edge && k - last_rise[k] == 4 && mc_expected)
        first_edges_seen = first_edges_seen + 1;
      if (!por_sample[k] && por_sample[k - 1]) begin
        por_pulses = por_pulses + 1;
        stop_phase_seen[(k - last_rise[k - 1]) % 4] = 1'b1;
      end
    end

    mc_rises = 0;
    meta_rises = 0;
    phase_mc_before = phase_mc;
    phase_meta_before = phase_meta;
  end

  // POR PULSES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  // Domain resets are asserted around each por pulse and released 20 cycles after
  // por_rst_n, or not at all when por_rst_n falls again before that.
  task automatic por_pulse(input int low_cycles, input int high_cycles);
    domain_rst_n = 1'b0;
    wait_cycles(1);
    por_rst_n = 1'b0;
    wait_cycles(low_cycles);
    por_rst_n = 1'b1;
    for (int cycle = 0; cycle < high_cycles; cycle++) begin
      if (cycle == 20)
        domain_rst_n = 1'b1;
      wait_cycles(1);
    end
  endtask

  initial begin
    wait_cycles(10);
    por_rst_n = 1'b1;
    wait_cycles(40);
    por_pulse(1, 41);
    por_pulse(2, 42);
    por_pulse(3, 43);
    por_pulse(4, 1);
    por_pulse(1, 2);
    por_pulse(2, 3);
    por_pulse(5, 5);
    por_pulse(1, 6);
    por_pulse(30, 7);
    por_pulse(17, 300);
    por_pulse(6, 2500);

    if (por_pulses < 11)
      fail($sformatf("only %0d por pulses were seen", por_pulses));
    for (int phase = 0; phase < 4; phase++)
      if (!stop_phase_seen[phase])
        fail($sformatf("no por pulse started %0d cycles after a meta_clk start", phase));
    if (first_edges_seen < 6)
      fail($sformatf("only %0d releases reached their first meta_clk edge", first_edges_seen));
    if (meta_edges < 600)
      fail($sformatf("only %0d meta_clk edges were checked", meta_edges));

    $display("core edges %0d, mc_clk edges %0d, meta_clk edges %0d, por pulses %0d, releases reaching meta_clk %0d",
             edge_index, mc_edges, meta_edges, por_pulses, first_edges_seen);
    if (errors == 0)
      $display("DIVIDER PASS");
    else
      $display("DIVIDER FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("DIVIDER FAIL watchdog");
    $finish;
  end

endmodule

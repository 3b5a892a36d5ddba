`timescale 1ns/1ps

module cmp_lane_tb;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         por_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mc_rst_n = 1'b0;
  logic         meta_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         phase_mc;
  logic         phase_meta;

  logic         host_wr_valid = 1'b0;
  logic         host_wr_ready;
  logic [127:0] host_wr_data = '0;
  logic [15:0]  host_wr_tag = '0;
  logic         host_wr_last = 1'b0;

  logic         host_rd_valid;
  logic         host_rd_ready = 1'b0;
  logic [127:0] host_rd_data;
  logic [15:0]  host_rd_tag;
  logic         host_rd_last;
  logic         host_rd_poison;

  logic         mc_wr_valid;
  logic         mc_wr_ready = 1'b0;
  logic [255:0] mc_wr_data;
  logic [15:0]  mc_wr_tag;
  logic         mc_wr_last;

  logic         mc_rd_valid = 1'b0;
  logic         mc_rd_ready;
  logic [255:0] mc_rd_data = '0;
  logic [15:0]  mc_rd_tag = '0;
  logic         mc_rd_last = 1'b0;
  logic         mc_rd_raw = 1'b0;

  logic         meta_out_valid;
  logic         meta_out_ready = 1'b0;
  logic [63:0]  meta_out_data;
  logic         meta_in_valid = 1'b0;
  logic         meta_in_ready;
  logic [63:0]  meta_in_data = '0;

  logic [7:0]   ring_in = '0;
  logic [7:0]   ring_out;

  cmp_lane dut (.*);

  // TYPES
  typedef struct packed {
    logic         badlast;            // host_wr_last on beat 2 instead of beat 3
    logic [15:0]  tag;
    logic [511:0] data;
  } wline_t;

  typedef struct packed {
    logic         droppable;
    logic [63:0]  first_cyc;
    logic [15:0]  tag;
  } accepted_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic         two;
    logic         raw;
    logic [511:0] data;
    logic         poison;
    logic         learn;              // data unknown, kept for the bench
    logic         stored;             // a line of the memory model, counted for the free rule
  } read_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic [511:0] data;
    logic         poison;             // must come out poisoned
    logic         may_drop;           // may be missing after a reset
    logic         must_drop;          // must not come out
    logic         learn;
    logic [63:0]  accept_cyc;
  } expect_t;

  typedef struct packed {
    logic [15:0]  tag;
    logic [7:0]   version;
    logic         raw;
  } free_t;

  typedef struct packed {
    logic         write;
    logic [5:0]   hop;
    logic [7:0]   regno;
    logic [31:0]  data;
    logic         optional;           // may be lost in the ring reset synchronizer
    logic [31:0]  id;
  } frame_t;

  // REGISTER NUMBERS
  localparam logic [7:0] REG_ID = 8'd0;
  localparam logic [7:0] REG_CTRL = 8'd1;
  localparam logic [7:0] REG_INSTALL = 8'd2;
  localparam logic [7:0] REG_STATUS = 8'd3;
  localparam logic [7:0] REG_LIVE0 = 8'd4;
  localparam logic [7:0] REG_LIVE1 = 8'd5;
  localparam logic [7:0] REG_FREE_ERRORS = 8'd6;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'd7;
  localparam logic [31:0] EXPECTED_ID = 32'h434D_0002;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int SEARCHED_WAYS = 6;        // CANDIDATES of the specification
  localparam int CORE_RESET_CYCLES = 4;    // shortest core_rst_n assertion

  // RUN STATE
  string  test_name = "workload";
  real    period_ns = 1.0;
  real    watchdog_ns = 200000.0;
  longint cyc = 0;
  int     errors = 0;
  string  first_error = "";
  string  step_name = "power-on";
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cyc, message);
  endfunction


  function automatic logic [31:0] rnd();
    return line_codec::next_random(rng_state);
  endfunction

  function automatic int rnd_below(input int limit);
    return int'(rnd() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return rnd_below(100) < percent;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: watchdog in test %s during step '%s', first error: %s", test_name, step_name, first_error);
        $finish;
      end
    end
  end


  // LINE FORMAT
  class line_codec;

    static function automatic logic [31:0] next_random(inout logic [31:0] state);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function automatic logic [5:0] bucket_of(input logic [31:0] word);
      return word[31:26] ^ word[25:20] ^ word[19:14] ^ word[13:8];
    endfunction

    // Encodes a line the way the specification does. With use_dict clear every
    // nonzero word is raw, as before the first install.
    static function automatic void encode_model(input logic [511:0] words, input bit use_dict,
                                         input logic [7:0] version, input logic [31:0] dict [512],
                                         output logic [511:0] line, output int size, output bit raw);
      logic [551:0] bits;
      int offset;
      bits = '0;
      bits[39:32] = version;
      offset = 40;
      for (int k = 0; k < 16; k++) begin
        logic [31:0] word;
        logic [1:0]  code;
        int          best_way;
        int          best_magnitude;
        logic [31:0] best_delta;
        word = words[32*k +: 32];
        best_way = -1;
        best_magnitude = 1000;
        best_delta = '0;
        if (use_dict && word != 0) begin
          for (int way = 0; way < SEARCHED_WAYS; way++) begin
            logic [31:0] delta;
            int magnitude;
            delta = word - dict[{bucket_of(word), way[2:0]}];
            if ($signed(delta) >= -128 && $signed(delta) <= 127) begin
              magnitude = ($signed(delta) < 0) ? -int'($signed(delta)) : int'($signed(delta));
              if (magnitude < best_magnitude) begin
                best_magnitude = magnitude;
                best_way = way;
                best_delta = delta;
              end
            end
          end
        end
        if (word == 0)
          code = 2'd0;
        else if (best_way < 0)
          code = 2'd3;
        else if (best_delta == 0)
          code = 2'd1;
        else
          code = 2'd2;
        bits[2*k +: 2] = code;
        case (code)
          2'd1: begin
            bits[offset +: 9] = {bucket_of(word), best_way[2:0]};
            offset += 9;
          end
          2'd2: begin
            bits[offset +: 17] = {best_delta[7:0], bucket_of(word), best_way[2:0]};
            offset += 17;
          end
          2'd3: begin
            bits[offset +: 32] = word;
            offset += 32;
          end
          default: ;
        endcase
      end
      if (offset > 512) begin
        raw = 1'b1;
        line = words;
        size = 512;
      end else begin
        raw = 1'b0;
        line = bits[511:0];
        size = offset;
      end
    endfunction

    // Packs a line from explicit codes and fields, for crafted read lines
    static function automatic logic [551:0] pack_fields(input logic [31:0] codes, input logic [7:0] version,
                                                 input logic [31:0] fields [16], output int size);
      logic [551:0] bits;
      int offset;
      bits = '0;
      bits[31:0] = codes;
      bits[39:32] = version;
      offset = 40;
      for (int k = 0; k < 16; k++) begin
        case (codes[2*k +: 2])
          2'd1: begin bits[offset +: 9] = fields[k][8:0]; offset += 9; end
          2'd2: begin bits[offset +: 17] = fields[k][16:0]; offset += 17; end
          2'd3: begin bits[offset +: 32] = fields[k]; offset += 32; end
          default: ;
        endcase
      end
      size = offset;
      return bits;
    endfunction

    static function automatic bit needs_dict(input logic [511:0] line);
      for (int k = 0; k < 16; k++)
        if (line[2*k +: 2] == 2'd1 || line[2*k +: 2] == 2'd2)
          return 1'b1;
      return 1'b0;
    endfunction

    static function automatic int nonzero_words(input logic [511:0] words);
      int count;
      count = 0;
      for (int k = 0; k < 16; k++)
        if (words[32*k +: 32] != 0)
          count++;
      return count;
    endfunction

    // kind 0 mostly zero, 1 pool values near entries, 2 random (raw), 3 small
    // numbers, 4 mixed pool and random
    static function automatic logic [511:0] make_words(input int kind, input logic [31:0] values [64], input int count,
                                                inout logic [31:0] state);
      logic [511:0] words;
      for (int k = 0; k < 16; k++) begin
        logic [31:0] word;
        logic [31:0] pick;
        logic [31:0] spread;
        logic [31:0] random;
        pick = next_random(state);
        spread = next_random(state);
        random = next_random(state);
        word = values[pick[15:0] % 16'(count)];
        if (spread[7])
          word = word + 32'(int'(spread[31:16] % 16'd121) - 60);
        case (kind)
          0: if (pick[31:24] < 8'd179) word = 32'd0;
          1: if (pick[31:24] < 8'd26) word = 32'd0;
          2: word = random | 32'h0100_0000;
          3: word = 32'(int'(random[15:0] % 16'd201) - 100);
          default: begin
            if (pick[31:24] < 8'd77)
              word = random;
            else if (pick[31:24] < 8'd128)
              word = 32'd0;
          end
        endcase
        words[32*k +: 32] = word;
      end
      return words;
    endfunction

  endclass

  logic [31:0] model_dict [512];





  // MODEL STATE
  wline_t      host_queue [$];
  accepted_t   accepted_queue [$];
  int          pending_records [$];
  read_t       read_queue [$];
  expect_t     expect_queue [$];
  free_t       free_queue [$];
  int          readable [$];

  logic [511:0] original [int];
  longint       accept_cyc [int];
  longint       store_cyc [int];          // cycle of the first memory write beat
  logic [255:0] mem_beat0 [int];
  logic [255:0] mem_beat1 [int];
  bit           mem_two [int];
  bit           mem_raw [int];
  logic [7:0]   mem_version [int];
  int           mem_state [int];          // 1 awaiting record, 2 readable, 3 freed
  int           mem_epoch [int];
  int           reads_in_flight [int];
  bit           lost [int];
  logic [511:0] exact_line [int];
  logic [11:0]  exact_info [int];
  logic [31:0]  dict_seen [int];
  logic [511:0] learned [int];
  logic [15:0]  probe_mask [int];         // words that must get an index code

  int     epoch = 0;
  int     next_tag = 0;
  int     live_model [2] = '{0, 0};
  int     free_error_model = 0;
  int     frame_error_model = 0;
  logic [7:0] cur_model = 8'd0;
  int     installs_since_por = 0;
  bit     probe_after_install = 1'b1;
  bit     probe_request = 1'b0;
  logic [7:0] probe_version = 8'd0;
  logic [7:0] last_version = 8'd0;
  longint nodict_until_cyc = NEVER;
  longint version_rule_cyc = NEVER;       // lines accepted after this cycle carry version_rule
  logic [7:0] version_rule = 8'd0;
  int     version_rule_lines = 0;

  // counters
  longint lines_accepted = 0;
  longint lines_stored = 0;
  longint records_seen = 0;
  longint reads_accepted = 0;
  longint reads_done = 0;
  longint frees_done = 0;
  longint lines_dropped = 0;
  longint reads_dropped = 0;
  longint poisoned_seen = 0;
  int     index_lines_seen = 0;

  // RESET CONTROL
  bit     por_drive = 1'b0;
  bit     core_rst_drive = 1'b0;
  bit     mc_rst_drive = 1'b0;
  bit     meta_rst_drive = 1'b0;
  bit     ring_rst_drive = 1'b0;
  bit     por_previous = 1'b0;
  bit     por_previous_known = 1'b0;
  bit     por_before = 1'b0;
  bit     por_before_known = 1'b0;
  longint por_release_cyc = -1;
  bit [3:0] released_after_por = '0;
  longint core_low_cyc = -1000;
  longint mc_low_cyc = -1000;
  longint meta_low_cyc = -1000;
  longint core_assert_cyc = -1000;
  int     core_pin_edges = 0;          // core_clk edges that sampled core_rst_n low
  int     core_reset_edges = 0;        // core_clk edges at which the core_clk domain is in reset
  int     core_act_edge = 0;           // pin edge at which the core_clk domain acts
  bit     core_in_reset = 1'b0;
  logic [1:0] core_sync_n = 2'b11;     // the pin through two core_clk edges
  bit     core_taken_n = 1'b1;         // the synchronized pin taken at an mc_clk edge
  bit     core_taken_known = 1'b0;
  bit     core_phase_watch = 1'b0;     // host_wr_ready is high outside a core reset
  bit     core_pending = 1'b0;         // core_rst_n fell and the domain has not acted yet
  int     mc_reset_edges = 0;          // mc_clk edges at which the mc_clk domain is in reset
  bit     mc_in_reset = 1'b0;
  bit     mc_reset_seen = 1'b0;
  logic [1:0] mc_sync_n = 2'b11;       // the pin through two mc_clk edges
  int     meta_reset_edges = 0;
  int     meta_release_edges = 0;      // meta_clk edges since meta_rst_n was released
  bit     meta_release_watch = 1'b0;
  bit     mc_rst_now = 1'b0;           // apply mc_rst_drive at the next core_clk edge
  bit     meta_rst_now = 1'b0;         // apply meta_rst_drive at the next core_clk edge
  int     port_tag = -1;               // line that has had mc_wr_valid high at an mc_clk edge
  int     write_drop_tag = -1;         // line dropped by the last mc reset, or -1
  bit     mc_release_valid = 1'b0;     // mc_wr_valid at the first mc_clk edge after an mc reset
  bit     read_drop_exact = 1'b0;      // a core reset drops exactly the reads in flight

  // HOST WRITE DRIVER STATE
  wline_t hw_line;
  bit     hw_busy = 1'b0;
  int     hw_beat = 0;
  longint hw_first_cyc = 0;
  int     hw_gap_pct = 0;
  int     hw_beat_gap_pct = 0;
  bit     hw_hold = 1'b0;
  bit     hw_hold_mid = 1'b0;
  bit     hw_direct = 1'b0;            // a step drives the port itself

  // HOST READ MONITOR STATE
  int     hr_beat = 0;
  bit     hr_unexpected = 1'b0;
  bit     hr_poison = 1'b0;
  bit     hr_hold = 1'b0;
  bit     hr_keep_ready = 1'b0;        // a host not reset with the block
  int     hr_ready_pct = 100;
  bit     hr_stalled = 1'b0;
  logic [127:0] hr_stall_data;
  logic [15:0]  hr_stall_tag;
  logic [1:0]   hr_stall_flags;

  // MEMORY WRITE STATE
  int     mw_beat = 0;
  logic [15:0]  mw_tag;
  logic [255:0] mw_beat0;
  bit     mw_hold = 1'b0;
  bit     mw_hold_after_first = 1'b0;
  int     mw_ready_pct = 100;
  bit     mw_stalled = 1'b0;
  logic [255:0] mw_stall_data;
  logic [16:0]  mw_stall_tag;
  longint mw_first_cyc = 0;

  // MEMORY READ STATE
  read_t  mr_line;
  bit     mr_busy = 1'b0;
  int     mr_beat = 0;
  longint mr_first_cyc = 0;
  int     mr_gap_pct = 0;
  int     mr_beat_gap_pct = 0;
  bit     mr_hold = 1'b0;
  bit     mr_hold_mid = 1'b0;
  bit     mr_hold_ready_on_accept = 1'b0;
  bit     mr_cut_must_drop = 1'b0;

  // METADATA STATE
  bit     mo_hold = 1'b0;
  bit     mo_keep_ready = 1'b0;        // a metadata store not reset with the block
  int     mo_ready_pct = 100;
  bit     mo_stalled = 1'b0;
  logic [63:0] mo_stall_data;
  free_t  mi_event;
  bit     mi_busy = 1'b0;
  int     mi_gap_pct = 0;
  bit     mi_hold = 1'b0;
  bit     mi_direct = 1'b0;            // a step offers mi_event, held through a reset
  int     mi_offer_wait = -1;          // core_clk edges until the step's event is offered

  bit     meta_reset_on_free = 1'b0;
  int     meta_reset_delay = 0;
  int     meta_reset_countdown = -1;

  // SAMPLER MODEL
  // Exact only while no sample can be dropped, so a test turns it on for
  // quiet stretches with sampling enabled and no install or meta reset.
  bit          sampler_model_on = 1'b0;
  bit          sample_enable_model = 1'b1;  // CTRL.sample_enable as the core domain holds it
  longint      host_line_count = 0;
  logic [31:0] sample_value [512];
  logic [31:0] sample_count [512];

  function automatic void sampler_model_clear();
    for (int entry = 0; entry < 512; entry++) begin
      sample_value[entry] = '0;
      sample_count[entry] = '0;
    end
  endfunction

  function automatic void sampler_model_line(input logic [511:0] words);
    logic [31:0] word;
    int entry;
    if (host_line_count % 4 == 0) begin
      word = words[32 * int'(host_line_count[5:2]) +: 32];
      entry = {line_codec::bucket_of(word), word[10:8]};
      if (word != 0 && sampler_model_on && sample_enable_model) begin
        if (sample_count[entry] == 0) begin
          sample_value[entry] = word;
          sample_count[entry] = 32'd1;
        end else if (word[31:8] == sample_value[entry][31:8]) begin
          if (sample_count[entry] != 32'hffff_ffff)
            sample_count[entry]++;
        end else
          sample_count[entry]--;
      end
    end
    host_line_count++;
  endfunction

  // BACKGROUND TRAFFIC
  bit     bg_write = 1'b0;
  bit     bg_read = 1'b0;
  bit     bg_free = 1'b0;
  int     bg_keep = 96;
  int     bg_mix = 0;

  // MEASUREMENTS
  longint host_rd_rise_cyc = -1;
  bit     host_rd_valid_previous = 1'b0;
  longint rd_first_accept_cyc = -1;
  longint wr_window_start = -1;
  longint wr_window_end = -1;
  longint rd_window_start = -1;
  longint rd_window_end = -1;
  longint wr_window_base = NEVER;
  longint rd_window_base = NEVER;
  int     window_lines = 1000;
  bit     stall_watch = 1'b0;
  int     read_hold_run = 0;
  int     write_hold_run = 0;
  int     wr_stall_run = 0;
  int     wr_stall_max = 0;
  int     rd_stall_run = 0;
  int     rd_stall_max = 0;

  // Value pool for trained dictionaries: every value owns a different entry
  logic [31:0] pool [64];
  int          pool_size = 0;

  function automatic void make_pool(input int count);
    bit used [int];
    pool_size = 0;
    while (pool_size < count) begin
      logic [31:0] value;
      int entry;
      value = rnd();
      entry = {line_codec::bucket_of(value), value[10:8]};
      if (value[31:8] != 0 && value[7:0] > 8'd40 && value[7:0] < 8'd216 && !used.exists(entry)) begin
        used[entry] = 1'b1;
        pool[pool_size] = value;
        pool_size++;
      end
    end
  endfunction


  function automatic logic [511:0] make_line(input int kind);
    return line_codec::make_words(kind, pool, pool_size, rng_state);
  endfunction

  function automatic int mix_kind(input int mix);
    int pick;
    pick = rnd_below(100);
    case (mix)
      1: return (pick < 45) ? 1 : (pick < 75) ? 0 : 2;
      2: return (pick < 60) ? 0 : 3;
      default: return (pick < 30) ? 1 : (pick < 55) ? 0 : (pick < 70) ? 2 : (pick < 85) ? 3 : 4;
    endcase
  endfunction

  function automatic int queue_write(input logic [511:0] words, input bit badlast = 1'b0);
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) & 16'hffff;
    original[tag] = words;
    host_queue.push_back('{badlast: badlast, tag: 16'(tag), data: words});
    return tag;
  endfunction

  function automatic void queue_read(input int tag);
    read_t request;
    request.tag = 16'(tag);
    request.beat0 = mem_beat0[tag];
    request.beat1 = mem_beat1[tag];
    request.two = mem_two[tag];
    request.raw = mem_raw[tag];
    request.data = original[tag];
    request.poison = (mem_epoch[tag] != epoch) && !mem_raw[tag] && line_codec::needs_dict({mem_beat1[tag], mem_beat0[tag]});
    request.learn = 1'b0;
    request.stored = 1'b1;
    if (!reads_in_flight.exists(tag))
      reads_in_flight[tag] = 0;
    reads_in_flight[tag]++;
    read_queue.push_back(request);
  endfunction

  function automatic void queue_crafted_read(input int tag, input logic [511:0] line, input bit two,
                                             input bit raw, input logic [511:0] data, input bit poison,
                                             input bit learn = 1'b0);
    read_t request;
    request.tag = 16'(tag);
    request.beat0 = line[255:0];
    request.beat1 = line[511:256];
    request.two = two;
    request.raw = raw;
    request.data = data;
    request.poison = poison;
    request.learn = learn;
    request.stored = 1'b0;
    read_queue.push_back(request);
  endfunction

  function automatic void remove_readable(input int tag);
    foreach (readable[i])
      if (readable[i] == tag) begin
        readable.delete(i);
        return;
      end
  endfunction

  // Frees a line. The caller makes sure that every read of it was accepted.
  function automatic void queue_free(input int tag);
    remove_readable(tag);
    mem_state[tag] = 3;
    free_queue.push_back('{tag: 16'(tag), version: mem_version[tag], raw: mem_raw[tag]});
  endfunction

  function automatic void queue_free_event(input logic [7:0] version, input bit raw);
    free_queue.push_back('{tag: 16'hffff, version: version, raw: raw});
  endfunction

  // WRITE SIDE CHECKS
  function automatic void memory_line_done(input logic [15:0] tag, input logic [255:0] beat0,
                                           input logic [255:0] beat1, input bit two);
    int key;
    key = int'(tag);
    if (key == write_drop_tag)
      fail($sformatf("line %h reached memory after the mc reset that dropped it", tag));
    while (accepted_queue.size() != 0 && accepted_queue[0].tag != tag && accepted_queue[0].droppable) begin
      lines_dropped++;
      void'(accepted_queue.pop_front());
    end
    if (lost.exists(key))
      fail($sformatf("line %h reached memory after the write path had drained", tag));
    else if (accepted_queue.size() == 0)
      fail($sformatf("line %h on the memory port was never accepted from the host", tag));
    else if (accepted_queue[0].tag != tag) begin
      int found;
      fail($sformatf("line %h on the memory port, expected line %h", tag, accepted_queue[0].tag));

      // resume from the line that came, so that one loss gives one error
      found = -1;
      foreach (accepted_queue[i])
        if (found < 0 && accepted_queue[i].tag == tag)
          found = i;
      for (int i = 0; i <= found; i++)
        void'(accepted_queue.pop_front());
    end else
      void'(accepted_queue.pop_front());
    if (mem_state.exists(key) && mem_state[key] != 0)
      fail($sformatf("line %h written twice", tag));
    store_cyc[key] = mw_first_cyc;
    mem_beat0[key] = beat0;
    mem_beat1[key] = two ? beat1 : '0;
    mem_two[key] = two;
    mem_state[key] = 1;
    mem_epoch[key] = epoch;
    pending_records.push_back(key);
    lines_stored++;
  endfunction

  function automatic void check_line(input int tag, input logic [7:0] record_version, input bit raw,
                                     input int record_size);
    logic [511:0] words;
    logic [511:0] line;
    logic [511:0] model_line;
    int           model_size;
    bit           model_raw;
    words = original[tag];
    line = {mem_beat1[tag], mem_beat0[tag]};

    if (raw) begin
      if (record_size != 512)
        fail($sformatf("raw line %h: record size %0d", tag, record_size));
      if (!mem_two[tag])
        fail($sformatf("raw line %h sent as one beat", tag));
      if (line != words)
        fail($sformatf("raw line %h: memory data differs from the host data", tag));
      if (40 + 32 * line_codec::nonzero_words(words) <= 512 && !raw_only_line(tag))
        fail($sformatf("line %h stored raw although zero and raw codes fit", tag));
    end else begin
      int offset;
      offset = 40;
      if (line[39:32] != record_version)
        fail($sformatf("line %h: record version %h, header version %h", tag, record_version, line[39:32]));
      for (int k = 0; k < 16; k++) begin
        logic [31:0] word;
        logic [1:0]  code;
        word = words[32*k +: 32];
        code = line[2*k +: 2];
        if (offset > 512)
          break;
        case (code)
          2'd0: if (word != 0) fail($sformatf("line %h word %0d: zero code for %h", tag, k, word));
          2'd1, 2'd2: begin
            logic [8:0]  index;
            logic [31:0] delta;
            logic [31:0] entry;
            int          key;
            index = line[offset +: 9];
            delta = (code == 2'd2) ? {{24{line[offset+16]}}, line[offset+9 +: 8]} : 32'd0;
            entry = word - delta;
            key = int'(line[39:32]) * 512 + int'(index);
            if (word == 0)
              fail($sformatf("line %h word %0d: zero word with an index code", tag, k));
            if (code == 2'd2 && delta == 0)
              fail($sformatf("line %h word %0d: delta code with delta 0", tag, k));
            if (index[8:3] != line_codec::bucket_of(word))
              fail($sformatf("line %h word %0d: index %h outside the bucket of %h", tag, k, index, word));
            if (line[39:32] == 0)
              fail($sformatf("line %h word %0d: index code under version 0", tag, k));
            if (dict_seen.exists(key) && dict_seen[key] != entry)
              fail($sformatf("line %h word %0d: entry %h of version %0d read as %h, earlier as %h",
                             tag, k, index, line[39:32], entry, dict_seen[key]));
            dict_seen[key] = entry;
            offset += (code == 2'd1) ? 9 : 17;
          end
          default: begin
            if (line[offset +: 32] != word)
              fail($sformatf("line %h word %0d: raw field %h, word %h", tag, k, line[offset +: 32], word));
            if (word == 0)
              fail($sformatf("line %h word %0d: raw code for a zero word", tag, k));
            offset += 32;
          end
        endcase
      end
      if (offset != record_size)
        fail($sformatf("line %h: record size %0d, header gives %0d", tag, record_size, offset));
      if (offset > 512)
        fail($sformatf("line %h: compressed line of %0d bits", tag, offset));
      else if ((line >> offset) != 0)
        fail($sformatf("line %h: bits past the last field are not zero", tag));
      if (mem_two[tag] != (offset > 256))
        fail($sformatf("line %h: %0d bits sent as %0d beats", tag, offset, mem_two[tag] ? 2 : 1));
      if (line_codec::needs_dict(line))
        index_lines_seen++;
      if (probe_mask.exists(tag))
        for (int k = 0; k < 16; k++)
          if (probe_mask[tag][k] && line[2*k +: 2] != 2'd1)
            fail($sformatf("probe line %h word %0d (%h) got code %0d: the encode copy of lane %0d differs from the decode slot",
                           tag, k, words[32*k +: 32], line[2*k +: 2], k % 4));
      if (mem_epoch[tag] == epoch && line[39:32] < last_version)
        fail($sformatf("line %h carries version %0d after a line of version %0d", tag, line[39:32], last_version));
      else if (mem_epoch[tag] == epoch)
        last_version = line[39:32];
      if (accept_cyc.exists(tag) && accept_cyc[tag] > version_rule_cyc) begin
        version_rule_lines++;
        if (line[39:32] != version_rule)
          fail($sformatf("line %h accepted after the install reset carries version %0d, expected %0d",
                         tag, line[39:32], version_rule));
      end
    end

    // lines accepted before the first install request after power-on
    if (accept_cyc.exists(tag) && accept_cyc[tag] < nodict_until_cyc) begin
      line_codec::encode_model(words, 1'b0, 8'd0, model_dict, model_line, model_size, model_raw);
      if (model_raw != raw || (!raw && (model_line != line || model_size != record_size)))
        fail($sformatf("line %h before the first install: expected %s line of %0d bits", tag,
                       model_raw ? "raw" : "compressed", model_size));
    end

    // reference vectors
    if (exact_line.exists(tag)) begin
      logic [11:0] info;
      info = exact_info[tag];
      if (info[11] != raw || info[10] != mem_two[tag] || (!raw && int'(info[9:0]) != record_size))
        fail($sformatf("line %h: record raw %0d two %0d size %0d, expected raw %0d two %0d size %0d",
                       tag, raw, mem_two[tag], record_size, info[11], info[10], info[9:0]));
      if (line != exact_line[tag])
        fail($sformatf("line %h: memory beats differ from the expected line", tag));
    end
  endfunction

  function automatic void handle_record(input logic [63:0] record);
    int key;
    int size;
    key = pending_records.size() != 0 ? pending_records[0] : -1;
    size = int'(record[35:26]);
    records_seen++;
    if (key < 0) begin
      fail($sformatf("record for line %h with no line taken on the memory port", record[15:0]));
      return;
    end
    void'(pending_records.pop_front());
    if (int'(record[15:0]) != key)
      fail($sformatf("record tag %h, expected the record of line %h", record[15:0], key));
    if (record[63:36] != 0)
      fail($sformatf("record of line %h: bits 63..36 not zero", key));
    if (record[25] != mem_two[key])
      fail($sformatf("record of line %h: two-beat flag %0d for %0d beats", key, record[25], mem_two[key] ? 2 : 1));
    check_line(key, record[23:16], record[24], size);
    mem_raw[key] = record[24];
    mem_version[key] = record[23:16];
    mem_state[key] = 2;
    readable.push_back(key);
    if (!record[24])
      live_model[record[16]]++;
  endfunction

  function automatic void handle_free_accepted(input free_t event_in);
    frees_done++;
    if (event_in.raw)
      return;
    if ((event_in.version == cur_model || event_in.version == cur_model - 8'd1) && live_model[event_in.version[0]] > 0)
      live_model[event_in.version[0]]--;
    else
      free_error_model++;
  endfunction

  // POWER-ON RESET EFFECTS ON THE MODEL
  function automatic void model_por();
    foreach (pending_records[i])
      mem_state[pending_records[i]] = 0;
    pending_records.delete();
    foreach (read_queue[i])
      if (read_queue[i].stored)
        reads_in_flight[int'(read_queue[i].tag)]--;
    read_queue.delete();
    if (mr_busy && mr_line.stored)
      reads_in_flight[int'(mr_line.tag)]--;
    mr_busy = 1'b0;
    mr_beat = 0;
    free_queue.delete();
    mi_busy = 1'b0;
    readable.delete();
    dict_seen.delete();
    live_model = '{0, 0};
    free_error_model = 0;
    frame_error_model = 0;
    cur_model = 8'd0;
    installs_since_por = 0;
    last_version = 8'd0;
    sampler_model_on = 1'b0;
    sampler_model_clear();
    nodict_until_cyc = NEVER;
    epoch++;
  endfunction

  // CORE CLOCK EDGE
  always @(posedge core_clk) begin
    bench_edge();
    cyc <= cyc + 1;
  end

  function automatic void bench_edge();
    bit mc_edge;
    bit meta_edge;
    mc_edge = phase_mc;
    meta_edge = phase_meta;

    // reset order
    if (!por_rst_n)
      assert (!core_rst_n && !mc_rst_n && !meta_rst_n && !ring_rst_n)
        else $error("por_rst_n is low while a domain reset is released");
    if (por_rst_n && por_previous_known && !por_previous) begin
      por_release_cyc = cyc;
      released_after_por = '0;
    end
    if (por_release_cyc >= 0 && por_rst_n) begin
      if (core_rst_n && !released_after_por[0]) begin
        released_after_por[0] = 1'b1;
        assert (cyc - por_release_cyc >= 16) else $error("core_rst_n released %0d cycles after por_rst_n", cyc - por_release_cyc);
      end
      if (mc_rst_n && !released_after_por[1]) begin
        released_after_por[1] = 1'b1;
        assert (cyc - por_release_cyc >= 16) else $error("mc_rst_n released %0d cycles after por_rst_n", cyc - por_release_cyc);
      end
      if (meta_rst_n && !released_after_por[2]) begin
        released_after_por[2] = 1'b1;
        assert (cyc - por_release_cyc >= 16) else $error("meta_rst_n released %0d cycles after por_rst_n", cyc - por_release_cyc);
      end
      if (ring_rst_n && !released_after_por[3]) begin
        released_after_por[3] = 1'b1;
        assert (cyc - por_release_cyc >= 16) else $error("ring_rst_n released %0d cycles after por_rst_n", cyc - por_release_cyc);
      end
    end

    // shortest core reset
    if (core_rst_n && core_pin_edges != 0)
      assert (core_pin_edges >= CORE_RESET_CYCLES)
        else $error("core_rst_n held low for %0d core_clk edges, fewer than %0d", core_pin_edges, CORE_RESET_CYCLES);

    // phase flags against the divider. por_rst_n passes one register before it
    // holds the divider, so the flags are low once it was low in the two cycles before.
    if (por_before_known && !por_before && !por_previous) begin
      if (phase_mc || phase_meta)
        fail($sformatf("phase flags %b%b in a cycle after por_rst_n was low", phase_mc, phase_meta));
    end else if (por_release_cyc >= 0) begin
      longint n;
      bit expect_mc;
      bit expect_meta;
      n = cyc - por_release_cyc;
      expect_mc = (n >= 2) && (n % 2 == 0);
      expect_meta = (n >= 4) && (n % 4 == 0);
      if (phase_mc != expect_mc || phase_meta != expect_meta)
        fail($sformatf("phase_mc %0d phase_meta %0d at edge E+%0d, expected %0d %0d",
                       phase_mc, phase_meta, n, expect_mc, expect_meta));
    end
    if (por_release_cyc >= 0 && phase_meta && !phase_mc)
      fail("meta_clk edge that is not an mc_clk edge");
    por_before = por_previous;
    por_before_known = por_previous_known;
    por_previous = por_rst_n;
    por_previous_known = 1'b1;

    // reset pins
    por_rst_n <= por_drive;
    core_rst_n <= core_rst_drive;
    if (mc_edge || !por_rst_n || mc_rst_now)
      mc_rst_n <= mc_rst_drive;
    if (meta_edge || !por_rst_n || meta_rst_now)
      meta_rst_n <= meta_rst_drive;
    mc_rst_now = 1'b0;
    meta_rst_now = 1'b0;
    if (!core_rst_n)
      core_low_cyc = cyc;
    if (!core_rst_n && core_pin_edges == 0)
      core_assert_cyc = cyc;
    if (!mc_rst_n)
      mc_low_cyc = cyc;
    if (!meta_rst_n)
      meta_low_cyc = cyc;

    // Ports stay closed while their logic is in reset. A domain reset passes
    // two edges of its own clock and acts from the next one. The core_clk
    // domain takes its synchronized reset through a register on mc_clk and
    // acts one core_clk edge later, at the 4th or 5th edge that samples the
    // pin low, and it leaves reset the same way. Until mc_clk first runs,
    // por_rst_n holds the core_clk domain once it has passed its two core_clk
    // registers.
    core_pin_edges = core_rst_n ? 0 : core_pin_edges + 1;
    if (core_pin_edges == 1)
      core_act_edge = mc_edge ? 4 : 5;
    core_in_reset = core_taken_known ? !core_taken_n : core_pin_edges >= 3;
    if (mc_edge) begin
      core_taken_n = core_sync_n[1];
      core_taken_known = 1'b1;
    end
    core_sync_n = {core_sync_n[0], core_rst_n};
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;
    if (core_in_reset && (host_wr_ready || host_rd_valid))
      fail($sformatf("host_wr_ready %0d host_rd_valid %0d at core_clk edge %0d of a core_clk domain reset",
                     host_wr_ready, host_rd_valid, core_reset_edges));
    // A host reset with the block starts a line at the release, so a beat
    // taken after the pin rises must not be lost to the reset that it ended.
    if (core_pin_edges == 1)
      core_pending = 1'b1;
    if (core_in_reset)
      core_pending = 1'b0;
    if (core_pending && core_rst_n && ((host_wr_valid && host_wr_ready) || (host_rd_valid && host_rd_ready)))
      fail($sformatf("host %s beat taken at a core_clk edge after core_rst_n rose, before the core_clk domain acted on that reset at pin edge %0d",
                     (host_wr_valid && host_wr_ready) ? "write" : "read", core_act_edge));
    if (core_phase_watch && !core_rst_n && !core_in_reset && !host_wr_ready)
      fail($sformatf("host_wr_ready low at core_clk edge %0d of core_rst_n low, before the core_clk domain acts at edge %0d",
                     core_pin_edges, core_act_edge));
    if (mc_edge) begin
      mc_in_reset = !mc_sync_n[1];
      mc_sync_n = {mc_sync_n[0], mc_rst_n};
      if (mc_in_reset)
        mc_reset_seen = 1'b1;
      if (mc_in_reset && (mc_wr_valid || mc_rd_ready))
        fail($sformatf("mc_wr_valid %0d mc_rd_ready %0d at mc_clk edge %0d of an mc_clk domain reset",
                       mc_wr_valid, mc_rd_ready, mc_reset_edges + 1));
      if (core_in_reset && mc_rd_ready)
        fail($sformatf("mc_rd_ready high at an mc_clk edge at core_clk edge %0d of a core_clk domain reset",
                       core_reset_edges));
      if (core_phase_watch && mc_rd_ready && !host_wr_ready)
        fail("mc_rd_ready high at an mc_clk edge at which host_wr_ready is low in a core reset");

      // The line on the write port is dropped at the reset's first edge, and
      // every other line is kept.
      if (mc_in_reset && mc_reset_edges == 0) begin
        write_drop_tag = port_tag;
        foreach (accepted_queue[i])
          if (int'(accepted_queue[i].tag) == port_tag)
            accepted_queue[i].droppable = 1'b1;
        port_tag = -1;
      end else if (!mc_in_reset && mc_reset_seen) begin
        if (mc_reset_edges != 0)
          mc_release_valid = mc_wr_valid;
        if (mc_wr_valid && mc_wr_ready && mc_wr_last)
          port_tag = -1;
        else if (mc_wr_valid)
          port_tag = int'(mc_wr_tag);
      end
      mc_reset_edges = mc_in_reset ? mc_reset_edges + 1 : 0;
    end
    if (!por_rst_n)
      port_tag = -1;
    if (meta_edge) begin
      meta_reset_edges = meta_rst_n ? 0 : meta_reset_edges + 1;
      if (meta_reset_edges >= 3 && (meta_out_valid || meta_in_ready))
        fail($sformatf("meta_out_valid %0d meta_in_ready %0d at meta_clk edge %0d of a meta_clk domain reset",
                       meta_out_valid, meta_in_ready, meta_reset_edges));
      meta_release_edges = meta_rst_n ? meta_release_edges + 1 : 0;
      if (meta_release_watch && meta_release_edges >= 1 && meta_release_edges <= 2 && (meta_out_valid || meta_in_ready))
        fail($sformatf("meta_out_valid %0d meta_in_ready %0d at meta_clk edge %0d after meta_rst_n was released, inside its synchronizer",
                       meta_out_valid, meta_in_ready, meta_release_edges));
    end

    if (!core_rst_n)
      foreach (accepted_queue[i])
        accepted_queue[i].droppable = 1'b1;

    if (mw_hold)
      mc_wr_ready <= 1'b0;
    if (mi_offer_wait == 0) begin
      meta_in_valid <= 1'b1;
      meta_in_data <= {rnd(), rnd() & ~32'h1ff} | {55'd0, mi_event.raw, mi_event.version};
    end
    if (mi_offer_wait >= 0)
      mi_offer_wait--;

    host_write_edge();
    host_read_edge();
    if (mc_edge) begin
      memory_write_edge();
      memory_read_edge();
    end
    if (meta_edge) begin
      record_edge();
      free_edge();
    end
    background_edge();
    measure_edge(mc_edge);
  endfunction

  // HOST WRITE DRIVER
  function automatic void host_write_edge();
    bit accepted;
    accepted = host_wr_valid && host_wr_ready && !hw_direct;
    if (accepted) begin
      if (hw_beat == 0)
        hw_first_cyc = cyc;
      if (hw_line.badlast && hw_beat >= 2)
        frame_error_model++;
      if (hw_beat == 3) begin
        accepted_queue.push_back('{droppable: 1'b0, first_cyc: hw_first_cyc, tag: hw_line.tag});
        accept_cyc[int'(hw_line.tag)] = hw_first_cyc;
        lines_accepted++;
        sampler_model_line(hw_line.data);
        hw_busy = 1'b0;
      end
      hw_beat = (hw_beat + 1) % 4;
    end else if (host_wr_valid && hw_beat != 0 && core_rst_n && cyc - core_low_cyc > 8)
      fail("host_wr_ready low in the middle of a line");

    if (!core_rst_n) begin
      frame_error_model = 0;
      host_line_count = 0;
    end

    if (hw_direct) begin
      host_wr_valid <= 1'b1;
      host_wr_data <= '0;
      host_wr_last <= 1'b0;
    end else if (!core_rst_drive) begin
      host_wr_valid <= 1'b0;
      hw_busy = 1'b0;
      hw_beat = 0;
    end else if (host_wr_valid && !accepted && core_rst_n) begin
      // hold the beat until it is taken
    end else begin
      if (!hw_busy && !hw_hold && host_queue.size() != 0 && !chance(hw_gap_pct)) begin
        hw_line = host_queue.pop_front();
        hw_busy = 1'b1;
        hw_beat = 0;
      end
      if (hw_busy && !(hw_beat != 0 && (hw_hold_mid || chance(hw_beat_gap_pct)))) begin
        host_wr_valid <= 1'b1;
        host_wr_data <= hw_line.data[128*hw_beat +: 128];
        host_wr_tag <= (hw_beat == 0) ? hw_line.tag : 16'(rnd());
        host_wr_last <= (hw_beat == 3) ^ (hw_line.badlast && hw_beat >= 2);
      end else begin
        host_wr_valid <= 1'b0;
        host_wr_data <= {4{rnd()}};
        host_wr_tag <= 16'(rnd());
      end
    end
  endfunction

  // HOST READ MONITOR
  function automatic void host_read_edge();
    if (!core_rst_n)
      foreach (expect_queue[i])
        expect_queue[i].may_drop = 1'b1;
    if (core_in_reset) begin
      if (read_drop_exact)
        foreach (expect_queue[i]) begin
          expect_queue[i].may_drop = 1'b1;
          expect_queue[i].must_drop = 1'b1;
        end
      if (hr_beat != 0 && !hr_unexpected && expect_queue.size() != 0) begin
        reads_dropped++;
        void'(expect_queue.pop_front());
      end
      hr_beat = 0;
      hr_unexpected = 1'b0;
    end

    if (hr_stalled && core_rst_n && cyc - core_low_cyc > 8) begin
      if (!host_rd_valid || host_rd_data != hr_stall_data || host_rd_tag != hr_stall_tag ||
          {host_rd_last, host_rd_poison} != hr_stall_flags)
        fail("host read beat changed before it was taken");
    end
    hr_stalled = host_rd_valid && !host_rd_ready;
    hr_stall_data = host_rd_data;
    hr_stall_tag = host_rd_tag;
    hr_stall_flags = {host_rd_last, host_rd_poison};

    if (host_rd_valid && host_rd_ready && !core_in_reset) begin
      if (hr_beat == 0) begin
        hr_unexpected = 1'b0;
        while (expect_queue.size() != 0 && expect_queue[0].tag != host_rd_tag &&
               (expect_queue[0].may_drop || expect_queue[0].must_drop)) begin
          reads_dropped++;
          void'(expect_queue.pop_front());
        end
        if (expect_queue.size() == 0) begin
          fail($sformatf("host read line %h with no memory read outstanding", host_rd_tag));
          hr_unexpected = 1'b1;
        end else if (expect_queue[0].tag != host_rd_tag) begin
          fail($sformatf("host read line %h, expected line %h", host_rd_tag, expect_queue[0].tag));
          hr_unexpected = 1'b1;
        end else if (expect_queue[0].must_drop)
          fail($sformatf("host read line %h appeared although its read was cut by a core reset", host_rd_tag));
        hr_poison = host_rd_poison;
      end
      if (!hr_unexpected) begin
        expect_t expected;
        expected = expect_queue[0];
        if (host_rd_tag != expected.tag)
          fail($sformatf("host read beat %0d tag %h, expected %h", hr_beat, host_rd_tag, expected.tag));
        if (host_rd_last != (hr_beat == 3))
          fail($sformatf("host_rd_last %0d on beat %0d", host_rd_last, hr_beat));
        if (host_rd_poison != hr_poison)
          fail($sformatf("line %h: host_rd_poison not the same on every beat", expected.tag));
        if (expected.poison && !host_rd_poison)
          fail($sformatf("line %h beat %0d: expected poison", expected.tag, hr_beat));
        if (!expected.poison && host_rd_poison)
          fail($sformatf("line %h beat %0d: unexpected poison", expected.tag, hr_beat));
        if (expected.learn)
          learned[int'(expected.tag)][128*hr_beat +: 128] = host_rd_data;
        else if (!expected.poison && host_rd_data != expected.data[128*hr_beat +: 128])
          fail($sformatf("line %h beat %0d: data %h, expected %h", expected.tag, hr_beat, host_rd_data,
                         expected.data[128*hr_beat +: 128]));
        if (host_rd_poison && hr_beat == 3)
          poisoned_seen++;
      end
      hr_beat++;
      if (hr_beat == 4) begin
        hr_beat = 0;
        if (!hr_unexpected)
          void'(expect_queue.pop_front());
        hr_unexpected = 1'b0;
        reads_done++;
      end
    end

    host_rd_ready <= (core_rst_drive || hr_keep_ready) && !hr_hold && chance(hr_ready_pct);
  endfunction

  // MEMORY WRITE PORT
  function automatic void memory_write_edge();
    if (mw_stalled && mc_rst_n && cyc - mc_low_cyc > 12 && por_rst_n) begin
      if (!mc_wr_valid || mc_wr_data != mw_stall_data || {mc_wr_last, mc_wr_tag} != mw_stall_tag)
        fail("memory write beat changed before it was taken");
    end
    mw_stalled = mc_wr_valid && !mc_wr_ready;
    mw_stall_data = mc_wr_data;
    mw_stall_tag = {mc_wr_last, mc_wr_tag};

    if (!mc_rst_n) begin
      // the memory controller discards a line it received only in part
      mw_beat = 0;
    end else if (mc_wr_valid && mc_wr_ready) begin
      if (mw_beat == 0) begin
        mw_tag = mc_wr_tag;
        mw_beat0 = mc_wr_data;
        mw_first_cyc = cyc;
        if (mc_wr_last)
          memory_line_done(mc_wr_tag, mc_wr_data, '0, 1'b0);
        else begin
          mw_beat = 1;
          if (mw_hold_after_first) begin
            mw_hold = 1'b1;
            mw_hold_after_first = 1'b0;
          end
        end
      end else begin
        if (mc_wr_tag != mw_tag)
          fail($sformatf("second memory beat tag %h, first %h", mc_wr_tag, mw_tag));
        if (!mc_wr_last)
          fail($sformatf("line %h: third memory write beat", mw_tag));
        memory_line_done(mw_tag, mw_beat0, mc_wr_data, 1'b1);
        mw_beat = 0;
      end
    end
    mc_wr_ready <= mc_rst_drive && !mw_hold && chance(mw_ready_pct);
  endfunction

  // MEMORY READ PORT
  // The tag counts on the first beat only, and the second beat ends a line
  // whatever mc_rd_last says, so both are sometimes driven misleadingly.
  function automatic void drive_read_beat();
    logic [31:0] random;
    random = rnd();
    mc_rd_valid <= 1'b1;
    mc_rd_data <= (mr_beat == 0) ? mr_line.beat0 : mr_line.beat1;
    mc_rd_tag <= (mr_beat == 0 || random[0]) ? mr_line.tag : random[31:16];
    mc_rd_last <= (mr_beat == 1) ? random[1] | random[2] : !mr_line.two;
    mc_rd_raw <= mr_line.raw;
  endfunction

  function automatic void idle_read_port();
    mc_rd_valid <= 1'b0;
    mc_rd_data <= {8{rnd()}};
    mc_rd_tag <= 16'(rnd());
    mc_rd_last <= rnd_below(2) == 0;
  endfunction

  function automatic void memory_read_edge();
    bit accepted;
    accepted = mc_rd_valid && mc_rd_ready && mc_rst_n;
    if (!mc_rst_n) begin
      if (mr_busy && mr_beat == 1) begin
        // cut between its beats: the line comes out poisoned
        foreach (expect_queue[i])
          if (expect_queue[i].tag == mr_line.tag && expect_queue[i].accept_cyc == mr_first_cyc)
            expect_queue[i].poison = 1'b1;
        if (mr_line.stored)
          reads_in_flight[int'(mr_line.tag)]--;
        mr_busy = 1'b0;
        mr_beat = 0;
      end
    end else if (accepted) begin
      if (mr_beat == 0) begin
        expect_t expected;
        mr_first_cyc = cyc;
        rd_first_accept_cyc = cyc;
        expected.tag = mr_line.tag;
        expected.data = mr_line.data;
        expected.poison = mr_line.poison;
        expected.may_drop = read_drop_exact ? core_in_reset : !core_rst_n || (cyc - core_low_cyc < 16);
        expected.must_drop = 1'b0;
        expected.learn = mr_line.learn;
        expected.accept_cyc = cyc;
        expect_queue.push_back(expected);
        reads_accepted++;
        if (mr_hold_ready_on_accept) begin
          hr_hold = 1'b1;
          mr_hold_ready_on_accept = 1'b0;
        end
      end
      if (mr_beat == 1 || !mr_line.two) begin
        if (mr_beat == 1 && mr_cut_must_drop && core_assert_cyc > mr_first_cyc) begin
          foreach (expect_queue[i])
            if (expect_queue[i].tag == mr_line.tag && expect_queue[i].accept_cyc == mr_first_cyc)
              expect_queue[i].must_drop = 1'b1;
          mr_cut_must_drop = 1'b0;
        end
        if (mr_line.stored)
          reads_in_flight[int'(mr_line.tag)]--;
        mr_busy = 1'b0;
        mr_beat = 0;
      end else
        mr_beat = 1;
    end else if (mc_rd_valid && mr_beat == 1 && cyc - mc_low_cyc > 12 && cyc - core_low_cyc > 12 && por_rst_n)
      fail($sformatf("mc_rd_ready low in the middle of line %h, %0d cycles after core_rst_n was last low",
                     mr_line.tag, cyc - core_low_cyc));

    if (!mc_rst_drive)
      idle_read_port();
    else if (mc_rd_valid && !accepted && mc_rst_n) begin
      // hold the beat until it is taken
    end else begin
      if (!mr_busy && !mr_hold && read_queue.size() != 0 && !chance(mr_gap_pct)) begin
        mr_line = read_queue.pop_front();
        mr_busy = 1'b1;
        mr_beat = 0;
      end
      if (mr_busy && !(mr_beat == 1 && (mr_hold_mid || chance(mr_beat_gap_pct))))
        drive_read_beat();
      else
        idle_read_port();
    end
  endfunction

  // METADATA RECORDS
  function automatic void record_edge();
    if (mo_stalled && meta_rst_n && cyc - meta_low_cyc > 24 && por_rst_n) begin
      if (!meta_out_valid || meta_out_data != mo_stall_data)
        fail("metadata record changed before it was taken");
    end
    mo_stalled = meta_out_valid && !meta_out_ready;
    mo_stall_data = meta_out_data;
    if (meta_out_valid && meta_out_ready)
      handle_record(meta_out_data);
    meta_out_ready <= (meta_rst_drive || mo_keep_ready) && !mo_hold && chance(mo_ready_pct);
  endfunction

  // FREE EVENTS
  function automatic void free_edge();
    bit accepted;
    accepted = meta_in_valid && meta_in_ready && (meta_rst_n || mi_direct);
    if (accepted) begin
      handle_free_accepted(mi_event);
      mi_busy = 1'b0;
      if (meta_reset_on_free && !mi_event.raw)
        meta_reset_countdown = meta_reset_delay;
    end
    if (meta_reset_countdown == 0) begin
      // assert at this meta_clk edge, just after a count changed
      meta_rst_drive = 1'b0;
      meta_rst_n <= 1'b0;
      meta_out_ready <= 1'b0;
      meta_reset_on_free = 1'b0;
    end
    if (meta_reset_countdown >= 0)
      meta_reset_countdown--;
    if (!meta_rst_n)
      free_error_model = 0;
    if (mi_direct) begin
      if (accepted)
        meta_in_valid <= 1'b0;
    end else if (!meta_rst_drive)
      meta_in_valid <= 1'b0;
    else if (meta_in_valid && !accepted && meta_rst_n) begin
      // hold the event until it is taken
    end else begin
      if (!mi_busy && !mi_hold && free_queue.size() != 0 && !chance(mi_gap_pct)) begin
        mi_event = free_queue.pop_front();
        mi_busy = 1'b1;
      end
      if (mi_busy) begin
        logic [31:0] upper;
        logic [31:0] lower;
        upper = rnd();
        lower = rnd();
        meta_in_valid <= 1'b1;
        meta_in_data <= {upper, lower[31:9], mi_event.raw, mi_event.version};
      end else begin
        meta_in_valid <= 1'b0;
        meta_in_data <= {rnd(), rnd()};
      end
    end
  endfunction

  // BACKGROUND TRAFFIC
  function automatic void background_edge();
    if (bg_write && host_queue.size() < 4)
      void'(queue_write(make_line(mix_kind(bg_mix))));
    if (bg_read && read_queue.size() < 4 && readable.size() != 0)
      queue_read(readable[rnd_below(readable.size())]);
    if (bg_free && readable.size() > bg_keep) begin
      int tag;
      tag = readable[0];
      if (reads_in_flight.exists(tag) ? reads_in_flight[tag] == 0 : 1'b1)
        queue_free(tag);
    end
  endfunction

  // MEASUREMENTS
  function automatic void measure_edge(input bit mc_edge);
    if (host_rd_valid && !host_rd_valid_previous)
      host_rd_rise_cyc = cyc;
    host_rd_valid_previous = host_rd_valid;

    if (lines_accepted == wr_window_base && wr_window_start < 0)
      wr_window_start = cyc;
    if (lines_accepted == wr_window_base + window_lines && wr_window_end < 0)
      wr_window_end = cyc;
    if (reads_done == rd_window_base && rd_window_start < 0)
      rd_window_start = cyc;
    if (reads_done == rd_window_base + window_lines && rd_window_end < 0)
      rd_window_end = cyc;

    if (mc_edge)
      read_hold_run = (mc_rd_valid && !mc_rd_ready) ? read_hold_run + 2 : 0;
    write_hold_run = (host_wr_valid && !host_wr_ready && hw_beat == 0) ? write_hold_run + 1 : 0;

    if (stall_watch) begin
      if (host_wr_valid && !host_wr_ready && hw_beat == 0)
        wr_stall_run++;
      else
        wr_stall_run = 0;
      if (wr_stall_run > wr_stall_max)
        wr_stall_max = wr_stall_run;
      if (mc_edge) begin
        if (mc_rd_valid && !mc_rd_ready)
          rd_stall_run += 2;
        else
          rd_stall_run = 0;
        if (rd_stall_run > rd_stall_max)
          rd_stall_max = rd_stall_run;
      end
    end
  endfunction

  // REGISTER RING
  logic [7:0]  ring_tx [$];
  frame_t      ring_expect [$];
  logic [31:0] ring_result [int];
  bit          ring_done [int];
  int          ring_next_id = 0;
  logic [7:0]  ring_rx [6];
  int          ring_rx_count = 0;
  int          ring_reset_edges = 0;
  int          ring_since_reset = 100;
  bit          ring_send_at_release = 1'b0;  // a frame in the first cycle after ring_rst_n rises

  function automatic int ring_send(input bit write, input logic [5:0] hop, input logic [7:0] regno,
                                   input logic [31:0] data, input bit optional = 1'b0);
    int id;
    id = ring_next_id++;
    ring_tx.push_back({1'b1, write, hop});
    ring_tx.push_back(regno);
    for (int b = 0; b < 4; b++)
      ring_tx.push_back(data[8*b +: 8]);
    ring_expect.push_back('{write: write, hop: hop, regno: regno, data: data, optional: optional, id: 32'(id)});
    return id;
  endfunction

  function automatic void ring_frame_received();
    frame_t expected;
    logic [31:0] data;
    data = {ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2]};
    while (ring_expect.size() != 0 && ring_expect[0].optional &&
           (ring_rx[0] != {1'b1, ring_expect[0].write, ring_expect[0].hop - 6'd1} || ring_rx[1] != ring_expect[0].regno))
      void'(ring_expect.pop_front());
    if (ring_expect.size() > 1 &&
        (ring_rx[0] != {1'b1, ring_expect[0].write, ring_expect[0].hop - 6'd1} || ring_rx[1] != ring_expect[0].regno) &&
        ring_rx[0] == {1'b1, ring_expect[1].write, ring_expect[1].hop - 6'd1} && ring_rx[1] == ring_expect[1].regno) begin
      fail($sformatf("ring frame %0d was lost", ring_expect[0].id));
      void'(ring_expect.pop_front());
    end
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring frame %h %h with no frame outstanding", ring_rx[0], ring_rx[1]));
      return;
    end
    expected = ring_expect.pop_front();
    if (ring_rx[0] != {1'b1, expected.write, expected.hop - 6'd1})
      fail($sformatf("ring frame start byte %h, expected %h", ring_rx[0], {1'b1, expected.write, expected.hop - 6'd1}));
    if (ring_rx[1] != expected.regno)
      fail($sformatf("ring frame register %h, expected %h", ring_rx[1], expected.regno));
    if (expected.hop == 0 && !expected.write)
      ring_result[int'(expected.id)] = data;
    else if (data != expected.data)
      fail($sformatf("ring frame data %h changed from %h", data, expected.data));
    ring_done[int'(expected.id)] = 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    ring_rst_n <= ring_rst_drive;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_since_reset = 0;
      if (ring_reset_edges >= 4 && ring_out != 8'h00)
        fail($sformatf("ring_out %h during a ring_clk domain reset", ring_out));
      ring_rx_count = 0;
      ring_expect.delete();
    end else begin
      ring_reset_edges = 0;
      if (ring_since_reset < 100)
        ring_since_reset++;
      if (ring_rx_count == 0) begin
        if (ring_out[7]) begin
          ring_rx[0] = ring_out;
          ring_rx_count = 1;
        end else if (ring_out != 8'h00 && ring_since_reset > 12 && por_release_cyc >= 0)
          fail($sformatf("ring_out %h between frames", ring_out));
      end else begin
        ring_rx[ring_rx_count] = ring_out;
        ring_rx_count++;
        if (ring_rx_count == 6) begin
          ring_frame_received();
          ring_rx_count = 0;
        end
      end
    end
    if (!ring_rst_drive) begin
      ring_tx.delete();
      ring_in <= 8'h00;
    end else if (ring_rst_n && ring_since_reset < 4 && !ring_send_at_release)
      ring_in <= 8'h00;
    else begin
      ring_in <= (ring_tx.size() != 0) ? ring_tx.pop_front() : 8'h00;
      ring_send_at_release = 1'b0;
    end
  end

  task automatic ring_wait(input int id, output bit done);
    int count;
    count = 0;
    done = 1'b1;
    while (!ring_done.exists(id)) begin
      @(posedge ring_clk);
      count++;
      if (count > 300) begin
        fail($sformatf("ring frame %0d did not come back", id));
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic ring_read(input logic [7:0] regno, output logic [31:0] value);
    int id;
    bit done;
    id = ring_send(1'b0, 6'd0, regno, 32'd0);
    ring_wait(id, done);
    value = done ? ring_result[id] : 32'hdead_beef;
  endtask

  task automatic ring_write(input logic [7:0] regno, input logic [31:0] value);
    int id;
    bit done;
    id = ring_send(1'b1, 6'd0, regno, value);
    ring_wait(id, done);
  endtask

  task automatic expect_register(input logic [7:0] regno, input logic [31:0] value, input string what);
    logic [31:0] read_value;
    ring_read(regno, read_value);
    if (read_value != value)
      fail($sformatf("%s: register %0d reads %h, expected %h", what, regno, read_value, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns,
                             input string what);
    real start;
    logic [31:0] status;
    start = $realtime;
    forever begin
      ring_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("timeout waiting for %s, STATUS %h", what, status));
        return;
      end
      repeat (10) @(posedge ring_clk);
    end
  endtask

  // Status copies are refreshed within 1 us
  task automatic settle_status();
    #1200.0;
  endtask

  // PROCEDURES
  task automatic step(input string name);
    step_name = name;
    $display("note: %0.0f ns: %s", $realtime, name);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_mc_edge();
    do @(posedge core_clk); while (!phase_mc);
  endtask

  function automatic int firm_accepted();
    int count;
    count = 0;
    foreach (accepted_queue[i])
      if (!accepted_queue[i].droppable)
        count++;
    return count;
  endfunction

  function automatic int firm_expected();
    int count;
    count = 0;
    foreach (expect_queue[i])
      if (!expect_queue[i].may_drop)
        count++;
    return count;
  endfunction

  task automatic wait_write_drain(input string what, input int timeout = 40000);
    int idle;
    int count;
    idle = 0;
    count = 0;
    while (idle < 64) begin
      @(posedge core_clk);
      count++;
      if (host_queue.size() == 0 && !hw_busy && firm_accepted() == 0 && pending_records.size() == 0 &&
          !mc_wr_valid && mw_beat == 0)
        idle++;
      else
        idle = 0;
      if (count > timeout) begin
        fail($sformatf("write path did not drain (%s): %0d host lines, %0d accepted, %0d records pending",
                       what, host_queue.size(), firm_accepted(), pending_records.size()));
        break;
      end
    end
    foreach (accepted_queue[i])
      lost[int'(accepted_queue[i].tag)] = 1'b1;
    lines_dropped += accepted_queue.size();
    accepted_queue.delete();
  endtask

  task automatic wait_read_drain(input string what, input int timeout = 40000);
    int idle;
    int count;
    idle = 0;
    count = 0;
    while (idle < 48) begin
      @(posedge core_clk);
      count++;
      if (read_queue.size() == 0 && !mr_busy && firm_expected() == 0 && !host_rd_valid)
        idle++;
      else
        idle = 0;
      if (count > timeout) begin
        fail($sformatf("read path did not drain (%s): %0d reads queued, %0d lines expected",
                       what, read_queue.size(), firm_expected()));
        break;
      end
    end
    reads_dropped += expect_queue.size();
    expect_queue.delete();
  endtask

  task automatic wait_free_drain();
    int count;
    count = 0;
    while (free_queue.size() != 0 || mi_busy) begin
      @(posedge core_clk);
      count++;
      if (count > 20000) begin
        fail("free events not taken");
        break;
      end
    end
  endtask

  task automatic read_back_all(input string what);
    int tags [$];
    tags = readable;
    foreach (tags[i])
      queue_read(tags[i]);
    $display("note: reading back %0d stored lines (%s)", tags.size(), what);
    wait_read_drain(what);
  endtask

  task automatic free_version(input logic [7:0] version);
    int tags [$];
    foreach (readable[i])
      if (mem_version[readable[i]] == version && !mem_raw[readable[i]])
        tags.push_back(readable[i]);
    foreach (tags[i]) begin
      while (reads_in_flight.exists(tags[i]) && reads_in_flight[tags[i]] != 0)
        @(posedge core_clk);
      queue_free(tags[i]);
    end
    wait_free_drain();
  endtask

  task automatic check_counters(input string what);
    settle_status();
    expect_register(REG_LIVE0, live_model[0], {what, ", LIVE0"});
    expect_register(REG_LIVE1, live_model[1], {what, ", LIVE1"});
    expect_register(REG_FREE_ERRORS, free_error_model, {what, ", FREE_ERRORS"});
    expect_register(REG_FRAME_ERRORS, frame_error_model, {what, ", FRAME_ERRORS"});
  endtask

  task automatic release_reset();
    wait_core(12);
    por_drive = 1'b1;
    wait_core(24);
    core_rst_drive = 1'b1;
    mc_rst_drive = 1'b1;
    meta_rst_drive = 1'b1;
    ring_rst_drive = 1'b1;
    wait_core(8);
  endtask

  task automatic power_on();
    release_reset();
    wait_status(32'h800, 32'h800, 10000.0, "sampler_ready after power-on");
    expect_register(REG_ID, EXPECTED_ID, "ID");
  endtask

  // Every domain reset asserted, then por_rst_n, then the reverse
  task automatic power_on_reset_again();
    core_rst_drive = 1'b0;
    mc_rst_drive = 1'b0;
    meta_rst_drive = 1'b0;
    ring_rst_drive = 1'b0;
    wait_core(24);
    por_drive = 1'b0;
    wait_core(2);
    model_por();
    release_reset();
  endtask

  task automatic request_install();
    if (nodict_until_cyc == NEVER)
      nodict_until_cyc = cyc;
    ring_write(REG_INSTALL, 32'd1);
  endtask

  task automatic wait_install(input logic [7:0] version, input string what, input real timeout_ns = 40000.0);
    real start;
    start = $realtime;
    wait_status(32'h4ff, {21'd0, 1'b0, 2'd0, version}, timeout_ns, what);
    cur_model = version;
    installs_since_por++;
    expect_register(REG_STATUS, {19'd0, 1'b0, 1'b1, 1'b0, installs_since_por > 1 ? 2'b11 : version[0] ? 2'b10 : 2'b01, version},
                    {what, ", STATUS after the install"});
    if (probe_after_install) begin
      probe_version = version;
      probe_request = 1'b1;
      while (probe_request) @(posedge core_clk);
    end
    $display("note: install of version %0d done %0.0f ns after the wait began (%s)", version, $realtime - start, what);
  endtask

  logic [31:0] probe_entries [512];

  // Reads every entry of the new slot through the decoder, then writes
  // each entry from every encode lane and expects index codes.
  task automatic probe_dictionary(input logic [7:0] version);
    logic [31:0] entries [512];
    int read_tags [32];
    int count;
    count = 0;
    for (int l = 0; l < 32; l++) begin
      logic [31:0] fields [16];
      logic [551:0] bits;
      int size;
      for (int k = 0; k < 16; k++)
        fields[k] = 32'(l * 16 + k);
      bits = line_codec::pack_fields(32'h5555_5555, version, fields, size);
      read_tags[l] = 32'he000 + next_tag;
      next_tag++;
      learned.delete(read_tags[l]);
      queue_crafted_read(read_tags[l], bits[511:0], 1'b0, 1'b0, '0, 1'b0, 1'b1);
    end
    for (int l = 0; l < 32; l++) begin
      while (!learned.exists(read_tags[l]) && count < 40000) begin
        @(posedge core_clk);
        count++;
      end
    end
    if (count >= 40000) begin
      fail($sformatf("dictionary probe reads of version %0d did not come back", version));
      return;
    end
    wait_core(8);
    count = 0;
    for (int l = 0; l < 32; l++)
      for (int k = 0; k < 16; k++)
        entries[l * 16 + k] = learned[read_tags[l]][32*k +: 32];
    probe_entries = entries;
    if (sampler_model_on)
      for (int entry = 0; entry < 512; entry++)
        if (entries[entry] != sample_value[entry]) begin
          fail($sformatf("entry %0d of version %0d is %h, the sampled value is %h", entry, version,
                         entries[entry], sample_value[entry]));
          break;
        end
    for (int pass = 0; pass < 4; pass++)
      for (int l = 0; l < 32; l++) begin
        logic [511:0] words;
        logic [15:0] mask;
        int tag;
        for (int k = 0; k < 16; k++) begin
          int entry;
          entry = l * 16 + (k + pass) % 16;
          words[32*k +: 32] = entries[entry];
          mask[k] = entries[entry] != 0 && entry % 8 < 6;
        end
        tag = queue_write(words);
        probe_mask[tag] = mask;
        count += $countones(mask);
      end
    $display("note: version %0d probed with 128 lines, %0d words must get index codes", version, count);
  endtask

  // One process runs the probe, so that its code is built once
  initial forever begin
    @(posedge core_clk);
    if (probe_request) begin
      probe_dictionary(probe_version);
      probe_request = 1'b0;
    end
  end

  task automatic install(input logic [7:0] version, input string what);
    request_install();
    wait_install(version, what);
  endtask

  task automatic train(input int count);
    for (int i = 0; i < count; i++) begin
      logic [511:0] words;
      for (int k = 0; k < 16; k++)
        words[32*k +: 32] = pool[(i / 4) % pool_size];
      void'(queue_write(words));
    end
  endtask

  task automatic write_lines(input int count, input int mix);
    for (int i = 0; i < count; i++)
      void'(queue_write(make_line(mix_kind(mix))));
  endtask

  task automatic start_with_dictionary();
    power_on();
    train(768);
    wait_write_drain("training");
    install(8'd1, "first install");
  endtask

  task automatic traffic(input bit on);
    bg_write = on;
    bg_read = on;
  endtask

  task automatic finish_run();
    traffic(1'b0);
    bg_free = 1'b0;
    hw_hold = 1'b0;
    hw_hold_mid = 1'b0;
    mw_hold = 1'b0;
    mr_hold = 1'b0;
    mr_hold_mid = 1'b0;
    hr_hold = 1'b0;
    mo_hold = 1'b0;
    mi_hold = 1'b0;
    wait_write_drain("end of run");
    wait_read_drain("end of run");
    wait_free_drain();
    check_counters("end of run");
    $display("note: %0d lines accepted, %0d stored, %0d dropped by resets, %0d records, %0d reads, %0d host lines, %0d read lines dropped, %0d poisoned, %0d frees, %0d compressed lines with index codes",
             lines_accepted, lines_stored, lines_dropped, records_seen, reads_accepted, reads_done,
             reads_dropped, poisoned_seen, frees_done, index_lines_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    $finish;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real write_rate;
    real read_rate;
    start_with_dictionary();
    write_lines(400, 1);
    wait_write_drain("workload preload");
    bg_mix = 1;
    wr_window_base = lines_accepted + 200;
    rd_window_base = reads_done + 200;
    traffic(1'b1);
    while (wr_window_end < 0 || rd_window_end < 0) @(posedge core_clk);
    traffic(1'b0);
    write_rate = real'(wr_window_end - wr_window_start) / real'(window_lines);
    read_rate = real'(rd_window_end - rd_window_start) / real'(window_lines);
    $display("FIGURE wr_cycles_per_line %0.3f", write_rate);
    $display("FIGURE rd_cycles_per_line %0.3f", read_rate);
    if (write_rate > 4.0005)
      fail($sformatf("write throughput %0.3f cycles per line, above 4", write_rate));
    if (read_rate > 4.0005)
      fail($sformatf("read throughput %0.3f cycles per line, above 4", read_rate));
    if (index_lines_seen < 100)
      fail($sformatf("only %0d workload lines used the dictionary", index_lines_seen));
  endtask

  // TEST: LATENCY
  task automatic measure_encode(input logic [511:0] words, inout int worst);
    int tag;
    int latency;
    wait_core(rnd_below(4) + 1);
    tag = queue_write(words);
    while (!mem_state.exists(tag)) @(posedge core_clk);
    latency = int'(store_cyc[tag] - accept_cyc[tag]);
    $display("note: encode latency %0d cycles (line %h, %0d nonzero words)", latency, tag, line_codec::nonzero_words(words));
    if (latency > worst)
      worst = latency;
    wait_write_drain("latency");
  endtask

  task automatic measure_decode(input int tag, inout int worst);
    int latency;
    longint done;
    wait_core(rnd_below(4) + 1);
    done = reads_done;
    queue_read(tag);
    while (reads_done <= done) @(posedge core_clk);
    latency = int'(host_rd_rise_cyc - rd_first_accept_cyc);
    $display("note: decode latency %0d cycles (line %h, %0d beats)", latency, tag, mem_two[tag] ? 2 : 1);
    if (latency > worst)
      worst = latency;
    wait_read_drain("latency");
  endtask

  task automatic test_latency();
    int encode_worst;
    int decode_worst;
    int tags [$];
    encode_worst = 0;
    decode_worst = 0;
    power_on();
    for (int i = 0; i < 4; i++) begin
      measure_encode(make_line(0), encode_worst);
      measure_encode(make_line(2), encode_worst);
      measure_encode(make_line(3), encode_worst);
    end
    train(768);
    wait_write_drain("training");
    install(8'd1, "latency install");
    for (int i = 0; i < 4; i++) begin
      measure_encode(make_line(1), encode_worst);
      measure_encode(make_line(0), encode_worst);
    end
    tags = readable;
    for (int i = 0; i < 8; i++)
      measure_decode(tags[tags.size() - 1 - i], decode_worst);
    for (int i = 0; i < 4; i++)
      measure_decode(tags[i], decode_worst);
    $display("FIGURE enc_latency_cycles %0d", encode_worst);
    $display("FIGURE dec_latency_cycles %0d", decode_worst);
    if (encode_worst > 14)
      fail($sformatf("encode latency %0d cycles, limit 14", encode_worst));
    if (decode_worst > 10)
      fail($sformatf("decode latency %0d cycles, limit 10", decode_worst));
  endtask

  // TEST: FORMAT
  // Bits 31..8 of a word and of an entry of its bucket, one above the other
  // across a carry run, or nearly so with one bit broken. Only carries
  // through bits 8 to 19 or 8 to 31 keep both in one bucket. Bit 48 is set
  // where the word is the upper one.
  localparam int CARRY_PAIR_COUNT = 65;
  localparam logic [48:0] CARRY_PAIRS [CARRY_PAIR_COUNT] = '{
    {1'b0, 24'hffffff, 24'h000000},
    {1'b0, 24'hf5afff, 24'hf5b001},
    {1'b1, 24'h012000, 24'h011ffc},
    {1'b1, 24'hffe001, 24'hffdffd},
    {1'b0, 24'h265ffe, 24'h266002},
    {1'b0, 24'hfbdfff, 24'hfbe003},
    {1'b1, 24'hd37804, 24'hd377fb},
    {1'b0, 24'h7047fb, 24'h704804},
    {1'b1, 24'h002004, 24'h001ff8},
    {1'b1, 24'h206005, 24'h205ff9},
    {1'b1, 24'h075004, 24'h074ffa},
    {1'b0, 24'hffeffb, 24'hfff005},
    {1'b0, 24'h0007ff, 24'h000800},
    {1'b0, 24'h080ffe, 24'h081000},
    {1'b1, 24'hfff802, 24'hfff7fd},
    {1'b0, 24'hfff7fe, 24'hfff801},
    {1'b0, 24'hbac7fd, 24'hbac802},
    {1'b1, 24'h52be49, 24'h52be08},
    {1'b1, 24'h09a3b2, 24'h09a371},
    {1'b1, 24'hdfb373, 24'hdfb332},
    {1'b1, 24'hab24c5, 24'hab2484},
    {1'b1, 24'hfffbbe, 24'hfffb7d},
    {1'b1, 24'h885cd9, 24'h884cd8},
    {1'b1, 24'h082002, 24'h081001},
    {1'b1, 24'hfffffb, 24'hffeffa},
    {1'b1, 24'h9a7455, 24'h9a6454},
    {1'b1, 24'hf7effe, 24'hf7dffd},
    {1'b1, 24'h6d34d9, 24'h6934d8},
    {1'b1, 24'h2ad64a, 24'h26d649},
    {1'b1, 24'hb59193, 24'hb19192},
    {1'b1, 24'hdfcba5, 24'hdbcba4},
    {1'b1, 24'h09c8fe, 24'h05c8fd},
    {1'b0, 24'h579ffd, 24'h57a001},
    {1'b0, 24'h000100, 24'h000141},
    {1'b0, 24'h080041, 24'h080082},
    {1'b0, 24'he35102, 24'he35143},
    {1'b0, 24'h511814, 24'h511855},
    {1'b0, 24'h000800, 24'h001801},
    {1'b0, 24'h009001, 24'h00a002},
    {1'b0, 24'h78441a, 24'h78541b},
    {1'b0, 24'hc7aa74, 24'hc7ba75},
    {1'b0, 24'h0adaa0, 24'h0edaa1},
    {1'b0, 24'ha47911, 24'ha87912},
    {1'b0, 24'h5bf842, 24'h5ff843},
    {1'b0, 24'h791004, 24'h7d1005},
    {1'b0, 24'h801ffc, 24'h802000},
    {1'b0, 24'hfefdf7, 24'hfefe38},
    {1'b0, 24'h7fefdf, 24'h7ff060},
    {1'b0, 24'hdfdfdf, 24'hdfe0e0},
    {1'b0, 24'h5ff9ff, 24'h600a00},
    {1'b0, 24'hfff7f7, 24'hfff808},
    {1'b0, 24'h23f7ef, 24'h23f810},
    {1'b0, 24'h5a57df, 24'h5a5820},
    {1'b0, 24'h0007bf, 24'h000840},
    {1'b0, 24'h29c77f, 24'h29c880},
    {1'b0, 24'hfff6ff, 24'hfff900},
    {1'b0, 24'hf285ff, 24'hf28a00},
    {1'b0, 24'h7383ff, 24'h738c00},
    {1'b0, 24'h9519ff, 24'h961a00},
    {1'b0, 24'hfd7bff, 24'hff7c00},
    {1'b0, 24'h551fff, 24'h592000},
    {1'b0, 24'h7fedff, 24'hbfee00},
    {1'b0, 24'h7bfbff, 24'hfbfc00},
    {1'b0, 24'hd8cfff, 24'hd8c000},
    {1'b0, 24'h7fdfff, 24'h802000}
  };

  logic [511:0] train_lines [2048];
  logic [511:0] check_lines [256];
  logic [511:0] expect_lines [256];
  logic [15:0]  expect_info [256];
  logic [31:0]  expect_entries [512];

  task automatic load_vectors(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s missing", name));
      return;
    end
    $fclose(handle);
  endtask

  task automatic test_format();
    int tags [$];
    int r3_words;
    int first_check;
    logic [31:0] status;
    load_vectors("tests/cases/dict_train.hex");
    load_vectors("tests/cases/dict_check.hex");
    load_vectors("tests/cases/dict_expect.hex");
    load_vectors("tests/cases/dict_expect_info.hex");
    load_vectors("tests/cases/dict_entries.hex");
    if (errors != 0)
      return;
    for (int i = 0; i < 256; i++)
      expect_info[i] = 16'hffff;
    $readmemh("tests/cases/dict_train.hex", train_lines);
    $readmemh("tests/cases/dict_check.hex", check_lines);
    $readmemh("tests/cases/dict_expect.hex", expect_lines);
    $readmemh("tests/cases/dict_expect_info.hex", expect_info);
    $readmemh("tests/cases/dict_entries.hex", expect_entries);
    if (expect_info[255] == 16'hffff)
      fail("dict_expect_info.hex holds fewer than 256 lines");

    power_on();
    sampler_model_clear();
    sampler_model_on = 1'b1;

    step("training lines, the first after power-on, before any dictionary");
    for (int i = 0; i < 2048; i++)
      void'(queue_write(train_lines[i]));
    wait_write_drain("training");
    if (index_lines_seen != 0)
      fail("index codes before the first install");
    for (int i = 0; i < 2048; i += 8)
      queue_read(i);
    wait_read_drain("training lines before the install");
    expect_register(REG_STATUS, 32'h800, "STATUS before the first install");

    for (int entry = 0; entry < 512; entry++)
      if (sample_value[entry] != expect_entries[entry]) begin
        fail($sformatf("bench sampler model and reference entries disagree at entry %0d", entry));
        break;
      end
    install(8'd1, "format install");
    ring_read(REG_STATUS, status);
    if (status[9:8] != 2'b10)
      fail($sformatf("slot valid flags %b after the first install", status[9:8]));

    step("check lines against the reference model");
    for (int i = 0; i < 512; i++)
      model_dict[i] = expect_entries[i];
    first_check = next_tag;
    for (int i = 0; i < 256; i++) begin
      logic [511:0] model_line;
      int model_size;
      bit model_raw;
      line_codec::encode_model(check_lines[i], 1'b1, 8'd1, model_dict, model_line, model_size, model_raw);
      if (model_line != expect_lines[i] || model_raw != expect_info[i][11] || model_size != int'(expect_info[i][9:0]))
        fail($sformatf("bench encoder and reference vectors disagree on check line %0d", i));
      exact_line[first_check + i] = expect_lines[i];
      exact_info[first_check + i] = expect_info[i][11:0];
      void'(queue_write(check_lines[i]));
    end

    step("words in delta range of an entry of another bucket");
    r3_words = 0;
    for (int line_number = 0; line_number < 32; line_number++) begin
      logic [511:0] words;
      logic [511:0] model_line;
      int model_size;
      bit model_raw;
      int tag;
      for (int k = 0; k < 16; k++) begin
        logic [31:0] entry;
        logic [31:0] word;
        bit near_own;
        entry = expect_entries[(line_number * 16 + k * 7) % 512];
        word = (entry[7:0] >= 8'd129) ? entry + (32'd256 - entry[7:0]) : entry - (32'(entry[7:0]) + 32'd1);
        near_own = 1'b0;
        for (int way = 0; way < SEARCHED_WAYS; way++) begin
          logic [31:0] delta;
          delta = word - expect_entries[{line_codec::bucket_of(word), way[2:0]}];
          if ($signed(delta) >= -128 && $signed(delta) <= 127)
            near_own = 1'b1;
        end
        if (line_codec::bucket_of(word) != line_codec::bucket_of(entry) && !near_own && word != 0)
          r3_words++;
        words[32*k +: 32] = (k % 3 == 2) ? expect_entries[(line_number * 5 + k) % 512] : word;
      end
      line_codec::encode_model(words, 1'b1, 8'd1, model_dict, model_line, model_size, model_raw);
      tag = queue_write(words);
      exact_line[tag] = model_line;
      exact_info[tag] = {model_raw, model_size > 256 || model_raw, 10'(model_size)};
    end
    $display("note: %0d crafted words lie in delta range of an entry of another bucket only", r3_words);
    if (r3_words < 64)
      fail("too few words for the other-bucket case");
    wait_write_drain("check lines");

    step("read everything back");
    read_back_all("format");

    step("second install from the kept counts into slot 0");
    train(512);
    wait_write_drain("second training");
    free_version(8'd0);
    install(8'd2, "second format install");
    for (int i = 0; i < 512; i++)
      model_dict[i] = sample_value[i];
    for (int line_number = 0; line_number < 64; line_number++) begin
      logic [511:0] words;
      logic [511:0] model_line;
      int model_size;
      bit model_raw;
      int tag;
      for (int k = 0; k < 16; k++) begin
        logic [31:0] random;
        random = rnd();
        words[32*k +: 32] = (random[3:0] == 0) ? 32'd0 :
                            (random[3:0] == 1) ? random :
                            model_dict[random[31:23]] + 32'(int'(random[22:16]) - 64);
      end
      line_codec::encode_model(words, 1'b1, 8'd2, model_dict, model_line, model_size, model_raw);
      tag = queue_write(words);
      exact_line[tag] = model_line;
      exact_info[tag] = {model_raw, model_size > 256 || model_raw, 10'(model_size)};
    end
    wait_write_drain("second check lines");
    read_back_all("format after the second install");

    step("words next to an entry across a carry run through bits 8 and up, in every lane");
    carry_run_lines();
  endtask

  // Trains the carry pair entries into slot 1 and writes each word of a pair
  // in all four lanes. The model dictionary is exact here, so a count that
  // the sampler would not give up in a few samples only skips that pair.
  task automatic carry_run_lines();
    int placed;
    int delta_words;
    free_version(8'd1);
    for (int i = 0; i < CARRY_PAIR_COUNT; i++) begin
      logic [31:0] entry_value;
      logic [511:0] words;
      int entry;
      int samples;
      entry_value = {CARRY_PAIRS[i][23:0], CARRY_PAIRS[i][48] ? 8'hf0 : 8'h10};
      entry = {line_codec::bucket_of(entry_value), entry_value[10:8]};
      samples = (sample_value[entry][31:8] == entry_value[31:8]) ? 0 : int'(sample_count[entry]) + 1;
      if (samples > 24)
        samples = 0;
      words = {16{entry_value}};
      for (int line_number = 0; line_number < 4 * samples; line_number++)
        void'(queue_write(words));
    end
    wait_write_drain("carry pair training");
    install(8'd3, "carry pair install");
    for (int i = 0; i < 512; i++)
      model_dict[i] = sample_value[i];

    placed = 0;
    delta_words = 0;
    for (int line_number = 0; line_number * 3 < CARRY_PAIR_COUNT; line_number++) begin
      logic [511:0] words;
      logic [511:0] model_line;
      int model_size;
      bit model_raw;
      int tag;
      words = '0;
      for (int group = 0; group < 3 && line_number * 3 + group < CARRY_PAIR_COUNT; group++) begin
        logic [48:0]  pair;
        logic [31:0]  entry_value;
        logic [31:0]  word;
        pair = CARRY_PAIRS[line_number * 3 + group];
        entry_value = model_dict[{line_codec::bucket_of({pair[23:0], 8'd0}), pair[2:0]}];
        if (entry_value != {pair[23:0], pair[48] ? 8'hf0 : 8'h10})
          continue;
        word = {pair[47:24], pair[48] ? 8'h10 : 8'hf0};
        placed++;
        for (int lane = 0; lane < 4; lane++)
          words[32 * (4 * group + lane) +: 32] = word;
      end
      line_codec::encode_model(words, 1'b1, 8'd3, model_dict, model_line, model_size, model_raw);
      for (int k = 0; k < 16; k++)
        if (model_line[2*k +: 2] == 2'd2)
          delta_words++;
      tag = queue_write(words);
      exact_line[tag] = model_line;
      exact_info[tag] = {model_raw, model_size > 256 || model_raw, 10'(model_size)};
    end
    $display("note: %0d of %0d carry pairs in the dictionary, %0d of their words get delta codes",
             placed, CARRY_PAIR_COUNT, delta_words);
    if (placed < CARRY_PAIR_COUNT - 4)
      fail($sformatf("only %0d of %0d carry pair entries reached the dictionary", placed, CARRY_PAIR_COUNT));
    wait_write_drain("carry pair lines");
    read_back_all("carry pairs");
  endtask

  // TEST: INSTALL
  task automatic test_install();
    int tags [$];
    int last_old;
    logic [31:0] status;
    start_with_dictionary();

    step("install while accepted lines wait in the write path");
    write_lines(40, 1);
    wait_write_drain("install preload");
    step("install with a line held on the memory write port");
    mw_hold_after_first = 1'b1;
    void'(queue_write(make_line(2)));
    void'(queue_write(make_line(1)));
    while (!mw_hold) @(posedge core_clk);
    wait_core(40);
    hw_hold_mid = 1'b1;
    write_lines(2, 1);
    wait_core(60);
    if (hw_beat == 0)
      fail("no host line was held between its beats");
    request_install();
    settle_status();
    settle_status();
    ring_read(REG_STATUS, status);
    $display("note: STATUS %h while the write path is held", status);
    if (status[7:0] != 8'd1 || !status[10])
      fail($sformatf("install went ahead while the write path held lines, STATUS %h", status));
    expect_register(REG_INSTALL, 32'd1, "INSTALL while the request waits for the write path");
    hw_hold_mid = 1'b0;
    wait_core(50);
    mw_hold = 1'b0;
    wait_install(8'd2, "install with a held write path");
    wait_write_drain("held write path");
    read_back_all("after the held install");

    step("install with the last old line held at the host port");
    tags.delete();
    foreach (readable[i])
      if (mem_version[readable[i]] == 8'd1 && !mem_raw[readable[i]])
        tags.push_back(readable[i]);
    if (tags.size() == 0) begin
      fail("no compressed lines of version 1");
      return;
    end
    last_old = tags[tags.size() - 1];
    for (int i = 0; i < tags.size() - 1; i++)
      queue_free(tags[i]);
    wait_free_drain();
    hr_hold = 1'b1;
    queue_read(last_old);
    while (reads_in_flight[last_old] != 0) @(posedge core_clk);
    queue_free(last_old);
    wait_free_drain();
    request_install();
    ring_write(REG_INSTALL, 32'd1);
    settle_status();
    settle_status();
    ring_read(REG_STATUS, status);
    $display("note: STATUS %h while the last old line waits at the host port", status);
    expect_register(REG_LIVE1, 32'd0, "LIVE1 after the last free");
    hr_hold = 1'b0;
    wait_install(8'd3, "install 3 after the held line");
    wait_core(200);
    settle_status();
    expect_register(REG_STATUS, {19'd0, 1'b0, 1'b1, 1'b0, 2'b11, 8'd3}, "one install for two merged requests");

    step("install in mid-traffic");
    free_version(8'd2);
    bg_mix = 1;
    traffic(1'b1);
    wait_core(800);
    stall_watch = 1'b1;
    request_install();
    wait_install(8'd4, "install in mid-traffic");
    stall_watch = 1'b0;
    $display("FIGURE install_wr_hold_cycles %0d", wr_stall_max);
    $display("FIGURE install_rd_hold_cycles %0d", rd_stall_max);
    if (wr_stall_max > 400 || rd_stall_max > 400)
      fail("install held traffic for more than 400 cycles");
    wait_core(400);
    traffic(1'b0);
    wait_write_drain("after the mid-traffic install");
    wait_read_drain("after the mid-traffic install");

    step("install while read lines wait for their second beats");
    free_version(8'd3);
    mr_beat_gap_pct = 95;
    bg_read = 1'b1;
    wait_core(200);
    request_install();
    wait_install(8'd5, "install with read lines waiting for their second beats");
    bg_read = 1'b0;
    wait_read_drain("second beats held in an install");
    mr_beat_gap_pct = 0;
    read_back_all("install");
  endtask

  // TEST: CORE RESET
  task automatic core_reset_pulse(input int cycles);
    core_rst_drive = 1'b0;
    wait_core(cycles);
    core_rst_drive = 1'b1;
  endtask

  // The copies of a domain held in reset keep the values taken before it.
  // Each release falls on the 20 ns grid on which every clock repeats, so the
  // ring's handshake rounds restart at the same point after each one. The
  // next pin then falls 2 us after the release, plus a random time within
  // the trial's own step of the round, so that the trials cover a whole round
  // (60 ns for core_clk, 80 ns for meta_clk). The counter is read three
  // times while the reset is held.
  task automatic held_reset_copies(input bit meta, input int trials, input int step_ns);
    logic [7:0] counter;
    logic [7:0] other;
    string      what;
    real        release_time;
    counter = meta ? REG_FREE_ERRORS : REG_FRAME_ERRORS;
    other = meta ? REG_LIVE0 : REG_STATUS;
    what = meta ? "FREE_ERRORS" : "FRAME_ERRORS";
    wait_grid();
    release_time = $realtime;
    for (int trial = 0; trial < trials; trial++) begin
      int          count;
      logic [31:0] other_value;
      real         start;
      if (meta) begin
        queue_free_event(8'd77, 1'b0);
        queue_free_event(8'd78, 1'b0);
        wait_free_drain();
        count = free_error_model;
      end else begin
        for (int i = 0; i < 6; i++)
          void'(queue_write(make_line(0), 1'b1));
        wait_write_drain("badly framed lines");
        count = frame_error_model;
      end
      settle_status();
      expect_register(counter, count, {what, " before a held reset"});
      ring_read(other, other_value);

      start = release_time + 2000.0 + real'(step_ns * trial + rnd_below(step_ns));
      if ($realtime > start)
        fail($sformatf("held reset %0d set up %0.0f ns too late for its place in the handshake round", trial,
                       $realtime - start));
      while ($realtime < start) @(negedge core_clk);
      if (meta) begin
        meta_rst_drive = 1'b0;
        meta_rst_now = 1'b1;
      end else
        core_rst_drive = 1'b0;
      start = $realtime;
      for (int read = 0; read < 3; read++) begin
        while ($realtime - start < 400.0 + 500.0 * read) @(posedge core_clk);
        expect_register(counter, count, $sformatf("%s %0.0f ns into a held reset", what, $realtime - start));
      end
      expect_register(other, other_value, $sformatf("register %0d %0.0f ns into a held reset", other, $realtime - start));
      while ($realtime - start < 2000.0) @(negedge core_clk);
      wait_grid();
      if (meta)
        meta_rst_drive = 1'b1;
      else
        core_rst_drive = 1'b1;
      release_time = $realtime;
    end
    settle_status();
    expect_register(counter, meta ? free_error_model : frame_error_model, {what, " after a held reset"});
  endtask

  task automatic wait_grid();
    while ($realtime - 20.0 * $floor($realtime / 20.0) >= period_ns) @(negedge core_clk);
  endtask

  // A host that is not reset with the block keeps a zero beat valid through
  // the reset. Beats are taken until the reset acts and never after.
  task automatic host_write_through_reset();
    for (int trial = 0; trial < 2; trial++) begin
      repeat (1 + rnd_below(8)) @(negedge core_clk);
      hw_direct = 1'b1;
      core_rst_drive = 1'b0;
      repeat (16 + rnd_below(25)) @(negedge core_clk);
      hw_direct = 1'b0;
      core_rst_drive = 1'b1;
      wait_core(40);
    end
  endtask

  // The host keeps host_rd_ready high through the reset, with a whole line
  // waiting in the read queue.
  task automatic host_read_through_reset();
    for (int trial = 0; trial < 2; trial++) begin
      hr_hold = 1'b1;
      queue_read(readable[rnd_below(readable.size())]);
      while (!host_rd_valid) @(posedge core_clk);
      repeat (8 + rnd_below(4)) @(negedge core_clk);
      hr_hold = 1'b0;
      hr_keep_ready = 1'b1;
      core_rst_drive = 1'b0;
      repeat (16 + rnd_below(25)) @(negedge core_clk);
      hr_keep_ready = 1'b0;
      core_rst_drive = 1'b1;
      wait_read_drain("read line cut by a core reset");
    end
  endtask

  // Memory reads run back to back in mid-traffic while the core domain is
  // reset.
  task automatic read_resets_in_traffic();
    bg_read = 1'b1;
    for (int i = 0; i < 8; i++) begin
      wait_core(100 + rnd_below(60));
      core_reset_pulse(16 + rnd_below(25));
    end
    wait_core(100);
    bg_read = 1'b0;
    wait_read_drain("reads around core resets");
  endtask

  // The memory controller offers a read beat whenever it has one, and the
  // write path is idle, so host_wr_ready is high except while the core_clk
  // domain is in reset. core_rst_n falls and rises at both phases of mc_clk,
  // at points spread over the read lines. The pin changes just after a
  // core_clk edge, so no other offset inside the cycle exists here. Every read
  // in flight when the reset acts is dropped, and every read taken after it
  // reaches the host.
  task automatic read_port_phase_resets(input int trials);
    int tags [$];
    for (int i = 0; i < 16; i++)
      tags.push_back(queue_write(make_line(mix_kind(1))));
    wait_write_drain("lines for the read port resets");
    read_drop_exact = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      longint accepted_before;
      longint done_before;
      longint start_reads;
      accepted_before = reads_accepted;
      for (int i = tags.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rnd_below(i + 1);
        swap = tags[i];
        tags[i] = tags[j];
        tags[j] = swap;
      end
      for (int i = 0; i < 12; i++)
        queue_read(tags[i]);
      start_reads = accepted_before + 1 + rnd_below(4);
      while (reads_accepted < start_reads) @(negedge core_clk);
      repeat (rnd_below(4)) @(negedge core_clk);

      // at a negedge, phase_mc tells whether the next core_clk edge is an mc_clk edge
      do @(negedge core_clk); while (phase_mc != trial[0]);
      if (!host_wr_ready)
        fail("host_wr_ready low before a core reset with the write path idle");
      core_phase_watch = 1'b1;
      core_rst_drive = 1'b0;
      repeat (16 + rnd_below(25)) @(negedge core_clk);
      do @(negedge core_clk); while (phase_mc != trial[1]);
      core_rst_drive = 1'b1;
      while (core_rst_n == 1'b0 || core_in_reset) @(negedge core_clk);
      done_before = reads_done;
      accepted_before = reads_accepted;
      wait_read_drain("reads after a core reset at each mc_clk phase");
      core_phase_watch = 1'b0;
      if (reads_accepted - accepted_before < 4 || reads_done - done_before < reads_accepted - accepted_before)
        fail($sformatf("%0d reads taken and %0d delivered after a core reset, expected at least 4 and all of them",
                       reads_accepted - accepted_before, reads_done - done_before));
    end
    read_drop_exact = 1'b0;
  endtask

  // core_rst_n is held for the shortest time allowed in mid-traffic, with a
  // host that is reset with the block. The pin falls at both phases of
  // mc_clk. The core_clk domain must act before the release can be seen, or
  // a beat taken after the pin rises is lost.
  task automatic shortest_core_resets();
    bg_mix = 0;
    traffic(1'b1);
    for (int trial = 0; trial < 4; trial++) begin
      wait_core(100 + rnd_below(40));
      do @(negedge core_clk); while (phase_mc != trial[0]);
      core_rst_drive = 1'b0;
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      core_rst_drive = 1'b1;
    end
    wait_core(200);
    traffic(1'b0);
    wait_write_drain("shortest core resets");
    wait_read_drain("shortest core resets");
  endtask

  task automatic test_core_reset();
    int tags [$];
    longint mark;
    longint accepted_before;
    start_with_dictionary();

    step("memory read port through core resets at each mc_clk phase");
    read_port_phase_resets(16);

    step("memory reads stop while the core_clk domain is in reset");
    read_resets_in_traffic();

    step($sformatf("core resets of %0d cycles, the shortest allowed, in mid-traffic", CORE_RESET_CYCLES));
    shortest_core_resets();

    step("framing errors cleared by a core reset");
    void'(queue_write(make_line(0), 1'b1));
    wait_write_drain("bad framing");
    settle_status();
    expect_register(REG_FRAME_ERRORS, 32'd2, "FRAME_ERRORS after a badly framed line");

    step("FRAME_ERRORS and STATUS read during a held core reset");
    held_reset_copies(1'b0, 8, 8);

    step("host write beats held valid through a core reset");
    host_write_through_reset();

    step("host read beats taken through a core reset");
    host_read_through_reset();

    step("resets in mid-traffic");
    bg_mix = 0;
    hw_beat_gap_pct = 20;
    traffic(1'b1);
    for (int i = 0; i < 4; i++) begin
      wait_core(300 + rnd_below(200));
      core_reset_pulse(CORE_RESET_CYCLES + rnd_below(10));
    end
    wait_core(400);
    traffic(1'b0);
    hw_beat_gap_pct = 0;
    wait_write_drain("core resets");
    wait_read_drain("core resets");
    check_counters("after core resets");

    step("reset after the first beat of a two-beat read line reached the core");
    tags.delete();
    foreach (readable[i])
      if (mem_two[readable[i]])
        tags.push_back(readable[i]);
    for (int i = 0; i < 3 && i < tags.size(); i++) begin
      mr_hold_mid = 1'b1;
      mr_cut_must_drop = 1'b1;
      queue_read(tags[i]);
      while (!(mr_busy && mr_beat == 1)) @(posedge core_clk);
      wait_core(6 + 2 * i);
      core_reset_pulse(6);
      wait_core(4);
      mr_hold_mid = 1'b0;
      wait_read_drain("cut read line");
      if (mr_cut_must_drop)
        fail("second beat of the cut line was not taken after the core reset");
      mr_cut_must_drop = 1'b0;
    end

    step("core reset during step 3 of an install");
    free_version(8'd0);
    traffic(1'b1);
    wait_core(300);
    request_install();
    wait_core(700);
    core_reset_pulse(5);
    wait_install(8'd2, "install cut by a core reset");
    traffic(1'b0);
    wait_write_drain("install cut by a core reset");
    wait_read_drain("install cut by a core reset");
    read_back_all("after the cut install");

    step("core reset while the encode copies are filled");
    free_version(8'd1);
    traffic(1'b1);
    wait_core(300);
    request_install();

    // host intake and memory reads are held together only in the fill
    mark = cyc;
    while ((read_hold_run < 30 || write_hold_run < 30) && cyc - mark < 20000) @(posedge core_clk);
    if (read_hold_run < 30 || write_hold_run < 30)
      fail("host intake and memory reads were never held together");
    mark = cyc;
    version_rule = 8'd3;
    version_rule_cyc = mark;
    accepted_before = lines_accepted;
    core_reset_pulse(6);
    while (lines_accepted == accepted_before && cyc - mark < 20000) @(posedge core_clk);
    $display("note: host intake resumed %0d cycles after the core reset in the fill", cyc - mark);
    wait_install(8'd3, "install with a core reset in the fill");
    wait_core(300);
    traffic(1'b0);
    wait_write_drain("after the fill reset");
    $display("note: %0d lines checked for version 3 after the fill reset", version_rule_lines);
    if (version_rule_lines == 0)
      fail("no lines written after the fill reset");
    version_rule_cyc = NEVER;
    read_back_all("core reset");

    // Only the metadata registers are read here. The core copies wait for
    // the core handshake, which is held in reset.
    step("metadata registers over the ring during a long core reset");
    core_rst_drive = 1'b0;
    wait_core(40);
    tags.delete();
    foreach (readable[i])
      if (!mem_raw[readable[i]] && (mem_version[readable[i]] == cur_model || mem_version[readable[i]] == cur_model - 8'd1))
        tags.push_back(readable[i]);
    for (int i = 0; i < 6 && i < tags.size(); i++)
      queue_free(tags[i]);
    queue_free_event(8'd77, 1'b0);
    queue_free_event(8'd78, 1'b0);
    wait_free_drain();
    settle_status();
    expect_register(REG_LIVE0, live_model[0], "LIVE0 during a core reset");
    expect_register(REG_LIVE1, live_model[1], "LIVE1 during a core reset");
    expect_register(REG_FREE_ERRORS, free_error_model, "FREE_ERRORS during a core reset");
    core_rst_drive = 1'b1;
  endtask

  // TEST: MC RESET
  task automatic mc_reset_pulse(input int mc_cycles);
    mc_rst_drive = 1'b0;
    wait_core(2 * mc_cycles);
    mc_rst_drive = 1'b1;
  endtask

  // Lines of one nonzero word leave one every 4 core cycles, and the pin
  // falls 1 to 4 core cycles after the edge that took the fourth. The memory
  // controller holds mc_wr_ready low from then on. The line on the port when
  // the reset acts is dropped with its record, and the line staged behind it
  // leaves after the reset, followed by the rest in order.
  task automatic staged_line_reset();
    for (int delay = 1; delay <= 4; delay++) begin
      int taken;
      for (int i = 0; i < 16; i++) begin
        logic [511:0] words;
        words = '0;
        words[32 * rnd_below(16) +: 32] = rnd() | 32'd1;
        void'(queue_write(words));
      end
      taken = 0;
      while (taken < 4) begin
        @(posedge core_clk);
        if (phase_mc && mc_wr_valid && mc_wr_ready)
          taken++;
      end

      repeat (delay) @(negedge core_clk);
      mw_hold = 1'b1;
      mc_rst_drive = 1'b0;
      mc_rst_now = 1'b1;

      // the second mc_clk edge after the pin is the last before the reset acts
      @(posedge core_clk);
      wait_until_mc_edge();
      wait_until_mc_edge();
      if (!mc_wr_valid || accepted_queue.size() == 0 || mc_wr_tag != accepted_queue[0].tag)
        fail($sformatf("mc_wr_valid %0d with line %h on the port as the mc reset acts, expected the oldest line",
                       mc_wr_valid, mc_wr_tag));
      else
        $display("note: mc_rst_n asserted %0d core cycles after a write beat, line %h on the port", delay, mc_wr_tag);
      repeat (2 * (1 + rnd_below(5))) @(negedge core_clk);
      mc_rst_drive = 1'b1;
      mw_hold = 1'b0;
      wait_write_drain("lines staged behind a dropped line");
      if (write_drop_tag < 0)
        fail("the mc reset dropped no line, although one was on the port");
    end
  endtask

  // Eight random words give a two-beat line before the first install, and
  // at most six give a one-beat line.
  function automatic logic [511:0] scattered_line(input int count);
    logic [511:0] words;
    int placed;
    words = '0;
    placed = 0;
    while (placed < count) begin
      int k;
      k = rnd_below(16);
      if (words[32*k +: 32] == 0) begin
        words[32*k +: 32] = rnd() | 32'h0100_0000;
        placed++;
      end
    end
    return words;
  endfunction

  // meta_out_ready is held low, so the records of the first six lines fill
  // the record queue and the record hold. The seventh line then waits at the
  // head of staging. With one beat it never reaches the port, so it must
  // leave after the reset with its record, ahead of the eighth. With two
  // beats its first beat is taken, and the reset drops it.
  task automatic full_hold_reset(input bit seventh_two);
    int tags [$];
    longint stored_before;
    stored_before = lines_stored;
    mo_hold = 1'b1;
    wait_core(8);
    for (int i = 0; i < 60; i++)
      tags.push_back(queue_write(scattered_line((i == 6 && !seventh_two) ? 4 : 8)));
    wait_core(3000 + rnd_below(8));
    if (lines_stored - stored_before != 6 || mc_wr_valid || port_tag != (seventh_two ? tags[6] : -1))
      fail($sformatf("record hold full: %0d lines stored, mc_wr_valid %0d, line %0d on the port, expected 6 lines and the seventh %s",
                     lines_stored - stored_before, mc_wr_valid, port_tag, seventh_two ? "with its first beat taken" : "held back"));

    mw_hold = 1'b1;
    mc_rst_drive = 1'b0;
    mc_rst_now = 1'b1;
    repeat (10 + rnd_below(31)) @(negedge core_clk);
    mc_rst_drive = 1'b1;
    mc_rst_now = 1'b1;
    @(negedge core_clk);
    mw_hold = 1'b0;
    wait_core(20 + rnd_below(20));
    mo_hold = 1'b0;
    wait_write_drain("lines behind a full record hold");
    if (!seventh_two && !(mem_state.exists(tags[6]) && mem_state[tags[6]] == 2))
      fail($sformatf("line %h, held back by the full record hold, was lost in an mc reset", 16'(tags[6])));
  endtask

  // One-beat lines at full rate follow an idle write path. The pin falls 0
  // to 9 core cycles before the mc_clk edge that takes the first line into
  // the empty staging, and mc_wr_ready is low from then on. A line taken at
  // the second mc_clk edge after the pin never has mc_wr_valid high, so it
  // must leave after the reset. Such a trial drops no line and shows
  // mc_wr_valid at the first mc_clk edge after the reset.
  task automatic staging_entry_resets(input int trials);
    int tag;
    int latency;
    int hits;
    tag = queue_write(scattered_line(3));
    wait_write_drain("line timed for the staging trials");
    latency = int'(store_cyc[tag] - accept_cyc[tag]);
    hits = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int first;
      longint pin_cyc;
      first = next_tag;
      for (int i = 0; i < 6; i++)
        void'(queue_write(scattered_line(1 + rnd_below(6))));
      while (!(hw_busy && int'(hw_line.tag) == first && hw_beat != 0)) @(negedge core_clk);

      // the first beat is taken one mc_clk cycle after the line enters staging
      pin_cyc = hw_first_cyc + latency - 2 - rnd_below(10);
      while (cyc < pin_cyc) @(negedge core_clk);
      mw_hold = 1'b1;
      mc_rst_drive = 1'b0;
      mc_rst_now = 1'b1;
      repeat (8 + rnd_below(17)) @(negedge core_clk);
      mc_rst_drive = 1'b1;
      mc_rst_now = 1'b1;
      @(negedge core_clk);
      mw_hold = 1'b0;
      wait_write_drain("lines around an mc reset at the staging entry");
      if (write_drop_tag < 0 && mc_release_valid)
        hits++;
    end
    $display("note: %0d of %0d mc resets took a line into empty staging as the reset passed its synchronizer",
             hits, trials);
    if (hits == 0)
      fail("no mc reset took a line into empty staging as the reset passed its synchronizer");
  endtask

  task automatic test_mc_reset();
    int tags [$];
    power_on();

    step("mc reset with a line on the write port and the next one staged");
    staged_line_reset();

    step("mc reset with the record hold full and a one-beat line held back in staging");
    full_hold_reset(1'b0);

    step("mc reset with the record hold full and a two-beat line on the port");
    full_hold_reset(1'b1);

    step("mc reset as a line enters empty staging");
    staging_entry_resets(48);

    step("resets in mid-traffic");
    train(768);
    wait_write_drain("training");
    install(8'd1, "first install");
    bg_mix = 1;
    traffic(1'b1);
    for (int i = 0; i < 4; i++) begin
      wait_core(300 + rnd_below(200));
      mc_reset_pulse(3 + rnd_below(6));
    end
    wait_core(300);
    traffic(1'b0);
    wait_write_drain("mc resets");
    wait_read_drain("mc resets");

    step("mc reset between the beats of a write line");
    for (int i = 0; i < 3; i++) begin
      mw_hold_after_first = 1'b1;
      void'(queue_write(make_line(2)));
      write_lines(5, 1);
      while (!mw_hold) @(posedge core_clk);
      wait_core(6 + 2 * i);
      mc_reset_pulse(4);
      mw_hold = 1'b0;
      wait_write_drain("write line cut by an mc reset");
    end

    step("mc reset between the beats of a read line");
    tags.delete();
    foreach (readable[i])
      if (mem_two[readable[i]])
        tags.push_back(readable[i]);
    for (int i = 0; i < 3 && i < tags.size(); i++) begin
      mr_hold_mid = 1'b1;
      queue_read(tags[i]);
      queue_read(tags[tags.size() - 1 - i]);
      while (!(mr_busy && mr_beat == 1)) @(posedge core_clk);
      wait_core(6 + 2 * i);
      mc_reset_pulse(4);
      mr_hold_mid = 1'b0;
      wait_read_drain("read line cut by an mc reset");
    end
    check_counters("after mc resets");
    read_back_all("mc reset");
  endtask

  // TEST: META RESET
  task automatic meta_reset_pulse(input int meta_cycles);
    meta_rst_drive = 1'b0;
    wait_core(4 * meta_cycles);
    meta_rst_drive = 1'b1;
  endtask

  // The controller keeps meta_in_valid up through the reset and counts the
  // event as taken wherever valid and ready meet. The pin falls at each of
  // the four phases of meta_clk, and the event is offered 1 to 8 core cycles
  // after it, so some events first meet ready at the edge where the reset acts.
  task automatic free_through_reset();
    int tags [$];
    int compressed [$];
    for (int i = 0; i < 48; i++)
      tags.push_back(queue_write(make_line(0)));
    wait_write_drain("version 0 lines to free");
    foreach (tags[i])
      if (mem_state.exists(tags[i]) && mem_state[tags[i]] == 2 && !mem_raw[tags[i]])
        compressed.push_back(tags[i]);
    if (compressed.size() < 32) begin
      fail($sformatf("only %0d of 48 version 0 lines stored compressed", compressed.size()));
      return;
    end
    mi_direct = 1'b1;
    for (int trial = 0; trial < 32; trial++) begin
      int count;
      remove_readable(compressed[trial]);
      mem_state[compressed[trial]] = 3;
      mi_event = '{tag: 16'(compressed[trial]), version: 8'd0, raw: 1'b0};
      mi_busy = 1'b1;
      do @(posedge core_clk); while (!phase_meta);
      repeat (1 + trial % 4) @(negedge core_clk);
      meta_rst_drive = 1'b0;
      meta_rst_now = 1'b1;
      mi_offer_wait = trial / 4 + 1;
      repeat (60) @(negedge core_clk);
      meta_rst_drive = 1'b1;
      count = 0;
      while (mi_busy && count < 400) begin
        @(posedge core_clk);
        count++;
      end
      if (mi_busy) begin
        fail("free event offered in a meta reset was not taken after it");
        break;
      end
    end
    mi_direct = 1'b0;
    check_counters("free events offered as meta resets began");
  endtask

  // The metadata store is not reset with the block and keeps meta_out_ready
  // high. Records leave until the reset acts and wait from then on.
  task automatic records_through_reset();
    for (int phase = 0; phase < 4; phase++) begin
      int tags [$];
      mo_hold = 1'b1;
      for (int i = 0; i < 5; i++)
        tags.push_back(queue_write(make_line(1)));
      while (!mem_state.exists(tags[4])) @(posedge core_clk);
      wait_core(40);
      do @(posedge core_clk); while (!phase_meta);
      repeat (1 + phase) @(negedge core_clk);
      mo_hold = 1'b0;
      mo_keep_ready = 1'b1;
      meta_rst_drive = 1'b0;
      meta_rst_now = 1'b1;
      repeat (60) @(negedge core_clk);
      meta_rst_drive = 1'b1;
      wait_write_drain("records waiting through a meta reset");
      mo_keep_ready = 1'b0;
    end
  endtask

  task automatic test_meta_reset();
    int tag;
    int free_tag;
    longint mark;
    power_on();

    step("free events offered as a meta reset begins");
    free_through_reset();

    step("records taken through a meta reset");
    records_through_reset();

    train(768);
    wait_write_drain("training");
    install(8'd1, "first install");

    step("free errors cleared by a meta reset");
    queue_free_event(8'd77, 1'b0);
    wait_free_drain();
    settle_status();
    expect_register(REG_FREE_ERRORS, 32'd1, "FREE_ERRORS after a bad free");
    meta_reset_pulse(5);
    settle_status();
    expect_register(REG_FREE_ERRORS, 32'd0, "FREE_ERRORS after a meta reset");

    step("FREE_ERRORS and LIVE0 read during a held meta reset");
    held_reset_copies(1'b1, 14, 6);

    step("resets as tracker counts change");
    bg_mix = 1;
    bg_free = 1'b1;
    bg_keep = 40;
    traffic(1'b1);
    for (int i = 0; i < 6; i++) begin
      wait_core(200);
      meta_reset_delay = i % 3;
      meta_reset_on_free = 1'b1;
      while (meta_reset_on_free) @(posedge core_clk);
      wait_core(4 * (3 + i));
      meta_rst_drive = 1'b1;
    end
    wait_core(300);
    traffic(1'b0);
    bg_free = 1'b0;
    wait_write_drain("meta resets");
    wait_read_drain("meta resets");
    wait_free_drain();
    check_counters("after meta resets at count changes");
    read_back_all("after meta resets with live lines");

    step("a record waits in the queue through a meta reset");
    mo_hold = 1'b1;
    mi_hold = 1'b1;
    free_tag = readable[0];
    queue_free(free_tag);
    tag = queue_write(make_line(1));
    while (!mem_state.exists(tag)) @(posedge core_clk);
    wait_core(40);
    meta_rst_drive = 1'b0;
    wait_core(24);
    step("the first cycle after the release carries a record and a free event");
    mo_hold = 1'b0;
    mi_hold = 1'b0;
    meta_rst_drive = 1'b1;
    wait_write_drain("record held through a meta reset");
    wait_free_drain();
    if (mem_state[tag] != 2)
      fail("record held through a meta reset was lost");

    step("meta reset during steps 1 to 3 of an install");
    free_version(8'd0);
    traffic(1'b1);
    wait_core(200);
    request_install();
    wait_core(600);
    meta_reset_pulse(4);
    wait_install(8'd2, "install cut by a meta reset");
    traffic(1'b0);
    wait_write_drain("meta reset in an install");
    wait_read_drain("meta reset in an install");
    check_counters("after the meta reset in an install");
    read_back_all("meta reset");

    // The install keeps its place, and the sampler, reset under a held
    // freeze, streams its first row while table_ready is low.
    step("meta reset during steps 4 to 6 of an install");
    free_version(8'd1);
    traffic(1'b1);
    wait_core(200);
    request_install();
    mark = cyc;
    while (write_hold_run < 30 && cyc - mark < 20000) @(posedge core_clk);
    if (write_hold_run < 30)
      fail("host intake was never held by the install");
    meta_reset_pulse(4);
    wait_install(8'd3, "install with a meta reset in steps 4 to 6");
    traffic(1'b0);
    wait_write_drain("meta reset in steps 4 to 6");
    wait_read_drain("meta reset in steps 4 to 6");
    check_counters("after the meta reset in steps 4 to 6");
    read_back_all("meta reset in steps 4 to 6");

    step("metadata ports closed for the two synchronizer edges after meta_rst_n is released");
    meta_rst_drive = 1'b0;
    wait_core(24);
    for (int i = 0; i < 3; i++)
      queue_free_event(8'd90 + 8'(i), 1'b0);
    tag = queue_write(make_line(1));
    while (!mem_state.exists(tag)) @(posedge core_clk);
    meta_release_watch = 1'b1;
    meta_rst_drive = 1'b1;
    wait_free_drain();
    wait_write_drain("record after the meta release");
    meta_release_watch = 1'b0;
    check_counters("free events after the meta release");
  endtask

  // TEST: RING RESET AND POWER-ON RESET
  task automatic test_ring_reset_por();
    int id;
    int old_tags [$];
    logic [31:0] status;
    start_with_dictionary();

    step("ring reset returns CTRL to its reset value");
    ring_write(REG_CTRL, 32'd0);
    expect_register(REG_CTRL, 32'd0, "CTRL written");
    id = ring_send(1'b0, 6'd0, REG_ID, 32'd0);
    repeat (3) @(posedge ring_clk);
    ring_rst_drive = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_drive = 1'b1;
    ring_send_at_release = 1'b1;
    id = ring_send(1'b0, 6'd0, REG_ID, 32'd0, 1'b1);
    repeat (40) @(posedge ring_clk);
    if (ring_done.exists(id)) begin
      if (ring_result[id] != EXPECTED_ID)
        fail($sformatf("ID read in the first cycle after a ring reset gives %h", ring_result[id]));
      $display("note: frame sent in the first ring cycle after reset was answered");
    end else
      $display("note: frame sent in the first ring cycle after reset was lost in the reset synchronizer");
    expect_register(REG_CTRL, 32'd1, "CTRL after a ring reset");
    expect_register(REG_ID, EXPECTED_ID, "ID after a ring reset");

    step("power-on reset in mid-traffic");
    bg_mix = 0;
    traffic(1'b1);
    wait_core(600);
    old_tags = readable;
    power_on_reset_again();
    traffic(1'b0);
    wait_write_drain("power-on reset");
    wait_read_drain("power-on reset");
    ring_read(REG_STATUS, status);
    if ((status & 32'h17ff) != 0)
      fail($sformatf("STATUS %h right after por_rst_n", status));
    wait_status(32'h800, 32'h800, 10000.0, "sampler_ready after the second power-on");
    sampler_model_clear();
    sampler_model_on = 1'b1;
    check_counters("after por_rst_n");

    step("old lines after the reset: dictionary lines poison, the others decode");
    foreach (old_tags[i])
      if (mem_state[old_tags[i]] == 2 || mem_state[old_tags[i]] == 3) begin
        mem_state[old_tags[i]] = 2;
        queue_read(old_tags[i]);
      end
    wait_read_drain("old lines after por_rst_n");
    foreach (old_tags[i])
      mem_state[old_tags[i]] = 3;
    if (poisoned_seen == 0)
      fail("no old dictionary line came back poisoned after por_rst_n");

    step("new lines before any install");
    bg_mix = 2;
    traffic(1'b1);
    wait_core(1500);
    traffic(1'b0);
    wait_write_drain("after por_rst_n");
    read_back_all("ring reset and power-on reset");

    // The probe compares every entry with the sampler model, which starts
    // from the zeroed tables.
    step("first install after the second power-on holds only new samples");
    train(768);
    wait_write_drain("training after por_rst_n");
    install(8'd1, "first install after the second power-on");
    sampler_model_on = 1'b0;
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    start_with_dictionary();
    hw_gap_pct = 30;
    hw_beat_gap_pct = 30;
    hr_ready_pct = 50;
    mw_ready_pct = 50;
    mr_gap_pct = 30;
    mr_beat_gap_pct = 40;
    mo_ready_pct = 40;
    mi_gap_pct = 50;
    bg_mix = 0;
    bg_free = 1'b1;
    bg_keep = 60;
    traffic(1'b1);
    wait_core(4000);
    bg_free = 1'b0;
    free_version(8'd0);
    bg_free = 1'b1;
    request_install();
    wait_install(8'd2, "install under back-pressure");
    wait_core(4000);
    traffic(1'b0);
    bg_free = 1'b0;
    wait_write_drain("back-pressure");
    wait_read_drain("back-pressure");
    read_back_all("back-pressure");
    hr_ready_pct = 100;
    mw_ready_pct = 100;
    mo_ready_pct = 100;
  endtask

  // TEST: POISON
  task automatic craft_line(input logic [7:0] version, input int index_words, input int raw_words,
                            input bit force_two, input bit force_one, input bit poison, input string what,
                            input bit delta_only = 1'b0);
    logic [31:0] codes;
    logic [31:0] fields [16];
    logic [511:0] data;
    logic [551:0] bits;
    int size;
    bit two;
    codes = '0;
    data = '0;
    for (int k = 0; k < 16; k++) begin
      fields[k] = '0;
      if (k < index_words) begin
        logic [31:0] random;
        random = rnd();
        codes[2*k +: 2] = (k % 2 == 0 && !delta_only) ? 2'd1 : 2'd2;
        fields[k] = {random[21:0], 1'b1, random[31:23]};
      end else if (k < index_words + raw_words) begin
        codes[2*k +: 2] = 2'd3;
        fields[k] = rnd() | 32'h0000_1000;
        data[32*k +: 32] = fields[k];
      end
    end
    bits = line_codec::pack_fields(codes, version, fields, size);
    two = (size > 256 || force_two) && !force_one;
    queue_crafted_read(32'hf000 + next_tag, bits[511:0], two, 1'b0, data, poison);
    next_tag++;
    $display("note: crafted read line, %s: %0d bits sent as %0d beats, poison expected %0d", what, size, two ? 2 : 1, poison);
  endtask

  task automatic test_poison();
    power_on();

    step("before any install");
    craft_line(8'd0, 3, 2, 1'b0, 1'b0, 1'b1, "index code under version 0, no slot valid");
    craft_line(8'd1, 2, 0, 1'b0, 1'b0, 1'b1, "index code under version 1, no slot valid");
    craft_line(8'd0, 0, 5, 1'b0, 1'b0, 1'b0, "zero and raw codes only");
    craft_line(8'd1, 3, 2, 1'b0, 1'b0, 1'b1, "delta codes under version 1, no slot valid", 1'b1);
    // one delta code in each word position
    for (int k = 0; k < 16; k++) begin
      logic [31:0] fields [16];
      logic [551:0] bits;
      int size;
      for (int j = 0; j < 16; j++)
        fields[j] = rnd();
      bits = line_codec::pack_fields(32'd2 << (2 * k), 8'd1, fields, size);
      queue_crafted_read(32'hf000 + next_tag, bits[511:0], 1'b0, 1'b0, '0, 1'b1);
      next_tag++;
    end
    craft_line(8'd0, 0, 16, 1'b0, 1'b0, 1'b1, "codes give 552 bits");
    craft_line(8'd0, 0, 8, 1'b0, 1'b1, 1'b1, "two-beat header sent as one beat");
    craft_line(8'd0, 0, 3, 1'b1, 1'b0, 1'b1, "one-beat header sent as two beats");
    wait_read_drain("crafted lines before the install");

    train(768);
    write_lines(100, 0);
    wait_write_drain("training");
    install(8'd1, "poison install");
    write_lines(200, 0);
    write_lines(100, 1);
    wait_write_drain("lines after the install");

    step("after the install: slot 1 holds version 1, slot 0 is invalid");
    craft_line(8'd0, 4, 1, 1'b0, 1'b0, 1'b1, "index code under version 0, its slot invalid");
    craft_line(8'd2, 4, 1, 1'b0, 1'b0, 1'b1, "index code under version 2, slot 0 invalid");
    craft_line(8'd3, 4, 1, 1'b0, 1'b0, 1'b1, "index code under version 3, slot 1 holds version 1");
    craft_line(8'd2, 4, 1, 1'b0, 1'b0, 1'b1, "delta codes only under version 2, slot 0 invalid", 1'b1);
    craft_line(8'd0, 2, 0, 1'b0, 1'b0, 1'b1, "delta codes only under version 0, its slot invalid", 1'b1);
    craft_line(8'd77, 0, 6, 1'b0, 1'b0, 1'b0, "unknown version with zero and raw codes only");
    craft_line(8'd1, 0, 16, 1'b0, 1'b0, 1'b1, "codes give 552 bits under version 1");
    craft_line(8'd1, 8, 10, 1'b0, 1'b1, 1'b1, "two-beat line sent as one beat");
    craft_line(8'd1, 3, 1, 1'b1, 1'b0, 1'b1, "one-beat line sent as two beats");
    wait_read_drain("crafted lines after the install");

    step("stored lines between crafted ones");
    bg_mix = 0;
    bg_read = 1'b1;
    for (int i = 0; i < 12; i++) begin
      wait_core(40);
      craft_line(8'd0 + 8'(i % 3) * 8'd2, 2 + i % 5, i % 4, 1'b0, 1'b0, 1'b1, "between stored lines");
    end
    wait_core(200);
    bg_read = 1'b0;
    wait_read_drain("mixed crafted lines");
    read_back_all("poison");
  endtask

  // TEST: TRACKER
  task automatic test_tracker();
    int compressed [$];
    int raw_lines [$];
    logic [31:0] status;
    probe_after_install = 1'b0;
    power_on();

    step("version 0 lines and raw frees");
    for (int i = 0; i < 8; i++)
      void'(queue_write(make_line(0)));
    for (int i = 0; i < 4; i++)
      void'(queue_write(make_line(2)));
    wait_write_drain("version 0 lines");
    check_counters("version 0 lines");
    if (live_model[0] != 8)
      fail($sformatf("%0d compressed version 0 lines, expected 8", live_model[0]));
    foreach (readable[i])
      if (mem_raw[readable[i]])
        raw_lines.push_back(readable[i]);
    queue_free(raw_lines[0]);
    queue_free(raw_lines[1]);
    wait_free_drain();

    step("free events in error");
    queue_free_event(8'd5, 1'b0);
    queue_free_event(8'd255, 1'b0);
    queue_free_event(8'd9, 1'b1);
    wait_free_drain();
    check_counters("free events in error");
    ring_write(REG_FREE_ERRORS, 32'h0);
    free_error_model = 0;
    check_counters("FREE_ERRORS cleared");

    step("version 1 lines, three compressed and three raw");
    train(768);
    wait_write_drain("training");
    install(8'd1, "tracker install 1");
    compressed.delete();
    raw_lines.delete();
    for (int i = 0; i < 3; i++) begin
      compressed.push_back(queue_write(make_line(1)));
      raw_lines.push_back(queue_write(make_line(2)));
    end
    wait_write_drain("version 1 lines");
    foreach (compressed[i])
      if (mem_raw[compressed[i]] || mem_version[compressed[i]] != 8'd1)
        fail($sformatf("line %h was meant to be a compressed version 1 line", compressed[i]));
    check_counters("version 1 lines");

    step("version 0 lines freed, one free too many");
    free_version(8'd0);
    queue_free_event(8'd0, 1'b0);
    wait_free_drain();
    check_counters("version 0 freed");
    install(8'd2, "tracker install 2");

    step("raw frees of the previous version do not release its slot");
    foreach (raw_lines[i])
      queue_free(raw_lines[i]);
    wait_free_drain();
    request_install();
    settle_status();
    settle_status();
    ring_read(REG_STATUS, status);
    if (status[7:0] != 8'd2 || !status[10])
      fail($sformatf("install 3 went ahead with three live version 1 lines, STATUS %h", status));
    expect_register(REG_INSTALL, 32'd1, "INSTALL while install 3 waits for live lines");
    expect_register(REG_LIVE1, 32'd3, "LIVE1 after raw frees");
    foreach (compressed[i])
      queue_read(compressed[i]);
    wait_read_drain("version 1 lines with install 3 pending");
    foreach (compressed[i])
      queue_free(compressed[i]);
    wait_free_drain();
    wait_install(8'd3, "install 3 after the last free");

    step("records and frees at the same time");
    free_version(8'd2);
    bg_mix = 1;
    bg_free = 1'b1;
    bg_keep = 8;
    traffic(1'b1);
    wait_core(6000);
    traffic(1'b0);
    bg_free = 1'b0;
    wait_write_drain("tracker traffic");
    wait_read_drain("tracker traffic");
    wait_free_drain();
    check_counters("records and frees together");
    read_back_all("tracker");
  endtask

  // TEST: RING
  task automatic test_ring();
    int ids [$];
    power_on();
    sampler_model_clear();
    sampler_model_on = 1'b1;

    step("every register");
    expect_register(REG_ID, EXPECTED_ID, "ID");
    expect_register(REG_CTRL, 32'd1, "CTRL reset value");
    expect_register(REG_INSTALL, 32'd0, "INSTALL");
    expect_register(REG_STATUS, 32'h800, "STATUS after power-on");
    expect_register(REG_LIVE0, 32'd0, "LIVE0");
    expect_register(REG_LIVE1, 32'd0, "LIVE1");
    expect_register(REG_FREE_ERRORS, 32'd0, "FREE_ERRORS");
    expect_register(REG_FRAME_ERRORS, 32'd0, "FRAME_ERRORS");
    expect_register(8'd8, 32'd0, "register 8");
    expect_register(8'd200, 32'd0, "register 200");

    step("read-only registers and unknown numbers ignore writes");
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(REG_STATUS, 32'hffff_ffff);
    ring_write(REG_LIVE0, 32'hffff_ffff);
    ring_write(REG_LIVE1, 32'hffff_ffff);
    ring_write(8'd9, 32'hffff_ffff);
    settle_status();
    expect_register(REG_ID, EXPECTED_ID, "ID after a write");
    expect_register(REG_STATUS, 32'h800, "STATUS after a write");
    expect_register(REG_LIVE0, 32'd0, "LIVE0 after a write");
    expect_register(REG_LIVE1, 32'd0, "LIVE1 after a write");
    expect_register(8'd9, 32'd0, "register 9 after a write");

    step("back-to-back frames apply in order");
    ids.delete();
    ids.push_back(ring_send(1'b0, 6'd0, REG_ID, 32'd0));
    ids.push_back(ring_send(1'b1, 6'd0, REG_CTRL, 32'd0));
    ids.push_back(ring_send(1'b0, 6'd0, REG_CTRL, 32'd0));
    ids.push_back(ring_send(1'b1, 6'd0, REG_CTRL, 32'd1));
    ids.push_back(ring_send(1'b1, 6'd0, REG_CTRL, 32'd0));
    ids.push_back(ring_send(1'b0, 6'd0, REG_CTRL, 32'd0));
    ids.push_back(ring_send(1'b1, 6'd0, REG_CTRL, 32'd1));
    ids.push_back(ring_send(1'b0, 6'd0, REG_CTRL, 32'd0));
    foreach (ids[i]) begin
      bit done;
      ring_wait(ids[i], done);
    end
    if (ring_result[ids[0]] != EXPECTED_ID || ring_result[ids[2]] != 32'd0 || ring_result[ids[5]] != 32'd0 ||
        ring_result[ids[7]] != 32'd1)
      fail($sformatf("back-to-back frames: %h %h %h %h", ring_result[ids[0]], ring_result[ids[2]],
                     ring_result[ids[5]], ring_result[ids[7]]));

    step("frames for other lanes pass unchanged, data bytes are not starts");
    ids.delete();
    ids.push_back(ring_send(1'b1, 6'd3, REG_CTRL, 32'd0));
    ids.push_back(ring_send(1'b0, 6'd1, REG_ID, 32'ha5c3_5a3c));
    ids.push_back(ring_send(1'b1, 6'd1, REG_CTRL, 32'h0001_02c0));
    ids.push_back(ring_send(1'b0, 6'd63, REG_STATUS, 32'h8080_8080));
    ids.push_back(ring_send(1'b1, 6'd2, REG_INSTALL, 32'h0102_80c0));
    foreach (ids[i]) begin
      bit done;
      ring_wait(ids[i], done);
    end
    settle_status();
    expect_register(REG_CTRL, 32'd1, "CTRL after frames for other lanes");
    expect_register(REG_STATUS, 32'h800, "STATUS after frames for other lanes");

    step("counters and their clears");
    void'(queue_write(make_line(0), 1'b1));
    void'(queue_write(make_line(0)));
    void'(queue_write(make_line(3), 1'b1));
    wait_write_drain("badly framed lines");
    queue_free_event(8'd44, 1'b0);
    queue_free_event(8'd45, 1'b0);
    queue_free_event(8'd46, 1'b0);
    wait_free_drain();
    check_counters("counters");
    ring_write(REG_FRAME_ERRORS, 32'd5);
    frame_error_model = 0;
    ring_write(REG_FREE_ERRORS, 32'd0);
    free_error_model = 0;
    check_counters("counters cleared");
    read_back_all("badly framed lines");

    // The sampler keeps its tables while sample_enable is clear, so the
    // install still holds what the lines of the earlier steps gave it.
    step("sample_enable clear: training adds nothing to the install");
    ring_write(REG_CTRL, 32'd0);
    settle_status();
    sample_enable_model = 1'b0;
    make_pool(48);
    train(768);
    wait_write_drain("training with sampling off");
    install(8'd1, "install with sampling off");
    foreach (probe_entries[entry])
      for (int i = 0; i < pool_size; i++)
        if (probe_entries[entry] == pool[i])
          fail($sformatf("entry %0d of version 1 holds %h, trained with sample_enable clear", entry, pool[i]));
    write_lines(60, 1);
    wait_write_drain("lines after an install with sampling off");
    ring_write(REG_CTRL, 32'd1);
    settle_status();
    sample_enable_model = 1'b1;
    free_version(8'd0);
    train(768);
    wait_write_drain("training with sampling on");
    install(8'd2, "install with sampling on");
    sampler_model_on = 1'b0;
    index_lines_seen = 0;
    write_lines(60, 1);
    wait_write_drain("lines after the trained install");
    if (index_lines_seen == 0)
      fail("no line used the trained dictionary");
    read_back_all("ring");

    // The scan clock muxes must ignore scan_clk at either level while
    // test_mode is low.
    step("scan_clk held high in functional mode");
    scan_clk = 1'b1;
    wait_core(20);
    expect_register(REG_ID, EXPECTED_ID, "ID with scan_clk high");
    ring_write(REG_CTRL, 32'd1);
    expect_register(REG_CTRL, 32'd1, "CTRL with scan_clk high");
    write_lines(40, 1);
    wait_write_drain("lines with scan_clk high");
    read_back_all("scan_clk high");
    raw_only_phase();
  endtask

  // TEST: RAW-ONLY LINES
  bit          raw_feed = 1'b0;
  int          raw_phase_tags [$];
  bit          raw_phase_line [int];
  int          raw_settle_cycles;

  // changes of a line property, in the order they were made
  longint      change_first [$];
  longint      change_settled [$];
  int          change_from [$];
  int          change_to [$];
  string       change_name [$];

  function automatic bit raw_only_line(input int tag);
    return raw_phase_line.exists(tag);
  endfunction

  // At most six nonzero words, so that the line fits one beat under any dictionary
  function automatic logic [511:0] one_beat_line();
    logic [511:0] words;
    words = '0;
    for (int n = 0; n < 6; n++) begin
      logic [31:0] random;
      random = rnd();
      if (random[1:0] != 2'd0)
        words[32 * int'(random[5:2]) +: 32] = pool[int'(random[31:16]) % pool_size] + 32'(int'(random[15:9]) - 64);
      else
        words[32 * int'(random[5:2]) +: 32] = rnd() | 32'h0100_0000;
    end
    return words;
  endfunction

  always @(posedge core_clk) begin
    if (raw_feed && host_queue.size() < 4) begin
      int tag;
      tag = queue_write(one_beat_line());
      raw_phase_line[tag] = 1'b1;
      raw_phase_tags.push_back(tag);
    end
  end

  // Gives the cycles at which the lane samples the first and the last byte
  task automatic ctrl_write_timed(input logic [31:0] value, output longint first_cyc, output longint last_cyc);
    int id;
    bit done;
    id = ring_send(1'b1, 6'd0, REG_CTRL, value);
    do @(posedge ring_clk); while (ring_in != 8'hc0);
    first_cyc = cyc;
    repeat (5) @(posedge ring_clk);
    last_cyc = cyc;
    ring_wait(id, done);
  endtask

  function automatic void add_change(input longint first_cyc, input longint settled_cyc, input int from, input int to,
                                     input string name);
    change_first.push_back(first_cyc);
    change_settled.push_back(settled_cyc);
    change_from.push_back(from);
    change_to.push_back(to);
    change_name.push_back(name);
  endfunction

  function automatic void clear_changes();
    change_first.delete();
    change_settled.delete();
    change_from.delete();
    change_to.delete();
    change_name.delete();
  endfunction

  task automatic raw_only_change(input bit value, input string name);
    longint first_cyc;
    longint last_cyc;
    ctrl_write_timed({30'd0, value, 1'b1}, first_cyc, last_cyc);
    add_change(first_cyc, last_cyc + raw_settle_cycles, !value, value, name);
  endtask

  // Walks the phase's stored lines in the order their first beats were taken.
  // Outside a change's window a line has the value in force. Inside it the
  // lines go from the window's first value to its new one exactly once.
  function automatic void check_changes(input bit version_field, input int initial_value);
    int next_change;
    int value;
    bit switched;
    string field;
    next_change = 0;
    value = initial_value;
    switched = 1'b0;
    field = version_field ? "version" : "raw flag";
    foreach (raw_phase_tags[i]) begin
      int tag;
      int seen;
      longint accepted;
      tag = raw_phase_tags[i];
      if (!mem_state.exists(tag) || mem_state[tag] < 2)
        continue;
      accepted = accept_cyc[tag];
      while (next_change < change_first.size() && accepted > change_settled[next_change]) begin
        if (!switched && change_from[next_change] != change_to[next_change])
          $display("note: %s: no line took the new value inside its window", change_name[next_change]);
        value = change_to[next_change];
        next_change++;
        switched = 1'b0;
      end
      seen = version_field ? int'(mem_version[tag]) : int'(mem_raw[tag]);
      if (next_change < change_first.size() && accepted >= change_first[next_change]) begin
        if (seen == change_to[next_change]) begin
          if (!switched)
            $display("note: %s: first line with %s %0d accepted %0d cycles into the window",
                     change_name[next_change], field, seen,
                     accepted - change_first[next_change]);
          switched = 1'b1;
        end else if (seen != change_from[next_change] || switched)
          fail($sformatf("line %h (%s, accepted %0d cycles into the window): %s %0d", tag, change_name[next_change],
                         accepted - change_first[next_change], field, seen));
      end else if (seen != value)
        fail($sformatf("line %h accepted in cycle %0d: %s %0d, expected %0d", tag, accepted, field, seen, value));
    end
  endfunction

  // Cycles per line between first beats over lines accepted in a window
  function automatic real phase_rate(input longint from_cyc, input longint to_cyc);
    longint first_accept;
    longint last_accept;
    int count;
    count = 0;
    foreach (raw_phase_tags[i])
      if (accept_cyc.exists(raw_phase_tags[i]) && accept_cyc[raw_phase_tags[i]] >= from_cyc &&
          accept_cyc[raw_phase_tags[i]] < to_cyc) begin
        if (count == 0)
          first_accept = accept_cyc[raw_phase_tags[i]];
        last_accept = accept_cyc[raw_phase_tags[i]];
        count++;
      end
    if (count < 100) begin
      fail($sformatf("only %0d lines accepted between cycles %0d and %0d", count, from_cyc, to_cyc));
      return 99.0;
    end
    return real'(last_accept - first_accept) / real'(count - 1);
  endfunction

  task automatic raw_only_phase();
    logic [31:0] live_before [2];
    int          compressed [2];
    int          raw_count;
    real         rate;
    real         worst_rate;
    longint      mark;
    longint      request_cyc;
    longint      install_cyc;
    longint      reset_cyc;
    int          dictionary_lines;
    int          free_errors_before;
    int          latency_worst;
    int          latency_tags [$];
    raw_settle_cycles = int'(1000.0 / period_ns) + 8;

    step("CTRL.raw_only written and read back");
    expect_register(REG_CTRL, 32'd1, "CTRL before raw_only");
    ring_write(REG_CTRL, 32'd3);
    expect_register(REG_CTRL, 32'd3, "CTRL with raw_only");
    ring_write(REG_CTRL, 32'hffff_fffe);
    expect_register(REG_CTRL, 32'd2, "CTRL written with every bit but bit 0");
    ring_write(REG_CTRL, 32'hffff_fffd);
    expect_register(REG_CTRL, 32'd1, "CTRL written with every bit but bit 1");
    ring_write(REG_CTRL, 32'hffff_ffff);
    expect_register(REG_CTRL, 32'd3, "CTRL written with every bit");
    ring_write(REG_CTRL, 32'd1);
    expect_register(REG_CTRL, 32'd1, "CTRL with raw_only cleared");
    settle_status();

    step("raw_only set in mid-traffic and cleared in the install that follows");
    free_version(8'd1);
    check_counters("before the raw_only phase");
    live_before[0] = live_model[0];
    live_before[1] = live_model[1];
    probe_after_install = 1'b0;
    free_errors_before = free_error_model;
    raw_phase_tags.delete();
    clear_changes();
    raw_feed = 1'b1;
    bg_read = 1'b1;
    wait_core(600);
    mark = cyc;
    raw_only_change(1'b1, "raw_only set");
    wait_core(1600);
    worst_rate = phase_rate(mark - 400, cyc);
    request_cyc = cyc;
    request_install();

    // clear while the install holds host intake, so that the change meets the version switch
    while (write_hold_run < 8 && cyc - request_cyc < 20000) @(posedge core_clk);
    if (write_hold_run < 8)
      fail("host intake was never held by the install");
    raw_only_change(1'b0, "raw_only cleared during the install");
    wait_install(8'd3, "install across the raw_only clear");
    probe_after_install = 1'b1;
    install_cyc = cyc;
    mark = cyc;
    wait_core(1600);
    rate = phase_rate(mark, cyc);
    if (rate > worst_rate)
      worst_rate = rate;

    step("ring reset with raw_only set, in mid-traffic");
    raw_only_change(1'b1, "raw_only set again");
    wait_core(1600);
    reset_cyc = cyc;
    ring_rst_drive = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_drive = 1'b1;
    add_change(reset_cyc, cyc + raw_settle_cycles + 50, 1, 0, "ring reset");
    repeat (20) @(posedge ring_clk);
    expect_register(REG_CTRL, 32'd1, "CTRL after a ring reset with raw_only set");
    wait_core(1600);

    step("core reset with raw_only set, in mid-traffic");
    raw_only_change(1'b1, "raw_only set before a core reset");
    wait_core(1600);
    reset_cyc = cyc;
    // The core copy is reset by por_rst_n alone, so every line after the
    // release is raw, with no window.
    core_reset_pulse(6);
    wait_core(1600);

    // The ring reset stops the handshakes and the core reset keeps the core
    // copy, so lines stay raw until the first round after the ring reset.
    step("core reset while a ring reset holds the handshakes, raw_only set");
    ring_rst_drive = 1'b0;
    wait_core(400);
    core_reset_pulse(6);
    wait_core(600);
    reset_cyc = cyc;
    ring_rst_drive = 1'b1;
    add_change(reset_cyc, cyc + raw_settle_cycles + 50, 1, 0, "ring reset around a core reset");
    repeat (20) @(posedge ring_clk);
    expect_register(REG_CTRL, 32'd1, "CTRL after a ring reset around a core reset");
    wait_core(1600);

    step("raw_only set and cleared once more, in mid-traffic");
    raw_only_change(1'b1, "raw_only set for the last time");
    wait_core(1600);
    mark = cyc;
    raw_only_change(1'b0, "raw_only cleared");
    wait_core(1600);
    rate = phase_rate(mark - 400, cyc);
    if (rate > worst_rate)
      worst_rate = rate;
    raw_feed = 1'b0;
    bg_read = 1'b0;
    wait_write_drain("raw_only phase");
    wait_read_drain("raw_only phase");

    step("encode latency of forced raw lines");
    ring_write(REG_CTRL, 32'd3);
    settle_status();
    latency_worst = 0;
    for (int i = 0; i < 4; i++) begin
      raw_phase_line[next_tag] = 1'b1;
      latency_tags.push_back(next_tag);
      measure_encode(one_beat_line(), latency_worst);
      if (!mem_raw[latency_tags[i]])
        fail($sformatf("line %h written with raw_only set was not stored raw", latency_tags[i]));
    end
    $display("FIGURE raw_only_enc_latency_cycles %0d", latency_worst);
    if (latency_worst > 14)
      fail($sformatf("encode latency %0d cycles for a forced raw line, limit 14", latency_worst));
    ring_write(REG_CTRL, 32'd1);
    settle_status();

    step("raw flags, versions and live counts of the phase's lines");
    check_changes(1'b0, 0);
    clear_changes();
    add_change(request_cyc, install_cyc, 2, 3, "install of version 3");
    check_changes(1'b1, 2);
    compressed = '{0, 0};
    raw_count = 0;
    dictionary_lines = 0;
    foreach (raw_phase_tags[i]) begin
      int tag;
      tag = raw_phase_tags[i];
      if (!mem_state.exists(tag))
        continue;
      if (mem_raw[tag])
        raw_count++;
      else begin
        compressed[mem_version[tag][0]]++;
        if (mem_version[tag] == 8'd3 && line_codec::needs_dict({mem_beat1[tag], mem_beat0[tag]}))
          dictionary_lines++;
        if (mem_two[tag])
          fail($sformatf("line %h of at most six nonzero words sent as two beats", tag));
      end
    end
    $display("note: raw_only phase: %0d lines, %0d forced raw, %0d and %0d compressed into slots 0 and 1, %0d of version 3 with index codes",
             raw_phase_tags.size(), raw_count, compressed[0], compressed[1], dictionary_lines);
    $display("FIGURE raw_only_wr_cycles_per_line %0.3f", worst_rate);
    if (worst_rate > 4.0005)
      fail($sformatf("write throughput %0.3f cycles per line in the raw_only phase, above 4", worst_rate));
    if (raw_count < 500 || compressed[0] < 100 || compressed[1] < 500 || dictionary_lines < 100)
      fail("too few forced raw, compressed or version 3 dictionary lines in the raw_only phase");
    settle_status();
    expect_register(REG_LIVE0, live_before[0] + compressed[0], "LIVE0 after the raw_only phase");
    expect_register(REG_LIVE1, live_before[1] + compressed[1], "LIVE1 after the raw_only phase");

    step("every line of the phase read back, forced raw lines freed first");
    foreach (raw_phase_tags[i])
      if (mem_state.exists(raw_phase_tags[i]) && mem_state[raw_phase_tags[i]] == 2)
        queue_read(raw_phase_tags[i]);
    foreach (latency_tags[i])
      queue_read(latency_tags[i]);
    wait_read_drain("raw_only phase lines");
    foreach (latency_tags[i])
      queue_free(latency_tags[i]);
    foreach (raw_phase_tags[i])
      if (mem_state.exists(raw_phase_tags[i]) && mem_state[raw_phase_tags[i]] == 2 && mem_raw[raw_phase_tags[i]])
        queue_free(raw_phase_tags[i]);
    wait_free_drain();
    settle_status();
    expect_register(REG_LIVE0, live_before[0] + compressed[0], "LIVE0 after forced raw lines were freed");
    expect_register(REG_LIVE1, live_before[1] + compressed[1], "LIVE1 after forced raw lines were freed");
    expect_register(REG_FREE_ERRORS, free_errors_before, "FREE_ERRORS after forced raw lines were freed");
    foreach (raw_phase_tags[i])
      if (mem_state.exists(raw_phase_tags[i]) && mem_state[raw_phase_tags[i]] == 2)
        queue_free(raw_phase_tags[i]);
    wait_free_drain();
    check_counters("after the raw_only phase's lines were freed");
    if (live_model[0] != live_before[0] || live_model[1] != live_before[1])
      fail("live counts of the bench model did not return to their values before the phase");
  endtask

  // MAIN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9e37_79b9 ^ 32'(seed * 7919);
    if (rng_state == 0)
      rng_state = 32'h1;
    watchdog_ns = 300000.0;
    make_pool(48);
    $display("note: test %s, core_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "format":         test_format();
      "install":        test_install();
      "core_reset":     test_core_reset();
      "mc_reset":       test_mc_reset();
      "meta_reset":     test_meta_reset();
      "ring_reset_por": test_ring_reset_por();
      "backpressure":   test_backpressure();
      "poison":         test_poison();
      "tracker":        test_tracker();
      "ring":           test_ring();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

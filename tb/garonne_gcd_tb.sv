// Self-checking top-level testbench of Garonne-GCD, one +test=NAME per run
module garonne_gcd_tb;

  // vector sets
  localparam int MAX_CODEWORDS = 32;
  localparam int MAX_WRITES = 256;
  localparam int WORDS_IN = 768;
  localparam int WORDS_OUT = 256;

  // resets
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int READY_DELAY = 4;

  // A falling reset takes two synchronizer stages and a register to reach the
  // ports, so the bench judges the ports from the fifth edge of a reset on.
  localparam int RESET_GRACE = 4;

  // The ring node sees the core's reset through three rr_clk edges, so a ring
  // access that overlaps a core reset or ends within this time after it may
  // also fail.
  localparam real CORE_SETTLE_NS = 100.0;

  // watchdogs
  localparam int FRAME_TIMEOUT = 500;
  localparam int STALL_LIMIT = 30000;
  localparam int PRINT_LIMIT = 20;

  localparam int CODEWORD_CYCLES_LIMIT = 1024;
  localparam real FOREVER_NS = 1.0e15;

  // The back-pressure run gives a codeword this long after its last word to
  // decode, against about 940 cycles to the first egress word of an unloaded
  // workload codeword.
  localparam int DECODE_CYCLES = 1500;
  localparam int HOLD_LIMIT = 6000;

  // ring registers
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_LLR_LO = 7'h02;
  localparam logic [6:0] ADDRESS_LLR_HI = 7'h03;
  localparam logic [6:0] ADDRESS_WEIGHT01 = 7'h04;
  localparam logic [6:0] ADDRESS_WEIGHT23 = 7'h05;
  localparam logic [6:0] ADDRESS_THRESH12 = 7'h06;
  localparam logic [6:0] ADDRESS_THRESH3 = 7'h07;
  localparam logic [6:0] ADDRESS_CW_COUNT = 7'h08;
  localparam logic [6:0] ADDRESS_FAIL_COUNT = 7'h09;
  localparam logic [6:0] ADDRESS_FRAME_ERRORS = 7'h0A;
  localparam logic [15:0] ID_VALUE = 16'h4744;

  // what the ingress driver offers in a cycle
  localparam int OFFER_NONE = 0;
  localparam int OFFER_JUNK = 1;
  localparam int OFFER_WORD = 2;

  // codeword phases seen at the ports
  localparam int PHASE_READ1 = 0;
  localparam int PHASE_READ2 = 1;
  localparam int PHASE_READ3 = 2;
  localparam int PHASE_DECODE = 3;
  localparam int PHASE_EGRESS = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rr_clk = 1'b0;
  logic rr_rst_n = 1'b0;
  logic nd_valid = 1'b0;
  logic nd_ready;
  logic nd_sof = 1'b0;
  logic [63:0] nd_data = '0;
  logic hs_valid;
  logic hs_ready = 1'b0;
  logic hs_last;
  logic [63:0] hs_data;
  logic [15:0] hs_status;
  logic rr_din_valid = 1'b0;
  logic [7:0] rr_din = '0;
  logic rr_dout_valid;
  logic [7:0] rr_dout;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  garonne_gcd dut (
    .clk(clk),
    .rst_n(rst_n),
    .rr_clk(rr_clk),
    .rr_rst_n(rr_rst_n),
    .nd_valid(nd_valid),
    .nd_ready(nd_ready),
    .nd_sof(nd_sof),
    .nd_data(nd_data),
    .hs_valid(hs_valid),
    .hs_ready(hs_ready),
    .hs_last(hs_last),
    .hs_data(hs_data),
    .hs_status(hs_status),
    .rr_din_valid(rr_din_valid),
    .rr_din(rr_din),
    .rr_dout_valid(rr_dout_valid),
    .rr_dout(rr_dout),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "clean";
  string set_name = "clean";
  int seed = 1;
  real period_ns = 1.176;
  real ring_half_ns = 5.0;
  real ring_phase_ns = 0.0;
  bit clocks_on = 1'b0;
  longint cycle_limit = 0;

  // verdict
  int errors = 0;
  bit asserts_enabled = 1'b0;

  // random streams
  logic [31:0] random_ingress = 32'h1;
  logic [31:0] random_egress = 32'h1;
  logic [31:0] random_ring = 32'h1;
  logic [31:0] random_scenario = 32'h1;

  // vectors
  logic [67:0] input_words [0:MAX_CODEWORDS*WORDS_IN-1];
  logic [83:0] expect_words [0:MAX_CODEWORDS*WORDS_OUT-1];
  logic [31:0] config_writes [0:MAX_WRITES-1];
  logic [31:0] info_words [0:2];
  int codewords = 0;
  int writes = 0;
  int config_needed [MAX_CODEWORDS];
  int config_phase [MAX_WRITES];
  int config_delay_max = 0;
  bit config_read_back = 1'b0;

  // register model
  logic [15:0] register_model [0:15];

  // core reset
  int core_reset_target = CORE_RESET_CYCLES;
  int core_reset_request = 0;
  bit ring_reset_with_core = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_resets = 0;
  real core_reset_fall_ns = 0.0;
  real core_reset_rise_ns = FOREVER_NS;

  // ingress
  longint cycle = 0;
  longint progress_cycle = 0;
  int codeword_limit = 0;
  int hold_codeword = MAX_CODEWORDS;
  int next_codeword = 0;
  int restart_codeword = 0;
  bit in_active = 1'b0;
  int in_codeword = 0;
  int in_word = 0;
  bit force_valid = 1'b1;
  int offered = OFFER_NONE;
  int valid_permille = 1000;
  int sof_noise_permille = 0;
  int gap_left = 0;
  int gap_codeword [$];
  int gap_word [$];
  int gap_cycles [$];
  int junk_before [MAX_CODEWORDS];
  int junk_accepted = 0;
  int junk_total = 0;
  int read3_wait [MAX_CODEWORDS];
  longint sof_cycle [MAX_CODEWORDS];
  longint arrival_cycle [MAX_CODEWORDS];
  logic [4:0] phase_seen [MAX_CODEWORDS];
  int config_done = 0;

  // egress
  int expected_queue [$];
  int eg_codeword = -1;
  int eg_word = 0;
  int eg_mismatches = 0;
  int ready_permille = 1000;
  bit ready_low = 1'b0;
  int delivered = 0;
  int failed = 0;
  longint egress_cycle [MAX_CODEWORDS];
  int words_checked = 0;
  int codewords_checked = 0;
  bit hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [15:0] held_status = '0;

  // ring master
  int ring_reset_target = RING_RESET_CYCLES;
  int ring_low_edges = 0;
  int ring_resets = 0;
  bit ring_released_now = 1'b0;
  int ring_reset_countdown = 0;
  real ring_reset_rise_ns = 0.0;
  bit ring_busy = 1'b0;
  bit ring_request = 1'b0;
  logic [7:0] ring_tx [0:3];
  logic [7:0] ring_rx [0:3];
  int ring_reset_offset = 0;
  int ring_gap_permille = 0;
  bit frame_active = 1'b0;
  bit frame_open = 1'b0;
  int tx_count = 0;
  int rx_count = 0;
  int frame_steps = 0;
  int frame_wait = 0;
  int frame_length = 0;
  int dropped_bytes_sent = 0;
  real frame_start_ns = 0.0;
  real frame_end_ns = 0.0;
  bit ring_done = 1'b0;
  bit ring_dropped = 1'b0;
  int ring_frames = 0;
  bit background_enable = 1'b0;
  bit background_running = 1'b0;
  bit run_finished = 1'b0;

  // helpers

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int draw(inout logic [31:0] state, input int range);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % range);
  endfunction

  function automatic int unsigned text_hash(input string text);
    int unsigned value = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      value = (value ^ 32'(text[i])) * 32'h01000193;
    end
    return value;
  endfunction

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic bit core_settled();
    return rst_n && now_ns() - core_reset_rise_ns >= CORE_SETTLE_NS;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH FAIL %0.3f ns, cycle %0d: %s", now_ns(), cycle, message);
    end
    if (errors == PRINT_LIMIT) begin
      $display("later failures are counted but not printed");
    end
  endtask

  task automatic abort(input string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, run stopped", errors);
    $finish;
  endtask

  // registers as the interface describes them

  function automatic logic [15:0] register_mask(input logic [6:0] address);
    case (address)
      ADDRESS_LLR_LO, ADDRESS_LLR_HI: return 16'h0FFF;
      ADDRESS_THRESH3: return 16'h00FF;
      default: return 16'hFFFF;
    endcase
  endfunction

  function automatic bit register_mapped(input logic [6:0] address);
    return address == ADDRESS_ID || (address >= ADDRESS_LLR_LO && address <= ADDRESS_FRAME_ERRORS);
  endfunction

  function automatic bit register_writable(input logic [6:0] address);
    return address >= ADDRESS_LLR_LO && address <= ADDRESS_THRESH3;
  endfunction

  function automatic logic [15:0] register_reset_value(input logic [6:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_LLR_LO: return 16'h084B;
      ADDRESS_LLR_HI: return 16'h0F68;
      ADDRESS_WEIGHT01: return 16'h0201;
      ADDRESS_WEIGHT23: return 16'h0804;
      ADDRESS_THRESH12: return 16'h0202;
      ADDRESS_THRESH3: return 16'h0002;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic int counter_value(input logic [6:0] address);
    case (address)
      ADDRESS_CW_COUNT: return delivered;
      ADDRESS_FAIL_COUNT: return failed;
      default: return junk_accepted;
    endcase
  endfunction

  function automatic string register_name(input logic [6:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_LLR_LO: return "LLR_LO";
      ADDRESS_LLR_HI: return "LLR_HI";
      ADDRESS_WEIGHT01: return "WEIGHT01";
      ADDRESS_WEIGHT23: return "WEIGHT23";
      ADDRESS_THRESH12: return "THRESH12";
      ADDRESS_THRESH3: return "THRESH3";
      ADDRESS_CW_COUNT: return "CW_COUNT";
      ADDRESS_FAIL_COUNT: return "FAIL_COUNT";
      ADDRESS_FRAME_ERRORS: return "FRAME_ERRORS";
      default: return $sformatf("address %02h", address);
    endcase
  endfunction

  function automatic string access_kind(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic reset_register_model();
    for (int a = 0; a < 16; a++) begin
      register_model[a] = register_reset_value(7'(a));
    end
  endtask

  // settings and vectors

  function automatic string set_for_test(input string name);
    case (name)
      "workload": return "workload";
      "backpressure": return "slots";
      "levels", "novalid", "uncorrectable", "ties", "overflow", "ring": return name;
      "reset_both": return "novalid";
      default: return "clean";
    endcase
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    int index;
    int previous_index;
    folder = {"tests/cases/", set_name, "/"};

    foreach (config_needed[n]) begin
      config_needed[n] = 0;
    end
    if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "input.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "config.hex"})) begin
      abort($sformatf("vector set %s is missing or incomplete", folder));
    end

    $readmemh({folder, "info.hex"}, info_words);
    codewords = int'(info_words[0]);
    writes = int'(info_words[1]);
    if (codewords < 1 || codewords > MAX_CODEWORDS || writes < 0 || writes > MAX_WRITES) begin
      abort($sformatf("%sinfo.hex gives %0d codewords and %0d writes, beyond the bench's %0d and %0d",
                      folder, codewords, writes, MAX_CODEWORDS, MAX_WRITES));
    end
    $readmemh({folder, "input.hex"}, input_words, 0, codewords * WORDS_IN - 1);
    $readmemh({folder, "expect.hex"}, expect_words, 0, codewords * WORDS_OUT - 1);
    if (writes > 0) begin
      $readmemh({folder, "config.hex"}, config_writes, 0, writes - 1);
    end

    // format checks
    for (int n = 0; n < codewords; n++) begin
      for (int w = 0; w < WORDS_IN; w++) begin
        if (input_words[n * WORDS_IN + w][67:64] !== {3'b000, w == 0}) begin
          abort($sformatf("%sinput.hex codeword %0d word %0d: bits 67:64 are %h", folder, n, w,
                          input_words[n * WORDS_IN + w][67:64]));
        end
      end
      for (int w = 0; w < WORDS_OUT; w++) begin
        if (expect_words[n * WORDS_OUT + w][83:80] !== {3'b000, w == WORDS_OUT - 1} ||
            (w != WORDS_OUT - 1 && expect_words[n * WORDS_OUT + w][79:64] !== 16'h0000)) begin
          abort($sformatf("%sexpect.hex codeword %0d word %0d: bits 83:64 are %h", folder, n, w,
                          expect_words[n * WORDS_OUT + w][83:64]));
        end
      end
    end
    previous_index = 0;
    for (int j = 0; j < writes; j++) begin
      index = int'(config_writes[j][31:24]);
      if (config_writes[j][23] !== 1'b0 || index < previous_index || index >= codewords) begin
        abort($sformatf("%sconfig.hex line %0d (%08h) is out of order or out of range", folder, j + 1,
                        config_writes[j]));
      end
      previous_index = index;
      for (int n = index; n < MAX_CODEWORDS; n++) begin
        config_needed[n] = j + 1;
      end
    end
  endtask

  task automatic setup();
    int unsigned mixed;
    assert (1'b0) else asserts_enabled = 1'b1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    set_name = set_for_test(test_name);

    // The clock phase, the ring drift and every pattern follow +test and +seed.
    mixed = text_hash(test_name) ^ (seed * 32'h9E3779B9);
    random_ingress = mixed | 32'h1;
    random_egress = (mixed * 32'h2545F491) | 32'h1;
    random_ring = (mixed ^ 32'h5A5A_0F0F) | 32'h1;
    random_scenario = (mixed * 32'h0001_0DCD) | 32'h1;
    ring_phase_ns = draw(random_scenario, 10000) / 1000.0;
    ring_half_ns = 5.0 * (1.0 + (draw(random_scenario, 401) - 200) * 1.0e-6);

    foreach (junk_before[n]) begin
      junk_before[n] = 0;
      read3_wait[n] = 0;
      sof_cycle[n] = 0;
      arrival_cycle[n] = 0;
      egress_cycle[n] = 0;
      phase_seen[n] = '0;
    end
    foreach (config_phase[j]) begin
      config_phase[j] = PHASE_READ1;
    end
    foreach (ring_tx[i]) begin
      ring_tx[i] = '0;
      ring_rx[i] = '0;
    end
    reset_register_model();

    load_vectors();
    codeword_limit = codewords;
    cycle_limit = 40000 + 6000 * codewords;

    $display("test %s, vectors %s (%0d codewords, %0d ring writes), seed %0d", test_name, set_name,
             codewords, writes, seed);
    $display("clk %0.3f ns, rr_clk %0.5f ns from %0.3f ns", period_ns, 2.0 * ring_half_ns, ring_phase_ns);
  endtask

  // clocks

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // Edges are placed on an absolute time grid so that the drift adds up.
  initial begin : ring_clock
    real edge_ns;
    wait (clocks_on);
    edge_ns = ring_phase_ns + ring_half_ns;
    forever begin
      #((edge_ns - now_ns()) * 1.0ns);
      rr_clk = ~rr_clk;
      edge_ns += ring_half_ns;
    end
  end

  // Inputs change at the falling edge and outputs are sampled just before the
  // rising edge, so the bench never races the design's flops.
  always begin : core_engine
    @(negedge clk);
    core_drive();
    #(period_ns * 0.45ns);
    core_sample();
  end

  always begin : ring_engine
    @(negedge rr_clk);
    ring_drive();
    #(ring_half_ns * 0.9ns);
    ring_sample();
  end

  // core domain: drive

  function automatic bit can_start(input int n);
    return n < codeword_limit && n < hold_codeword && config_done >= config_needed[n];
  endfunction

  task automatic core_drive();
    if (core_reset_request > 0 && rst_n) begin
      rst_n = 1'b0;
      core_reset_target = core_reset_request;
      core_reset_request = 0;
      core_reset_fall_ns = now_ns();
      core_reset_rise_ns = FOREVER_NS;
      if (ring_reset_with_core) begin
        rr_rst_n = 1'b0;
        ring_reset_target = RING_RESET_CYCLES;
        ring_reset_with_core = 1'b0;
      end
    end else if (!rst_n && core_low_edges >= core_reset_target) begin
      rst_n = 1'b1;
      core_reset_rise_ns = now_ns();
    end

    ingress_drive();
    hs_ready = !ready_low && draw(random_egress, 1000) < ready_permille;
    scan_in = 8'(draw(random_scenario, 256));
  endtask

  task automatic ingress_drive();
    logic [67:0] word;
    offered = OFFER_NONE;
    nd_valid = 1'b0;
    nd_sof = draw(random_ingress, 2) == 1;
    nd_data = {next_random(random_ingress), next_random(random_ingress)};

    // quiet while a reset reaches the ports, then the fresh codeword's first word
    if (!rst_n && core_low_edges <= RESET_GRACE) begin
      return;
    end

    if (!in_active) begin
      if (rst_n && next_codeword < codeword_limit && junk_before[next_codeword] > 0) begin
        if (draw(random_ingress, 1000) < valid_permille) begin
          nd_valid = 1'b1;
          nd_sof = 1'b0;
          offered = OFFER_JUNK;
        end
        return;
      end
      if (!can_start(next_codeword)) begin
        return;
      end
      in_active = 1'b1;
      in_codeword = next_codeword;
      in_word = 0;
      next_codeword++;
    end

    // planned gaps
    for (int g = 0; g < gap_codeword.size(); g++) begin
      if (gap_codeword[g] == in_codeword && gap_word[g] == in_word) begin
        gap_left = gap_cycles[g];
        gap_codeword.delete(g);
        gap_word.delete(g);
        gap_cycles.delete(g);
        break;
      end
    end
    if (gap_left > 0 && !force_valid) begin
      gap_left--;
      return;
    end

    if (force_valid || draw(random_ingress, 1000) < valid_permille) begin
      word = input_words[in_codeword * WORDS_IN + in_word];
      nd_valid = 1'b1;
      nd_sof = word[64] | (in_word != 0 && draw(random_ingress, 1000) < sof_noise_permille);
      nd_data = word[63:0];
      offered = OFFER_WORD;
    end
  endtask

  // core domain: sample

  task automatic core_sample();
    cycle++;

    // reset edges
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) begin
        core_reset_event();
      end
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end

    // ports in and just after reset
    if (!rst_n && core_low_edges > RESET_GRACE) begin
      assert (!nd_ready) else fail("nd_ready is high while rst_n is low");
      assert (!hs_valid) else fail("hs_valid is high while rst_n is low");
    end
    if (rst_n && core_high_edges <= READY_DELAY) begin
      assert (!nd_ready)
      else fail($sformatf("nd_ready is high at edge %0d after rst_n rose, %0.1f cycles after the rise", core_high_edges,
                          core_high_edges - 0.5));
    end

    // egress word held until taken
    if (hold_pending && rst_n) begin
      assert (hs_valid && hs_data === held_data && hs_last === held_last && hs_status === held_status)
      else fail($sformatf("egress word dropped or changed before it was taken: valid %b data %016h last %b status %04h, held %016h %b %04h",
                          hs_valid, hs_data, hs_last, hs_status, held_data, held_last, held_status));
    end

    // egress only for codewords that have arrived
    if (rst_n && hs_valid && expected_queue.size() == 0) begin
      fail($sformatf("hs_valid is high with no codeword due (data %016h last %b status %04h)", hs_data, hs_last,
                     hs_status));
    end

    // Transfers in the first edges of a reset belong to dropped codewords.
    if (nd_valid && nd_ready) begin
      progress_cycle = cycle;
      if (rst_n) begin
        ingress_accept();
      end
    end else if (offered == OFFER_WORD && in_word == 2 * WORDS_OUT) begin
      read3_wait[in_codeword]++;
    end
    if (hs_valid && hs_ready) begin
      progress_cycle = cycle;
      if (rst_n && expected_queue.size() > 0) begin
        egress_take();
      end
    end

    hold_pending = rst_n && hs_valid && !hs_ready;
    held_data = hs_data;
    held_last = hs_last;
    held_status = hs_status;
  endtask

  task automatic ingress_accept();
    case (offered)
      OFFER_JUNK: begin
        junk_before[next_codeword]--;
        junk_accepted++;
        junk_total++;
      end
      OFFER_WORD: begin
        force_valid = 1'b0;
        if (in_word == 0) begin
          sof_cycle[in_codeword] = cycle;
          phase_seen[in_codeword][PHASE_READ1] = 1'b1;
        end
        if (in_word == WORDS_OUT) begin
          phase_seen[in_codeword][PHASE_READ2] = 1'b1;
        end
        if (in_word == 2 * WORDS_OUT) begin
          phase_seen[in_codeword][PHASE_READ3] = 1'b1;
        end
        in_word++;
        if (in_word == WORDS_IN) begin
          phase_seen[in_codeword][PHASE_DECODE] = 1'b1;
          arrival_cycle[in_codeword] = cycle;
          expected_queue.push_back(in_codeword);
          eg_codeword = expected_queue[0];
          in_active = 1'b0;
        end
      end
      default: fail("ingress transfer in a cycle where the bench offered nothing");
    endcase
  endtask

  task automatic egress_take();
    int n;
    logic [83:0] expected;
    logic [15:0] expected_status;
    n = expected_queue[0];
    expected = expect_words[n * WORDS_OUT + eg_word];
    expected_status = expected[79:64];

    // sequence number from the last core reset
    if (eg_word == WORDS_OUT - 1) begin
      expected_status[15:12] = 4'(delivered);
    end

    if (eg_word == 0) begin
      egress_cycle[n] = cycle;
      phase_seen[n][PHASE_EGRESS] = 1'b1;
    end
    if (hs_data !== expected[63:0] || hs_last !== expected[80] || hs_status !== expected_status) begin
      eg_mismatches++;
      fail($sformatf("codeword %0d word %0d: data %016h last %b status %04h, expected %016h %b %04h", n, eg_word,
                     hs_data, hs_last, hs_status, expected[63:0], expected[80], expected_status));
    end
    words_checked++;
    eg_word++;

    if (eg_word == WORDS_OUT) begin
      if (eg_mismatches > 0) begin
        $display("codeword %0d: %0d of %0d words differ", n, eg_mismatches, WORDS_OUT);
      end
      delivered++;
      if (expected_status[11]) begin
        failed++;
      end
      codewords_checked++;
      void'(expected_queue.pop_front());
      eg_codeword = expected_queue.size() > 0 ? expected_queue[0] : -1;
      eg_word = 0;
      eg_mismatches = 0;
    end
  endtask

  // Every codeword in flight is dropped. The one that was arriving is sent
  // again from its first word, and the codewords that had arrived but not
  // left are never checked.
  task automatic core_reset_event();
    core_resets++;
    restart_codeword = in_active ? in_codeword : next_codeword;
    if (core_resets > 1) begin
      $display("core reset at cycle %0d: ingress %s, egress %s; resuming at codeword %0d", cycle,
               in_active ? $sformatf("at word %0d of codeword %0d", in_word, in_codeword) : "idle",
               eg_codeword >= 0 ? $sformatf("at word %0d of codeword %0d, the rest unchecked", eg_word, eg_codeword)
                                : "idle", restart_codeword);
    end
    next_codeword = restart_codeword;
    in_active = 1'b0;
    force_valid = 1'b1;
    gap_left = 0;
    if (restart_codeword < MAX_CODEWORDS) begin
      junk_before[restart_codeword] = 0;
    end
    for (int n = restart_codeword; n < MAX_CODEWORDS; n++) begin
      phase_seen[n] = '0;
      read3_wait[n] = 0;
    end
    expected_queue.delete();
    eg_codeword = -1;
    eg_word = 0;
    eg_mismatches = 0;
    delivered = 0;
    failed = 0;
    junk_accepted = 0;
    config_done = 0;
    hold_pending = 1'b0;
    reset_register_model();
  endtask

  // ring domain

  task automatic ring_drive();
    rr_din_valid = 1'b0;
    rr_din = 8'(draw(random_ring, 256));
    ring_released_now = 1'b0;
    if (frame_open) begin
      frame_steps++;
    end

    if (!rr_rst_n && ring_low_edges >= ring_reset_target) begin
      rr_rst_n = 1'b1;
      ring_released_now = 1'b1;
      ring_reset_rise_ns = now_ns();
    end

    // reset placed within a frame
    if (ring_reset_countdown > 0) begin
      ring_reset_countdown--;
      if (ring_reset_countdown == 0 && rr_rst_n) begin
        rr_rst_n = 1'b0;
        ring_reset_target = RING_RESET_CYCLES;
      end
    end

    // a frame's first byte comes no earlier than the cycle after a reset ends
    if (!rr_rst_n || ring_released_now) begin
      return;
    end

    if (ring_request && !frame_active) begin
      ring_request = 1'b0;
      frame_active = 1'b1;
      tx_count = 0;
      rx_count = 0;
      frame_wait = 0;
    end
    if (frame_active && tx_count < 4 && (tx_count == 0 || draw(random_ring, 1000) >= ring_gap_permille)) begin
      rr_din_valid = 1'b1;
      rr_din = ring_tx[tx_count];
      if (tx_count == 0) begin
        frame_open = 1'b1;
        frame_steps = 0;
        frame_start_ns = now_ns();
        ring_reset_countdown = ring_reset_offset;
      end
      tx_count++;
    end
  endtask

  task automatic ring_sample();
    if (!rr_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges == 1) begin
        ring_resets++;
        if (frame_active) begin
          frame_active = 1'b0;
          frame_open = 1'b0;
          dropped_bytes_sent = tx_count;
          frame_end_ns = now_ns();
          ring_dropped = 1'b1;
          ring_done = 1'b1;
        end
        rx_count = 0;
      end
      if (ring_low_edges > RESET_GRACE) begin
        assert (!rr_dout_valid) else fail("rr_dout_valid is high while rr_rst_n is low");
      end
      return;
    end
    ring_low_edges = 0;

    if (rr_dout_valid) begin
      progress_cycle = cycle;
      if (!frame_open) begin
        fail($sformatf("ring byte %02h with no frame outstanding", rr_dout));
      end else begin
        ring_rx[rx_count] = rr_dout;
        rx_count++;
        if (rx_count == 4) begin
          frame_active = 1'b0;
          frame_open = 1'b0;
          frame_end_ns = now_ns();
          frame_length = frame_steps;
          ring_frames++;
          ring_dropped = 1'b0;
          ring_done = 1'b1;
        end
      end
    end

    if (frame_active) begin
      frame_wait++;
      if (frame_wait > FRAME_TIMEOUT) begin
        abort($sformatf("ring frame %02h %02h %02h %02h got %0d of 4 bytes back in %0d rr_clk cycles", ring_tx[0],
                        ring_tx[1], ring_tx[2], ring_tx[3], rx_count, FRAME_TIMEOUT));
      end
    end
  endtask

  // ring master: one frame in flight on the whole ring

  task automatic ring_lock();
    while (ring_busy) begin
      @(posedge rr_clk);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // A reset_offset above zero drops rr_rst_n that many rr_clk cycles after
  // the frame's first byte.
  task automatic ring_transfer(input logic [31:0] frame, input int reset_offset, output logic [31:0] response,
                               output bit dropped);
    ring_tx[0] = frame[31:24];
    ring_tx[1] = frame[23:16];
    ring_tx[2] = frame[15:8];
    ring_tx[3] = frame[7:0];
    ring_reset_offset = reset_offset;
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_request = 1'b1;
    while (!ring_done) begin
      @(posedge rr_clk);
    end
    response = {ring_rx[0], ring_rx[1], ring_rx[2], ring_rx[3]};
    dropped = ring_dropped;
  endtask

  task automatic register_access(input bit write, input logic [6:0] address, input logic [15:0] data,
                                 input bit allow_drop, output logic [7:0] status, output logic [15:0] value,
                                 output bit dropped, output bit near_core_reset);
    logic [31:0] response;
    ring_transfer({8'h00, write, address, data}, 0, response, dropped);
    near_core_reset = frame_end_ns >= core_reset_fall_ns && frame_start_ns <= core_reset_rise_ns + CORE_SETTLE_NS;
    status = response[31:24];
    value = response[15:0];
    if (dropped) begin
      if (!allow_drop) begin
        fail($sformatf("%s of %s dropped without a ring reset", access_kind(write), register_name(address)));
      end
      return;
    end
    if (response[23:16] !== {write, address}) begin
      fail($sformatf("%s of %s: response byte 1 is %02h", access_kind(write), register_name(address),
                     response[23:16]));
    end
    if (status !== 8'h80 && status !== 8'hC0) begin
      fail($sformatf("%s of %s: response byte 0 is %02h", access_kind(write), register_name(address), status));
    end
  endtask

  // Reads of the counters accept any value between the bench's counts at the
  // start and at the end of the frame.
  task automatic read_register(input logic [6:0] address);
    logic [7:0] status;
    logic [15:0] value;
    logic [15:0] expected;
    bit dropped;
    bit near;
    int low;
    int high;
    ring_lock();
    low = counter_value(address);
    register_access(1'b0, address, 16'(draw(random_ring, 65536)), 1'b0, status, value, dropped, near);
    high = counter_value(address);
    ring_unlock();
    expected = register_model[address[3:0]];

    if (dropped) begin
      return;
    end
    if (!register_mapped(address)) begin
      if (status !== 8'hC0) begin
        fail($sformatf("read of unmapped %s: response byte 0 is %02h, expected C0", register_name(address), status));
      end
    end else if (status === 8'hC0 && near) begin
      return;
    end else if (status !== 8'h80) begin
      fail($sformatf("read of %s failed (%02h)", register_name(address), status));
    end else if (address >= ADDRESS_CW_COUNT) begin
      if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("%s reads %0d, expected %0d", register_name(address), value, high));
      end
    end else if (value !== expected) begin
      fail($sformatf("%s reads %04h, expected %04h", register_name(address), value, expected));
    end
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data, output bit applied);
    logic [7:0] status;
    logic [15:0] value;
    bit dropped;
    bit near;
    int generation;
    ring_lock();
    generation = core_resets;
    register_access(1'b1, address, data, 1'b0, status, value, dropped, near);
    ring_unlock();
    applied = 1'b0;

    if (dropped) begin
      return;
    end
    if (register_writable(address)) begin
      if (status === 8'hC0 && near) begin
        return;
      end
      if (status !== 8'h80) begin
        fail($sformatf("write of %04h to %s failed (%02h)", data, register_name(address), status));
      end else if (value !== (data & register_mask(address))) begin
        fail($sformatf("write of %04h to %s returns %04h, expected %04h", data, register_name(address), value,
                       data & register_mask(address)));
      end else if (generation == core_resets) begin
        register_model[address[3:0]] = value;
        applied = 1'b1;
      end
    end else if (status !== 8'hC0) begin
      fail($sformatf("write to %s: response byte 0 is %02h, expected C0", register_name(address), status));
    end else if (address == ADDRESS_ID && value !== ID_VALUE) begin
      fail($sformatf("failed write to ID returns %04h, expected %04h", value, ID_VALUE));
    end
  endtask

  // Frames for other nodes come back as the next node would see them.
  task automatic pass_frame(input logic [31:0] frame, input logic [31:0] expected, input string what);
    logic [31:0] response;
    bit dropped;
    ring_lock();
    ring_transfer(frame, 0, response, dropped);
    ring_unlock();
    if (dropped) begin
      fail($sformatf("%s dropped without a ring reset", what));
    end else if (response !== expected) begin
      fail($sformatf("%s %08h left the node as %08h, expected %08h", what, frame, response, expected));
    end
  endtask

  // Reads of ID, which any core reset may turn into failed accesses
  task automatic background_reader(input bit allow_drop);
    logic [7:0] status;
    logic [15:0] value;
    bit dropped;
    bit near;
    background_running = 1'b1;
    while (background_enable) begin
      for (int i = draw(random_ring, 30); i > 0 && background_enable; i--) begin
        @(posedge rr_clk);
      end
      if (!background_enable) begin
        break;
      end
      ring_lock();
      register_access(1'b0, ADDRESS_ID, 16'h0000, allow_drop, status, value, dropped, near);
      ring_unlock();
      if (dropped) begin
        continue;
      end
      if (status === 8'h80 && value !== ID_VALUE) begin
        fail($sformatf("ID reads %04h, expected %04h", value, ID_VALUE));
      end else if (status === 8'hC0 && !near) begin
        fail("read of ID failed away from any core reset");
      end
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_enable = 1'b0;
    while (background_running) begin
      @(posedge clk);
    end
  endtask

  // configuration writes

  // Writes for codeword n go out in the chosen phase of codeword n-1, and
  // codeword n waits for them. After a core reset the registers are at their
  // reset values, so every write up to the resumed codeword is made again.
  task automatic config_writer();
    int generation;
    int j;
    int n;
    bit applied;
    while (!run_finished) begin
      while (!core_settled()) begin
        @(posedge clk);
      end
      generation = core_resets;
      j = 0;
      while (j < writes && generation == core_resets) begin
        n = int'(config_writes[j][31:24]);
        if (n > restart_codeword) begin
          while (!phase_seen[n - 1][config_phase[j]] && generation == core_resets) begin
            @(posedge clk);
          end
          repeat (draw(random_scenario, config_delay_max + 1)) begin
            @(posedge clk);
          end
        end
        if (generation != core_resets) begin
          break;
        end
        write_register(config_writes[j][22:16], config_writes[j][15:0], applied);
        if (generation != core_resets) begin
          break;
        end
        if (config_read_back) begin
          read_register(config_writes[j][22:16]);
        end
        config_done = j + 1;
        j++;
      end
      while (generation == core_resets && !run_finished) begin
        @(posedge clk);
      end
    end
  endtask

  // run steps

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_traffic_done();
    while (!(next_codeword >= codeword_limit && !in_active && expected_queue.size() == 0 && rst_n)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_core_settled();
    while (!core_settled()) begin
      @(posedge clk);
    end
  endtask

  task automatic check_reset_registers();
    read_register(ADDRESS_CW_COUNT);
    read_register(ADDRESS_FAIL_COUNT);
    read_register(ADDRESS_FRAME_ERRORS);
    for (int a = int'(ADDRESS_LLR_LO); a <= int'(ADDRESS_THRESH3); a++) begin
      if (register_model[a] !== register_reset_value(7'(a))) begin
        fail($sformatf("bench register model holds %04h for %s after a reset", register_model[a],
                       register_name(7'(a))));
      end
      read_register(7'(a));
    end
  endtask

  task automatic finish_run();
    run_finished = 1'b1;
    stop_background();
    wait_core_settled();

    // counters and registers
    read_register(ADDRESS_CW_COUNT);
    read_register(ADDRESS_FAIL_COUNT);
    read_register(ADDRESS_FRAME_ERRORS);
    read_register(ADDRESS_ID);
    for (int a = int'(ADDRESS_LLR_LO); a <= int'(ADDRESS_THRESH3); a++) begin
      read_register(7'(a));
    end

    // nothing more may leave
    ready_low = 1'b0;
    ready_permille = 1000;
    wait_cycles(64);

    if (!asserts_enabled) begin
      fail("assertions are switched off in this build, so the port checks did not run");
    end
    $display("%0d codewords checked (%0d words), %0d ring frames, %0d junk words, %0d core and %0d ring resets",
             codewords_checked, words_checked, ring_frames, junk_total, core_resets, ring_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // runs

  task automatic run_vectors();
    valid_permille = 900;
    ready_permille = 800;
    config_delay_max = 300;
    fork
      config_writer();
    join_none
    wait_traffic_done();
  endtask

  // Junk words before codewords 1 and 3 count in FRAME_ERRORS, and a few
  // words inside each codeword carry nd_sof, which must be ignored.
  task automatic run_clean();
    junk_before[1] = 3;
    junk_before[3] = 2;
    sof_noise_permille = 20;
    valid_permille = 700;
    ready_permille = 700;
    fork
      config_writer();
    join_none
    wait_traffic_done();
  endtask

  // Back-to-back codewords. The interval is averaged over the middle half.
  task automatic run_workload();
    int first;
    int last;
    real ingress_interval;
    real egress_interval;
    int figure;
    valid_permille = 1000;
    ready_permille = 1000;
    fork
      config_writer();
    join_none
    wait_traffic_done();

    if (codewords < 8) begin
      fail($sformatf("the workload needs at least 8 codewords, the set has %0d", codewords));
      return;
    end
    first = codewords / 4;
    last = codewords - codewords / 4;
    ingress_interval = real'(sof_cycle[last] - sof_cycle[first]) / (last - first);
    egress_interval = real'(egress_cycle[last] - egress_cycle[first]) / (last - first);
    figure = int'($ceil(ingress_interval > egress_interval ? ingress_interval : egress_interval));
    $display("codewords %0d to %0d: %0.1f cycles between ingress starts, %0.1f between egress starts", first, last,
             ingress_interval, egress_interval);
    $display("FIGURE codeword_cycles %0d", figure);
    if (figure > CODEWORD_CYCLES_LIMIT) begin
      fail($sformatf("codeword interval %0d cycles is over the specification's limit of %0d", figure,
                     CODEWORD_CYCLES_LIMIT));
    end
  endtask

  // The vector file's writes go out in every phase of the previous codeword,
  // each read back, between frames that the node must pass on or refuse.
  task automatic run_ring();
    int phase;
    valid_permille = 850;
    ready_permille = 750;
    ring_gap_permille = 300;
    config_read_back = 1'b1;
    config_delay_max = 40;
    phase = draw(random_scenario, 5);
    for (int j = 0; j < writes; j++) begin
      config_phase[j] = phase;
      phase = (phase + 1) % 5;
    end
    fork
      config_writer();
      ring_extras();
    join_none
    wait_traffic_done();
  endtask

  task automatic ring_extras();
    bit applied;
    logic [7:0] filler;
    while (!phase_seen[0][PHASE_READ1]) begin
      @(posedge clk);
    end
    filler = 8'(draw(random_ring, 256));

    // forwarded requests, hop count decreased
    pass_frame({8'h01, 1'b0, ADDRESS_WEIGHT01, filler, 8'h3C}, {8'h00, 1'b0, ADDRESS_WEIGHT01, filler, 8'h3C},
               "read for the next node");
    pass_frame({8'h7F, 1'b1, ADDRESS_WEIGHT23, 16'hFFFF}, {8'h7E, 1'b1, ADDRESS_WEIGHT23, 16'hFFFF},
               "write for node 127");
    pass_frame({8'h02, 1'b1, ADDRESS_LLR_LO, 16'h0000}, {8'h01, 1'b1, ADDRESS_LLR_LO, 16'h0000},
               "write for node 2");

    // responses of other nodes, unchanged
    pass_frame(32'h8004_1234, 32'h8004_1234, "response");
    pass_frame(32'hC085_ABCD, 32'hC085_ABCD, "failed response");
    pass_frame(32'h9A7F_0001, 32'h9A7F_0001, "response with byte 0 bit 7 set");

    // unmapped addresses and read-only registers
    read_register(7'h01);
    read_register(7'h0B);
    read_register(7'h7F);
    write_register(7'h40, 16'h1234, applied);
    write_register(ADDRESS_ID, 16'h0000, applied);
    write_register(ADDRESS_CW_COUNT, 16'h5555, applied);
    write_register(ADDRESS_FAIL_COUNT, 16'hAAAA, applied);
    write_register(ADDRESS_FRAME_ERRORS, 16'hFFFF, applied);
    read_register(ADDRESS_ID);

    // unused bits, on writes that keep each register's value
    keep_write(ADDRESS_LLR_LO);
    keep_write(ADDRESS_LLR_HI);
    keep_write(ADDRESS_THRESH3);
    for (int a = int'(ADDRESS_LLR_LO); a <= int'(ADDRESS_THRESH3); a++) begin
      read_register(7'(a));
    end
  endtask

  task automatic keep_write(input logic [6:0] address);
    logic [7:0] status;
    logic [15:0] value;
    logic [15:0] data;
    bit dropped;
    bit near;
    ring_lock();
    data = register_model[address[3:0]] | ~register_mask(address);
    register_access(1'b1, address, data, 1'b0, status, value, dropped, near);
    ring_unlock();
    if (status !== 8'h80 || value !== (data & register_mask(address))) begin
      fail($sformatf("write of %04h to %s returns %02h %04h, expected 80 %04h", data, register_name(address), status,
                     value, data & register_mask(address)));
    end
  endtask

  // Host back-pressure across a fill: hs_ready stays low for 1,000 cycles,
  // until read 3 of codeword n+2 has waited for a slot and until codeword
  // n+1 has had time to decode, with nothing of codeword n sent. This is done
  // for every codeword but the last, so that each slot in turn waits decoded
  // behind the other, with long ingress gaps elsewhere. Each codeword of the
  // slots set keeps its hard decision in eight rows where its neighbours take
  // their best candidate, and the other way round, so a level-3 choice that
  // the other slot's label beats overwrite shows in the status.
  task automatic run_backpressure();
    valid_permille = 950;
    ready_permille = 900;
    sof_noise_permille = 10;
    config_delay_max = 100;
    gap_codeword = '{0, 2, 4};
    gap_word = '{300, 600, 0};
    gap_cycles = '{700, 900, 1200};
    fork
      config_writer();
    join_none
    for (int n = 0; n + 1 < codeword_limit; n++) begin
      automatic int waiting = n;
      fork
        egress_hold(waiting);
      join_none
    end
    wait_traffic_done();
  endtask

  // The hold for codeword n starts with the last row of codeword n-1 still in
  // the egress, so that the slot of codeword n-1 is free while nothing of
  // codeword n has left. Codeword 0 stops before its first word instead.
  task automatic egress_hold(input int n);
    longint start;
    int held;
    int next;
    int later;
    bit decoded;
    held = n == 0 ? 0 : n - 1;
    next = n + 1;
    later = n + 2;
    while (!(eg_codeword == held && (n == 0 || eg_word >= WORDS_OUT - 4)) && !run_finished) begin
      @(posedge clk);
    end
    if (run_finished) begin
      return;
    end
    ready_low = 1'b1;
    start = cycle;
    decoded = next >= codeword_limit;
    while (!(cycle - start >= 1000 && (later >= codeword_limit || read3_wait[later] >= 200) && decoded) &&
           cycle - start < HOLD_LIMIT) begin
      @(posedge clk);
      decoded = next >= codeword_limit ||
                (phase_seen[next][PHASE_DECODE] && cycle - arrival_cycle[next] >= DECODE_CYCLES);
    end
    ready_low = 1'b0;
    $display("hs_ready held low for %0d cycles at word %0d of codeword %0d; read 3 of codeword %0d waited %0d cycles",
             cycle - start, eg_word, held, later, later < MAX_CODEWORDS ? read3_wait[later] : 0);
    if (!decoded) begin
      fail($sformatf("codeword %0d had not had %0d cycles to decode when the hold for codeword %0d ended", next,
                     DECODE_CYCLES, n));
    end
  endtask

  // A long core reset first, in which ring accesses must fail. Then rst_n
  // alone for its minimum length while codeword 1 leaves and codeword 2
  // arrives. Codeword 2 arrives with non-reset register values, which the
  // reset must clear. Unchecked: the words of codeword 1 after the reset, and
  // ID reads that overlap the reset, which may pass or fail.
  task automatic run_reset_core();
    logic [7:0] status;
    logic [15:0] value;
    bit dropped;
    bit near;
    bit applied;
    int trigger_word;

    junk_before[1] = 2;
    valid_permille = 850;
    ready_permille = 700;
    hold_codeword = 2;
    while (core_low_edges < 200) begin
      @(posedge clk);
    end
    ring_lock();
    register_access(1'b0, ADDRESS_ID, 16'h0000, 1'b0, status, value, dropped, near);
    if (status !== 8'hC0) begin
      fail($sformatf("read of ID in core reset: response byte 0 is %02h, expected C0", status));
    end
    register_access(1'b1, ADDRESS_WEIGHT01, 16'h1234, 1'b0, status, value, dropped, near);
    if (status !== 8'hC0) begin
      fail($sformatf("write of WEIGHT01 in core reset: response byte 0 is %02h, expected C0", status));
    end
    ring_unlock();
    if (rst_n) begin
      fail("the bench's long core reset ended before its ring accesses did");
    end
    wait_core_settled();
    read_register(ADDRESS_WEIGHT01);

    fork
      config_writer();
    join_none
    while (!phase_seen[1][PHASE_DECODE]) begin
      @(posedge clk);
    end
    write_register(ADDRESS_LLR_LO, 16'h0123, applied);
    write_register(ADDRESS_LLR_HI, 16'h0456, applied);
    write_register(ADDRESS_WEIGHT01, 16'h3344, applied);
    write_register(ADDRESS_WEIGHT23, 16'h5566, applied);
    write_register(ADDRESS_THRESH12, 16'h7788, applied);
    write_register(ADDRESS_THRESH3, 16'h0099, applied);
    background_enable = 1'b1;
    fork
      background_reader(1'b0);
    join_none
    hold_codeword = MAX_CODEWORDS;

    trigger_word = 100 + draw(random_scenario, 500);
    while (!(in_active && in_codeword == 2 && in_word >= trigger_word && (eg_codeword == 1 || in_word >= 700))) begin
      @(posedge clk);
    end
    core_reset_request = CORE_RESET_CYCLES;
    while (rst_n) begin
      @(posedge clk);
    end
    wait_core_settled();
    stop_background();
    check_reset_registers();
    read_register(ADDRESS_ID);
    wait_traffic_done();
  endtask

  // rr_rst_n alone for its minimum length at each cycle of a frame in turn,
  // with the next access in the first cycle after the reset. Interrupted
  // writes go to the thresholds, kept below any clean row's reliability, so
  // every codeword is still checked. A write whose four bytes
  // were all sent may or may not have reached the core.
  task automatic run_reset_ring();
    logic [7:0] status;
    logic [15:0] value;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] response;
    logic [6:0] address;
    bit dropped;
    bit read_dropped;
    bit near;
    bit write;
    int length;
    string frame_kind;
    string outcome;

    valid_permille = 500;
    ready_permille = 600;
    fork
      config_writer();
    join_none
    while (!phase_seen[0][PHASE_READ1]) begin
      @(posedge clk);
    end

    ring_lock();
    register_access(1'b0, ADDRESS_ID, 16'h0000, 1'b0, status, value, dropped, near);
    ring_unlock();
    length = frame_length;
    $display("a ring frame takes %0d rr_clk cycles from its first byte to the last byte back", length);

    for (int k = 1; k <= length + 1; k++) begin
      write = k % 2 == 1;
      address = (k % 4 == 1) ? ADDRESS_THRESH12 : ADDRESS_THRESH3;
      ring_lock();
      old_value = register_model[address[3:0]];
      // thresholds stay below 32: a clean row's second candidate differs in
      // at least four strong positions, so no clean row becomes an erasure
      new_value = (old_value ^ 16'(1 + draw(random_ring, 30))) & register_mask(address) & 16'h1F1F;
      if (write) begin
        ring_transfer({8'h00, 1'b1, address, new_value}, k, response, dropped);
      end else begin
        ring_transfer({8'h00, 1'b0, ADDRESS_ID, 16'h0000}, k, response, dropped);
      end
      if (!dropped && response !== (write ? {8'h80, 1'b1, address, new_value} : {8'h80, 1'b0, ADDRESS_ID, ID_VALUE}))
      begin
        fail($sformatf("frame before the ring reset at step %0d returned %08h", k, response));
      end

      // next access queued now, so that it goes out in the first cycle after the reset
      while (ring_reset_countdown > 0) begin
        @(posedge rr_clk);
      end
      if (!write) begin
        address = ADDRESS_THRESH12;
      end
      register_access(1'b0, address, 16'h0000, 1'b0, status, value, read_dropped, near);
      ring_unlock();
      if (rr_rst_n !== 1'b1 || frame_start_ns - ring_reset_rise_ns > 2.0 * ring_half_ns + 0.5) begin
        fail($sformatf("the access after the ring reset at step %0d did not start in the first cycle", k));
      end

      frame_kind = write ? {"write of ", register_name(address)} : "read of ID";
      if (!dropped) begin
        outcome = "completed";
        if (write) begin
          register_model[address[3:0]] = new_value;
        end
      end else if (dropped_bytes_sent < 4) begin
        outcome = $sformatf("dropped after %0d bytes", dropped_bytes_sent);
      end else if (!write) begin
        outcome = "dropped after its last byte";
      end else if (status === 8'h80 && value === new_value) begin
        outcome = "dropped, reached the core";
        register_model[address[3:0]] = new_value;
      end else begin
        outcome = "dropped, did not reach the core";
      end
      if (status !== 8'h80 || value !== register_model[address[3:0]]) begin
        fail($sformatf("after the ring reset at step %0d of a %s, %s reads %02h %04h, expected 80 %04h", k,
                       frame_kind, register_name(address), status, value, register_model[address[3:0]]));
      end
      $display("ring reset at step %0d of a %s: %s", k, frame_kind, outcome);
    end
    wait_traffic_done();
  endtask

  // Both resets together at their minimum lengths, at the start and again at
  // a random point while codeword 1 or 2 arrives, with an ID read in flight
  // or about to start. The core leaves reset before the ring does, so the
  // first access after the ring reset must succeed. Unchecked: codewords that
  // had arrived but not left, and ID reads that overlap the resets.
  task automatic run_reset_both();
    logic [7:0] status;
    logic [15:0] value;
    bit dropped;
    bit near;
    int trigger_codeword;
    int trigger_word;

    valid_permille = 800;
    ready_permille = 700;
    ring_gap_permille = 200;
    fork
      config_writer();
    join_none
    background_enable = 1'b1;
    fork
      background_reader(1'b1);
    join_none

    trigger_codeword = 1 + draw(random_scenario, 2);
    trigger_word = draw(random_scenario, WORDS_IN);
    while (!(in_active && in_codeword == trigger_codeword && in_word >= trigger_word)) begin
      @(posedge clk);
    end
    ring_reset_with_core = 1'b1;
    core_reset_request = CORE_RESET_CYCLES;
    while (rst_n) begin
      @(posedge clk);
    end
    background_enable = 1'b0;
    while (rr_rst_n) begin
      @(posedge rr_clk);
    end
    stop_background();

    ring_lock();
    register_access(1'b0, ADDRESS_ID, 16'h0000, 1'b0, status, value, dropped, near);
    ring_unlock();
    if (status !== 8'h80 || value !== ID_VALUE) begin
      fail($sformatf("first read of ID after both resets returns %02h %04h, expected 80 %04h", status, value,
                     ID_VALUE));
    end
    $display("first access after both resets started %0.1f ns after rr_rst_n rose", frame_start_ns - ring_reset_rise_ns);
    wait_core_settled();
    check_reset_registers();
    wait_traffic_done();
  endtask

  // watchdog

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      @(posedge clk);
      if (cycle - progress_cycle > longint'(STALL_LIMIT)) begin
        abort($sformatf("no transfer on any port for %0d cycles (ingress codeword %0d word %0d, egress codeword %0d word %0d)",
                        STALL_LIMIT, in_codeword, in_word, eg_codeword, eg_word));
      end
      if (cycle > cycle_limit) begin
        abort($sformatf("run still going after %0d cycles", cycle_limit));
      end
    end
  end

  initial begin : main
    setup();
    if (test_name == "reset_core") begin
      core_reset_target = 600;
    end
    clocks_on = 1'b1;
    case (test_name)
      "clean": run_clean();
      "workload": run_workload();
      "levels", "novalid", "uncorrectable", "ties", "overflow": run_vectors();
      "ring": run_ring();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

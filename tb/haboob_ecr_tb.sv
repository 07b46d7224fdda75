// Self-checking top-level testbench of haboob_ecr
module haboob_ecr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TICK_CYCLES = 12;
  localparam int DELAY_CYCLES = 67200;
  localparam int USEFUL_SAMPLES = 2048;
  localparam int FRAMING_LIMIT_CYCLES = 80000;
  localparam int MAX_LINES = 1 << 17;
  localparam int MAX_TICKS = 1 << 17;
  localparam int EDGE_RING = 1 << 17;
  localparam int MAX_TAPS = 64;
  localparam int MAX_SYMBOLS = 1024;
  localparam int CORRELATION_LENGTH = 256;

  // The equalizer reads a weight word every fourth cycle of its pass, the
  // first one this many cycles after the edge of the symbol's last useful
  // sample. It is the timetable's 19,800 cycles from symbol_stored, measured
  // on the RTL.
  localparam int FIRST_WEIGHT_READ_CYCLES = 19808;
  localparam int WEIGHT_READ_CYCLES = 4;

  localparam real OSC_B_PERIOD_NS = 10.416667;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real MIN_PHASE_NS = 4.5;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real WATCHDOG_NS = 6.0e6;

  // A low phase this long is no oscillator phase, so the core clock is
  // between two sources and the next rising edge is the new clock's first.
  localparam real SWITCH_GAP_NS = 7.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BANDWIDTH = 12'h004;
  localparam logic [11:0] ADDR_CANCELLER = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4543_5201;
  localparam logic [31:0] CANCELLER_RESET = 32'h0000_1001;
  localparam logic [31:0] CANCELLER_OTHER = 32'h0000_0A00;
  localparam logic [31:0] CANCELLER_FIELDS = 32'h0000_1F01;
  localparam int BUSY_BIT = 8;
  localparam int CORE_ACCESS_WAITS_MIN = 4;
  localparam int CORE_ACCESS_WAITS_MAX = 5;

  localparam logic [31:0] PILOT_LOCK = 32'h1;
  localparam logic [31:0] HISTORY_COMPLETE = 32'h2;
  localparam logic [31:0] TX_ACTIVE = 32'h4;
  localparam logic [31:0] RX_FRAMED = 32'h8;
  localparam logic [31:0] SHORT_SYMBOL = 32'h100;
  localparam int SHORT_SYMBOL_BIT = 8;

  // Stimulus bits 27 to 0 are the case's (valid, start, guard, I, Q). The
  // bench sets bit 28 on a symbol start that falls in a guard, which the
  // framer must ignore, so no output symbol may start from it.
  localparam int IGNORED_START_BIT = 28;

  // Ports
  logic        osc_a_clk;
  logic        osc_b_clk;
  logic        core_rst_n;
  logic        rx_clk;
  logic        rx_valid;
  logic        rx_sym_start;
  logic [1:0]  rx_guard;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic        tx_clk;
  logic        tx_valid;
  logic        tx_sym_start;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic        pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  haboob_ecr dut (
    .osc_a_clk    (osc_a_clk),
    .osc_b_clk    (osc_b_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk       (rx_clk),
    .rx_valid     (rx_valid),
    .rx_sym_start (rx_sym_start),
    .rx_guard     (rx_guard),
    .rx_i         (rx_i),
    .rx_q         (rx_q),
    .tx_clk       (tx_clk),
    .tx_valid     (tx_valid),
    .tx_sym_start (tx_sym_start),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .pclk         (pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string test_name;
  string case_root;
  real   osc_a_period_ns;
  int    error_count = 0;
  int    error_limit;
  bit    scan_clock_on = 1'b0;
  event  scan_clock_start;
  bit    osc_a_hold = 1'b0;
  bit    osc_b_hold = 1'b0;
  int    cycle = 0;
  real   core_edge_ns = 0.0;
  real   pclk_edge_ns = 0.0;
  int    tick_count;
  int    compared_count;
  int    valid_count;
  real   shortest_phase_ns;

  // Run control
  initial begin
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 10;
    if (!$value$plusargs("period_ns=%f", osc_a_period_ns))
      osc_a_period_ns = 9.114583;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime);
    error_count++;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic fail_now(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime);
    $finish;
  endtask

  task automatic finish_run();
    $display("run %s: %0d core cycles, %0d ticks, %0d output samples compared, %0d valid, shortest clock phase %0.3f ns",
             test_name, cycle, tick_count, compared_count, valid_count, shortest_phase_ns);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // Clocks
  initial begin
    osc_a_clk = 1'b0;
    #0.8;
    forever begin
      while (!osc_a_hold || osc_a_clk) begin
        #(osc_a_period_ns / 2.0);
        osc_a_clk = ~osc_a_clk;
      end
      wait (!osc_a_hold);
    end
  end

  initial begin
    osc_b_clk = 1'b0;
    #2.3;
    forever begin
      while (!osc_b_hold || osc_b_clk) begin
        #(OSC_B_PERIOD_NS / 2.0);
        osc_b_clk = ~osc_b_clk;
      end
      wait (!osc_b_hold);
    end
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge pclk)
    pclk_edge_ns = $realtime;

  initial begin
    scan_clk = 1'b0;
    @(scan_clock_start);
    while (scan_clock_on || scan_clk) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail_now("watchdog: run did not finish");
  end

  // Exported clock phases
  bit  phase_check_on = 1'b0;
  real rx_clk_edge_ns;
  real tx_clk_edge_ns;

  initial begin
    phase_check_on = 1'b0;
    shortest_phase_ns = 1.0e9;
    rx_clk_edge_ns = -1.0;
    tx_clk_edge_ns = -1.0;
  end

  task automatic check_phase(input bit transmit_side, input bit level, input real phase_ns);
    if (phase_ns < shortest_phase_ns)
      shortest_phase_ns = phase_ns;
    if (phase_ns < MIN_PHASE_NS) begin
      if (level)
        fail($sformatf("%s_clk low phase of %0.3f ns", transmit_side ? "tx" : "rx", phase_ns));
      else
        fail($sformatf("%s_clk high phase of %0.3f ns", transmit_side ? "tx" : "rx", phase_ns));
    end
  endtask

  always @(rx_clk) begin
    if (phase_check_on && rx_clk_edge_ns >= 0.0)
      check_phase(1'b0, rx_clk, $realtime - rx_clk_edge_ns);
    rx_clk_edge_ns = $realtime;
  end

  always @(tx_clk) begin
    if (phase_check_on && tx_clk_edge_ns >= 0.0)
      check_phase(1'b1, tx_clk, $realtime - tx_clk_edge_ns);
    tx_clk_edge_ns = $realtime;
  end

  task automatic phase_check_restart();
    rx_clk_edge_ns = -1.0;
    tx_clk_edge_ns = -1.0;
    phase_check_on = 1'b1;
  endtask

  // Core reset state for the SRAM macro model
  bit core_reset_released = 1'b0;

  always @(core_rst_n) begin
    if (core_rst_n)
      core_reset_released = 1'b1;
    haboob_ecr_tb_pkg::core_reset_held = !core_rst_n && core_reset_released;
    haboob_ecr_tb_pkg::core_reset_time = $realtime;
  end

  // Case files
  logic [31:0] stimulus [MAX_LINES];
  logic [31:0] expected [MAX_LINES];
  logic [31:0] coupling [MAX_TAPS + 2];
  int stimulus_count;
  int presented_count;
  int expected_count;
  int coupling_delay;
  int coupling_taps;
  int expected_first_valid;
  logic [31:0] canceller_setting [1];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "coupling.hex"}) ||
        !file_exists({folder, "expected.hex"}))
      fail_now($sformatf("case %s is incomplete or missing under %s", name, case_root));
    for (int n = 0; n < MAX_LINES; n++) begin
      stimulus[n] = '1;
      expected[n] = '1;
    end
    for (int n = 0; n < MAX_TAPS + 2; n++)
      coupling[n] = '0;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "coupling.hex"}, coupling);
    canceller_setting[0] = CANCELLER_RESET;
    if (file_exists({folder, "canceller.hex"}))
      $readmemh({folder, "canceller.hex"}, canceller_setting);
    stimulus_count = 0;
    while (stimulus_count < MAX_LINES && stimulus[stimulus_count] != '1)
      stimulus_count++;
    presented_count = stimulus_count;
    expected_count = 0;
    while (expected_count < MAX_LINES && expected[expected_count] != '1)
      expected_count++;
    expected_first_valid = -1;
    for (int n = expected_count - 1; n >= 0; n--)
      if (expected[n][25])
        expected_first_valid = n;
    coupling_delay = int'(coupling[0]);
    coupling_taps = int'(coupling[1]);
    if (stimulus_count == 0 || expected_count == 0)
      fail_now($sformatf("case %s has an empty stimulus or expected file", name));
    if (coupling_taps < 0 || coupling_taps > MAX_TAPS)
      fail_now($sformatf("case %s has %0d coupling taps", name, coupling_taps));
    if (coupling_taps > 0 && coupling_delay < 1)
      fail_now($sformatf("case %s couples with a delay of %0d ticks; the front end needs at least 1", name,
                         coupling_delay));
    $display("case %s: %0d input ticks, %0d output ticks, first valid output at tick %0d, coupling %0d taps after %0d ticks",
             name, stimulus_count, expected_count, expected_first_valid, coupling_taps, coupling_delay);
  endtask

  function automatic int guard_samples(input logic [1:0] guard);
    return 64 << guard;
  endfunction

  function automatic int symbol_cycles(input logic [1:0] guard);
    return TICK_CYCLES * (USEFUL_SAMPLES + guard_samples(guard));
  endfunction

  function automatic int stored_symbols_in_case();
    int count;
    count = 0;
    for (int n = 0; n < stimulus_count; n++)
      if (stimulus[n][27] && stimulus[n][26] && n + guard_samples(stimulus[n][25:24]) + USEFUL_SAMPLES <= stimulus_count)
        count++;
    return count;
  endfunction

  function automatic int last_useful_line(input int start_line);
    return start_line + guard_samples(stimulus[start_line][25:24]) + USEFUL_SAMPLES - 1;
  endfunction

  function automatic int next_symbol_line(input int from_line);
    for (int n = from_line; n < stimulus_count; n++)
      if (stimulus[n][27] && stimulus[n][26])
        return n;
    return stimulus_count;
  endfunction

  // Tick schedule and receive driver
  event tick_presented;
  bit  ticks_on = 1'b0;
  int  next_tick_edge;
  int  stimulus_line;
  bit  resync_armed = 1'b0;
  int  resync_offset;
  int  resync_line;
  int  resync_tick;
  int  new_clock_edge;
  real gap_start_ns;
  real gap_ns;
  int  symbol_ticks [MAX_SYMBOLS];
  int  symbol_count;
  logic [31:0] noise_state;
  int  tick_edge [MAX_TICKS];
  logic [11:0] input_i [MAX_TICKS];
  logic [11:0] input_q [MAX_TICKS];
  logic [1:0]  input_guard [MAX_TICKS];
  logic [11:0] output_i [MAX_TICKS];
  logic [11:0] output_q [MAX_TICKS];
  bit  output_valid [MAX_TICKS];
  bit  output_start [MAX_TICKS];

  int  edge_stamp [EDGE_RING];
  bit  edge_sample [EDGE_RING];
  bit  edge_symbol [EDGE_RING];
  int  edge_tick [EDGE_RING];

  initial begin
    cycle = 0;
    ticks_on = 1'b0;
    next_tick_edge = 0;
    tick_count = 0;
    stimulus_line = 0;
    resync_armed = 1'b0;
    resync_offset = 0;
    resync_line = 0;
    resync_tick = -1;
    new_clock_edge = -1;
    symbol_count = 0;
    noise_state = 32'h1d87_2b41;
    for (int n = 0; n < EDGE_RING; n++) begin
      edge_stamp[n] = -1;
      edge_sample[n] = 1'b0;
      edge_symbol[n] = 1'b0;
      edge_tick[n] = -1;
    end
    for (int n = 0; n < MAX_TICKS; n++) begin
      tick_edge[n] = -1;
      output_valid[n] = 1'b0;
      output_start[n] = 1'b0;
      output_i[n] = '0;
      output_q[n] = '0;
    end
  end

  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [11:0] saturate12(input longint value);
    if (value > 2047)
      return 12'sd2047;
    if (value < -2048)
      return -12'sd2048;
    return value[11:0];
  endfunction

  // Between samples the rx inputs carry junk, since the design must read
  // them only with rx_valid.
  task automatic drive_idle();
    logic [31:0] junk;
    junk = next_noise();
    rx_valid = 1'b0;
    rx_sym_start = junk[31];
    rx_guard = junk[29:28];
    rx_i = junk[23:12];
    rx_q = junk[11:0];
  endtask

  task automatic record_edge(input int edge_number, input bit sample, input bit symbol, input int tick);
    int slot;
    slot = edge_number % EDGE_RING;
    edge_stamp[slot] = edge_number;
    edge_sample[slot] = sample;
    edge_symbol[slot] = symbol;
    edge_tick[slot] = tick;
  endtask

  task automatic present_tick(input int edge_number);
    int g;
    logic [31:0] word;
    bit valid;
    bit symbol;
    longint sum_i;
    longint sum_q;
    longint tap_i;
    longint tap_q;
    longint sample_i;
    longint sample_q;
    int j;

    g = tick_count;
    if (g >= MAX_TICKS)
      fail_now("tick record full");
    word = stimulus_line < presented_count ? stimulus[stimulus_line] : 32'h0;
    stimulus_line++;
    valid = word[27];
    symbol = word[27] & word[26] & !word[IGNORED_START_BIT];

    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < coupling_taps; k++) begin
      j = g - coupling_delay - k;
      if (j >= 0 && output_valid[j]) begin
        tap_i = longint'($signed(coupling[k + 2][31:16]));
        tap_q = longint'($signed(coupling[k + 2][15:0]));
        sum_i += tap_i * longint'($signed(output_i[j])) - tap_q * longint'($signed(output_q[j]));
        sum_q += tap_i * longint'($signed(output_q[j])) + tap_q * longint'($signed(output_i[j]));
      end
    end
    sample_i = longint'($signed(word[23:12])) + ((sum_i + 16384) >>> 15);
    sample_q = longint'($signed(word[11:0])) + ((sum_q + 16384) >>> 15);

    if (valid) begin
      rx_valid = 1'b1;
      rx_sym_start = word[26];
      rx_guard = word[25:24];
      rx_i = saturate12(sample_i);
      rx_q = saturate12(sample_q);
    end else begin
      drive_idle();
    end

    tick_edge[g] = edge_number;
    input_i[g] = word[23:12];
    input_q[g] = word[11:0];
    input_guard[g] = word[25:24];
    output_valid[g] = 1'b0;
    output_start[g] = 1'b0;
    output_i[g] = '0;
    output_q[g] = '0;
    if (symbol && symbol_count < MAX_SYMBOLS) begin
      symbol_ticks[symbol_count] = g;
      symbol_count++;
    end
    record_edge(edge_number, valid, symbol, g);
    tick_count++;
    next_tick_edge += TICK_CYCLES;
    -> tick_presented;
  endtask

  task automatic drive_next_edge(input int edge_number);
    if (ticks_on && edge_number == next_tick_edge) begin
      present_tick(edge_number);
    end else begin
      drive_idle();
      record_edge(edge_number, 1'b0, 1'b0, -1);
    end
  endtask

  // After a switch command the first rising edge of the new clock is
  // recognised by the gap before it, and the next symbol is presented
  // resync_offset edges into the new clock.
  task automatic wait_core_edge();
    bit gap;
    if (!resync_armed) begin
      @(posedge rx_clk);
    end else begin
      @(negedge rx_clk);
      gap_start_ns = $realtime;
      gap = 1'b0;
      fork
        @(posedge rx_clk);
        begin
          #(SWITCH_GAP_NS);
          gap = 1'b1;
        end
      join_any
      disable fork;
      if (gap) begin
        resync_armed = 1'b0;
        new_clock_edge = cycle + 1;
        resync_tick = tick_count;
        stimulus_line = resync_line;
        next_tick_edge = new_clock_edge + resync_offset;
        ticks_on = 1'b1;
        drive_next_edge(cycle + 1);
        @(posedge rx_clk);
        gap_ns = $realtime - gap_start_ns;
      end
    end
    cycle++;
    core_edge_ns = $realtime;
  endtask

  initial begin
    rx_valid = 1'b0;
    rx_sym_start = 1'b0;
    rx_guard = '0;
    rx_i = '0;
    rx_q = '0;
    forever begin
      wait_core_edge();
      if (ticks_on && cycle + 1 == next_tick_edge) begin
        #(DRIVE_DELAY_NS);
        present_tick(cycle + 1);
      end else begin
        record_edge(cycle + 1, 1'b0, 1'b0, -1);
        if (rx_valid) begin
          #(DRIVE_DELAY_NS);
          drive_idle();
        end
      end
    end
  end

  task automatic start_ticks(input int first_line);
    next_tick_edge = cycle + TICK_CYCLES;
    stimulus_line = first_line;
    ticks_on = 1'b1;
  endtask

  task automatic wait_tick(input int g);
    while (tick_count < g)
      @(tick_presented);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  // Transmit monitor
  bit  checks_on = 1'b0;
  bit  strict_ticks;
  bit  pairing_on;
  int  compare_low;
  int  compare_high;
  int  compare_base;
  int  idle_low;
  int  idle_high;
  int  first_valid_edge;
  int  last_valid_edge;
  bit  resume_watch;
  int  resume_edge;
  int  resume_tick;
  int  pair_tick;
  real latency_worst;
  int  paired_count;

  initial begin
    checks_on = 1'b0;
    strict_ticks = 1'b0;
    pairing_on = 1'b0;
    compare_low = 0;
    compare_high = 0;
    compare_base = 0;
    idle_low = 0;
    idle_high = 0;
    compared_count = 0;
    valid_count = 0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    resume_watch = 1'b0;
    resume_edge = -1;
    resume_tick = -1;
    pair_tick = -1;
    latency_worst = 0.0;
    paired_count = 0;
  end

  task automatic compare_output(input int g);
    logic [25:0] seen;
    logic [25:0] wanted;
    seen = {tx_valid, tx_sym_start, tx_i, tx_q};
    wanted = expected[g - compare_base][25:0];
    compared_count++;
    if (seen !== wanted)
      fail($sformatf("output tick %0d: got valid %0b start %0b i %0d q %0d, expected valid %0b start %0b i %0d q %0d",
                     g - compare_base, seen[25], seen[24], $signed(seen[23:12]), $signed(seen[11:0]),
                     wanted[25], wanted[24], $signed(wanted[23:12]), $signed(wanted[11:0])));
  endtask

  // Pair an output symbol with the input symbol whose main signal it
  // correlates with best, then measure the delay between the two in cycles.
  task automatic pair_symbol(input int g_out);
    longint re;
    longint im;
    real power_out;
    real power_in;
    real score;
    real best_score;
    int best;
    int s;
    int delay;
    real latency;
    best = -1;
    best_score = 0.0;
    power_out = 0.0;
    for (int n = 0; n < CORRELATION_LENGTH; n++)
      power_out += real'($signed(output_i[g_out + n])) ** 2 + real'($signed(output_q[g_out + n])) ** 2;
    for (int k = 0; k < symbol_count; k++) begin
      s = symbol_ticks[k];
      if (s + CORRELATION_LENGTH <= tick_count && s < g_out) begin
        re = 0;
        im = 0;
        power_in = 0.0;
        for (int n = 0; n < CORRELATION_LENGTH; n++) begin
          re += longint'($signed(output_i[g_out + n])) * longint'($signed(input_i[s + n])) +
                longint'($signed(output_q[g_out + n])) * longint'($signed(input_q[s + n]));
          im += longint'($signed(output_q[g_out + n])) * longint'($signed(input_i[s + n])) -
                longint'($signed(output_i[g_out + n])) * longint'($signed(input_q[s + n]));
          power_in += real'($signed(input_i[s + n])) ** 2 + real'($signed(input_q[s + n])) ** 2;
        end
        score = (real'(re) ** 2 + real'(im) ** 2) / (power_out * power_in + 1.0);
        if (score > best_score) begin
          best_score = score;
          best = s;
        end
      end
    end
    if (best < 0 || best_score < 0.25) begin
      fail($sformatf("output symbol at tick %0d matches no input symbol (best score %0.3f)", g_out, best_score));
      return;
    end
    delay = tick_edge[g_out] - tick_edge[best];
    latency = real'(delay) / real'(symbol_cycles(input_guard[best]));
    paired_count++;
    if (latency > latency_worst)
      latency_worst = latency;
    $display("output symbol at tick %0d is input symbol at tick %0d (score %0.3f): delay %0d cycles, %0.3f symbol periods",
             g_out, best, best_score, delay, latency);
    if (delay != DELAY_CYCLES)
      fail($sformatf("output symbol delay %0d cycles, specified %0d", delay, DELAY_CYCLES));
  endtask

  task automatic check_transmit(input int edge_number);
    int back;
    int slot;
    int g;
    bit complete;

    if (!checks_on)
      return;

    if (!core_rst_n && tx_valid)
      fail("tx_valid high during core reset");

    if (tx_valid) begin
      back = edge_number - DELAY_CYCLES;
      slot = back % EDGE_RING;
      if (back <= 0 || edge_stamp[slot] != back || !edge_sample[slot])
        fail($sformatf("tx_valid at edge %0d with no input sample %0d cycles earlier", edge_number, DELAY_CYCLES));
      else if (tx_sym_start != edge_symbol[slot])
        fail($sformatf("tx_sym_start %0b at edge %0d, rx_sym_start %0b %0d cycles earlier", tx_sym_start, edge_number,
                       edge_symbol[slot], DELAY_CYCLES));
      valid_count++;
      if (first_valid_edge < 0)
        first_valid_edge = edge_number;
      last_valid_edge = edge_number;
      if (resume_watch) begin
        resume_watch = 1'b0;
        resume_edge = edge_number;
      end
    end

    slot = edge_number % EDGE_RING;
    g = edge_stamp[slot] == edge_number ? edge_tick[slot] : -1;
    if (g < 0) begin
      if (strict_ticks && tx_valid)
        fail($sformatf("tx_valid high at edge %0d between ticks", edge_number));
      return;
    end

    output_start[g] = tx_sym_start;
    if (tx_valid) begin
      output_valid[g] = 1'b1;
      output_i[g] = tx_i;
      output_q[g] = tx_q;
      if (resume_edge == edge_number)
        resume_tick = g;
    end

    if (g >= compare_low && g < compare_high && g - compare_base < expected_count)
      compare_output(g);
    if (g >= idle_low && g < idle_high && tx_valid)
      fail($sformatf("tx_valid high at output tick %0d while the datapath must be idle", g));

    if (pairing_on) begin
      if (tx_valid && tx_sym_start)
        pair_tick = g;
      if (pair_tick >= 0 && g == pair_tick + CORRELATION_LENGTH - 1) begin
        complete = 1'b1;
        for (int n = 0; n < CORRELATION_LENGTH; n++)
          complete &= output_valid[pair_tick + n];
        if (complete)
          pair_symbol(pair_tick);
        pair_tick = -1;
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge tx_clk);
      check_transmit(cycle + 1);
    end
  end

  // Core clock watchdog
  initial begin
    int last_cycle;
    last_cycle = 0;
    forever begin
      #5000.0;
      if (checks_on && cycle == last_cycle)
        fail_now("core clock stopped for 5 us");
      last_cycle = cycle;
    end
  end

  // APB master
  int apb_waits;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // With aligned set, the caller is just past a pclk rising edge and the
  // setup phase starts at once, so the next edge samples it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, input bit aligned = 1'b0);
    int waits;
    if (!aligned) begin
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'h0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 1000)
        fail_now($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_waits = waits;
    if (waits > 0 && !aligned && address != ADDR_CANCELLER && address != ADDR_STATUS)
      fail($sformatf("APB access to 0x%03h took %0d wait states, the register file has none", address, waits));
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_wanted = 1'b0,
                           input bit aligned = 1'b0);
    logic [31:0] ignored;
    bit error;
    apb_transfer(1'b1, address, data, ignored, error, aligned);
    if (error != error_wanted)
      fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %0b, expected %0b", data, address, error, error_wanted));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_wanted = 1'b0,
                          input bit aligned = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error, aligned);
    if (error != error_wanted)
      fail($sformatf("APB read of 0x%03h: pslverr %0b, expected %0b", address, error, error_wanted));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                                input string what, input bit aligned = 1'b0);
    logic [31:0] data;
    apb_read(address, data, 1'b0, aligned);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     wanted, mask));
  endtask

  // Clock period of the exported core clock
  task automatic check_period(input real wanted_ns, input string what);
    real start_ns;
    real period_ns;
    @(posedge rx_clk);
    start_ns = $realtime;
    repeat (16) @(posedge rx_clk);
    period_ns = ($realtime - start_ns) / 16.0;
    $display("rx_clk period %0.4f ns %s", period_ns, what);
    if (period_ns < wanted_ns * 0.995 || period_ns > wanted_ns * 1.005)
      fail($sformatf("rx_clk period %0.4f ns %s, expected %0.4f ns", period_ns, what, wanted_ns));
  endtask

  // Sequences shared by the runs
  task automatic power_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_idle();
    #200.0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    phase_check_restart();
    wait_cycles(16);
    checks_on = 1'b1;
  endtask

  // The oscillator that the core does not use is stopped low until the run
  // needs it again, because each of its edges costs as much simulation time
  // as a core edge. Clearing its hold restarts it half a period later.
  task automatic stop_unused_oscillator(input bit plan);
    if (plan)
      osc_a_hold = 1'b1;
    else
      osc_b_hold = 1'b1;
  endtask

  task automatic wait_not_busy(input bit plan, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_BANDWIDTH, data);
      polls++;
      if (polls > 200)
        fail_now($sformatf("BANDWIDTH stays BUSY %s", what));
    end while (data[BUSY_BIT]);
    if (data[0] != plan)
      fail($sformatf("BANDWIDTH reads plan %0b %s, expected %0b", data[0], what, plan));
  endtask

  task automatic select_plan(input bit plan);
    apb_write(ADDR_BANDWIDTH, {31'h0, plan});
    wait_not_busy(plan, "after the plan selection");
    check_period(plan ? OSC_B_PERIOD_NS : osc_a_period_ns, "after the plan selection");
  endtask

  task automatic compare_whole_case();
    compare_low = 0;
    compare_high = MAX_TICKS;
    strict_ticks = 1'b1;
  endtask

  task automatic wait_case_end(input int last_tick);
    wait_tick(last_tick);
    wait_cycles(2 * TICK_CYCLES);
  endtask

  function automatic int case_length();
    return stimulus_count > expected_count ? stimulus_count : expected_count;
  endfunction

  // Reads SYMBOL_COUNT after a symbol start and again once that symbol is
  // stored, which must be one later and within the framing limit.
  task automatic check_framing(input int start_tick, input int first_edge, input string what);
    logic [31:0] data;
    int count_before;
    int count_after;
    wait_tick(start_tick + 2);
    apb_read(ADDR_STATUS, data);
    if (!data[3])
      fail($sformatf("STATUS.RX_FRAMED low after the first symbol start %s", what));
    if (data[SHORT_SYMBOL_BIT])
      fail($sformatf("STATUS.SHORT_SYMBOL high after the first symbol start %s", what));
    count_before = int'(data[31:16]);
    wait_tick(start_tick + guard_samples(input_guard[start_tick]) + USEFUL_SAMPLES + 1);
    wait_cycles(TICK_CYCLES);
    apb_read(ADDR_STATUS, data);
    count_after = int'(data[31:16]);
    if (data[SHORT_SYMBOL_BIT])
      fail($sformatf("STATUS.SHORT_SYMBOL high once the first symbol is stored %s", what));
    if (count_after != (count_before + 1) % 65536)
      fail($sformatf("SYMBOL_COUNT went from %0d to %0d over the first symbol %s", count_before, count_after, what));
    if (cycle - first_edge > FRAMING_LIMIT_CYCLES)
      fail($sformatf("symbol stored %0d cycles %s", cycle - first_edge, what));
    $display("framed %s: SYMBOL_COUNT %0d to %0d within %0d cycles", what, count_before, count_after,
             cycle - first_edge);
  endtask

  // Traffic built from the case's own symbols
  int tail_line;
  int tail_source;

  function automatic int symbol_line(input int index);
    int line;
    line = next_symbol_line(0);
    for (int k = 0; k < index; k++)
      line = next_symbol_line(line + 1);
    return line;
  endfunction

  function automatic logic [1:0] line_guard(input int line);
    return stimulus[line][25:24];
  endfunction

  function automatic int case_symbol_length(input int index);
    return next_symbol_line(symbol_line(index) + 1) - symbol_line(index);
  endfunction

  // Length of a symbol of guard current whose successor, of guard next,
  // begins its useful part after useful samples of the current one
  function automatic int symbol_length(input logic [1:0] current, input logic [1:0] next, input int useful);
    return useful + guard_samples(current) - guard_samples(next);
  endfunction

  // Tick of a line ahead of the driver, while the ticks run without a break
  function automatic int line_tick(input int line);
    return tick_count + line - stimulus_line;
  endfunction

  // Lines from line on are rewritten, and lines between the old end of the
  // traffic and line carry no sample.
  task automatic open_tail(input int line);
    if (line <= stimulus_line + 1 || line >= MAX_LINES)
      fail_now($sformatf("traffic cannot be rewritten from line %0d with the driver at line %0d", line, stimulus_line));
    for (int n = presented_count; n < line; n++)
      stimulus[n] = 32'h0;
    tail_line = line;
    presented_count = line;
  endtask

  // Appends length lines of the case symbol starting at source. A symbol
  // longer than the source runs on into the next case symbol without its
  // start.
  task automatic put_symbol(input int source, input int length);
    logic [31:0] word;
    if (!stimulus[source][27] || !stimulus[source][26])
      fail_now($sformatf("line %0d starts no symbol", source));
    if (source + length > stimulus_count || tail_line + length > MAX_LINES)
      fail_now($sformatf("%0d lines from line %0d do not fit", length, source));
    for (int n = 0; n < length; n++) begin
      word = stimulus[source + n];
      if (n > 0)
        word[26] = 1'b0;
      stimulus[tail_line + n] = word;
    end
    tail_line += length;
    tail_source = source + length;
    presented_count = tail_line;
  endtask

  task automatic extend_symbol(input int count);
    logic [31:0] word;
    for (int n = 0; n < count; n++) begin
      word = stimulus[tail_source + n];
      word[26] = 1'b0;
      stimulus[tail_line + n] = word;
    end
    tail_line += count;
    tail_source += count;
    presented_count = tail_line;
  endtask

  function automatic int case_symbol_count();
    int count;
    count = 0;
    for (int line = next_symbol_line(0); line < stimulus_count; line = next_symbol_line(line + 1))
      count++;
    return count;
  endfunction

  // The symbol after the case's last one is the first whose symbol number
  // has the next pilot phase.
  function automatic int following_symbol(input int index);
    return index + 1 < case_symbol_count() ? index + 1 : case_symbol_count() % 4;
  endfunction

  // Appends the first lines of case symbol index with its guard replaced by
  // guard. The new guard is copied from the end of the useful part, as a flat
  // channel would deliver it.
  task automatic put_guarded_symbol(input int index, input logic [1:0] guard, input int lines);
    int useful_line;
    int length;
    logic [31:0] word;
    useful_line = symbol_line(index) + guard_samples(line_guard(symbol_line(index)));
    length = guard_samples(guard);
    if (lines > length + USEFUL_SAMPLES || tail_line + lines > MAX_LINES)
      fail_now($sformatf("%0d lines of case symbol %0d do not fit", lines, index));
    for (int n = 0; n < lines; n++) begin
      word = n < length ? stimulus[useful_line + USEFUL_SAMPLES - length + n] : stimulus[useful_line + n - length];
      word[IGNORED_START_BIT] = 1'b0;
      word[27] = 1'b1;
      word[26] = n == 0;
      word[25:24] = guard;
      stimulus[tail_line + n] = word;
    end
    tail_line += lines;
    presented_count = tail_line;
  endtask

  // Symbols of the early-start checks, in traffic order. A dropped symbol is
  // a short or merged one, or one muted while the pilot history fills, and
  // its playout slot must stay empty.
  int          plan_line [$];
  int          plan_lines [$];
  logic [1:0]  plan_guard [$];
  bit          plan_dropped [$];
  string       plan_name [$];

  task automatic plan_symbol(input int index, input logic [1:0] guard, input int lines, input string name);
    plan_line.push_back(tail_line);
    plan_lines.push_back(lines);
    plan_guard.push_back(guard);
    plan_dropped.push_back(lines < guard_samples(guard) + USEFUL_SAMPLES);
    plan_name.push_back(name);
    put_guarded_symbol(index, guard, lines);
  endtask

  // A complete symbol, and a short one whose store comes early samples
  // before a complete symbol's would, with the next symbol's guard next_guard
  task automatic plan_complete(input int index, input logic [1:0] guard, input string name);
    plan_symbol(index, guard, guard_samples(guard) + USEFUL_SAMPLES, name);
  endtask

  task automatic plan_short(input int index, input logic [1:0] guard, input logic [1:0] next_guard, input int early,
                            input string name);
    plan_symbol(index, guard, guard_samples(guard) + USEFUL_SAMPLES - early - guard_samples(next_guard), name);
  endtask

  task automatic plan_muted(input int index, input logic [1:0] guard, input string name);
    plan_complete(index, guard, name);
    plan_dropped[plan_dropped.size() - 1] = 1'b1;
  endtask

  // Appends a symbol whose start the framer must ignore, so that it has no
  // playout of its own
  task automatic put_ignored_symbol(input int index, input logic [1:0] guard, input int lines);
    int line;
    line = tail_line;
    put_guarded_symbol(index, guard, lines);
    stimulus[line][IGNORED_START_BIT] = 1'b1;
  endtask

  // STATUS reads of the short-symbol checks
  logic [31:0] status_word;

  task automatic read_short_symbol(input bit wanted, input string what, input bit aligned = 1'b0);
    apb_read(ADDR_STATUS, status_word, 1'b0, aligned);
    if (status_word[SHORT_SYMBOL_BIT] !== wanted)
      fail($sformatf("STATUS.SHORT_SYMBOL %0b %s, expected %0b", status_word[SHORT_SYMBOL_BIT], what, wanted));
  endtask

  task automatic check_status_fields(input int symbols, input bit framed, input string what);
    if (int'(status_word[31:16]) != symbols % 65536)
      fail($sformatf("SYMBOL_COUNT %0d %s, expected %0d", status_word[31:16], what, symbols % 65536));
    if (status_word[3] !== framed)
      fail($sformatf("STATUS.RX_FRAMED %0b %s, expected %0b", status_word[3], what, framed));
  endtask

  // Output of an input symbol that starts at tick first, as the back end
  // takes it 5,600 ticks later

  localparam int DELAY_TICKS = DELAY_CYCLES / TICK_CYCLES;

  // A clean symbol on the flat channel of these checks gives 33 to 37 dB. A
  // symbol played from the wrong buffer, or with part of another symbol's
  // samples, gives less than 11 dB.
  localparam real SYMBOL_MER_FLOOR_DB = 25.0;

  // Modulation error of the output against the main input signal, after the
  // best complex gain
  function automatic real symbol_mer_db(input int first, input int count);
    real cross_re;
    real cross_im;
    real power_out;
    real power_in;
    real out_i;
    real out_q;
    real in_i;
    real in_q;
    real correlation;
    cross_re = 0.0;
    cross_im = 0.0;
    power_out = 0.0;
    power_in = 0.0;
    for (int n = 0; n < count; n++) begin
      out_i = real'($signed(output_i[first + DELAY_TICKS + n]));
      out_q = real'($signed(output_q[first + DELAY_TICKS + n]));
      in_i = real'($signed(input_i[first + n]));
      in_q = real'($signed(input_q[first + n]));
      cross_re += out_i * in_i + out_q * in_q;
      cross_im += out_q * in_i - out_i * in_q;
      power_out += out_i * out_i + out_q * out_q;
      power_in += in_i * in_i + in_q * in_q;
    end
    correlation = (cross_re * cross_re + cross_im * cross_im) / (power_out * power_in + 1.0);
    if (correlation >= 1.0 - 1.0e-9)
      return 90.0;
    return 10.0 * $log10(correlation / (1.0 - correlation));
  endfunction

  // A played symbol starts 67,200 cycles after its own start with
  // tx_sym_start, sends its guard and all 2,048 useful samples, repeats the
  // end of its useful part in its guard and matches its input.
  task automatic check_played_symbol(input int first, input logic [1:0] guard, input string name);
    int out;
    int length;
    int sent;
    int guard_errors;
    real mer_db;
    out = first + DELAY_TICKS;
    length = guard_samples(guard) + USEFUL_SAMPLES;
    sent = 0;
    guard_errors = 0;
    for (int n = 0; n < length; n++)
      if (output_valid[out + n])
        sent++;
    if (!output_valid[out] || !output_start[out]) begin
      fail($sformatf("%s: no tx_sym_start at output tick %0d, 67,200 cycles after its start at tick %0d", name, out,
                     first));
      return;
    end
    if (sent != length) begin
      fail($sformatf("%s: %0d of its %0d samples sent", name, sent, length));
      return;
    end
    for (int n = 0; n < guard_samples(guard); n++)
      if (output_i[out + n] !== output_i[out + USEFUL_SAMPLES + n] || output_q[out + n] !== output_q[out + USEFUL_SAMPLES + n])
        guard_errors++;
    mer_db = symbol_mer_db(first, length);
    $display("%s: played from output tick %0d, 67,200 cycles after its start, MER %0.1f dB against its input", name, out,
             mer_db);
    if (guard_errors > 0)
      fail($sformatf("%s: %0d of %0d guard samples differ from the end of its useful part", name, guard_errors,
                     guard_samples(guard)));
    if (mer_db < SYMBOL_MER_FLOOR_DB)
      fail($sformatf("%s: MER %0.1f dB against its input, under %0.1f dB", name, mer_db, SYMBOL_MER_FLOOR_DB));
  endtask

  // A dropped symbol's slot runs from its own playout to the next one, which
  // is the next planned symbol's, since an ignored start has none.
  task automatic check_dropped_symbol(input int first, input int next, input string name);
    int sent;
    int starts;
    sent = 0;
    starts = 0;
    for (int g = first + DELAY_TICKS; g < next + DELAY_TICKS; g++) begin
      if (output_valid[g])
        sent++;
      if (output_start[g])
        starts++;
    end
    $display("%s: slot from output tick %0d to %0d, %0d samples sent, %0d symbol starts", name, first + DELAY_TICKS,
             next + DELAY_TICKS, sent, starts);
    if (sent != 0 || starts != 0)
      fail($sformatf("%s: its slot has tx_valid high in %0d and tx_sym_start in %0d of %0d output ticks", name, sent,
                     starts, next - first));
  endtask

  // Checks every planned symbol once its output is complete. Line first_line
  // was presented at tick first_tick, and the ticks ran without a break.
  task automatic check_planned_symbols(input int first_line, input int first_tick);
    int first;
    int next;
    int last;
    last = first_tick + plan_line[plan_line.size() - 1] + plan_lines[plan_lines.size() - 1] - first_line;
    wait_tick(last + DELAY_TICKS + 1);
    wait_cycles(TICK_CYCLES);
    for (int k = 0; k < plan_line.size(); k++) begin
      first = first_tick + plan_line[k] - first_line;
      next = k + 1 < plan_line.size() ? first_tick + plan_line[k + 1] - first_line : first + plan_lines[k];
      if (plan_dropped[k])
        check_dropped_symbol(first, next, plan_name[k]);
      else
        check_played_symbol(first, plan_guard[k], plan_name[k]);
    end
  endtask

  // Reads STATUS once a short symbol is stored, with the next symbol's
  // useful part begun, and again for the cleared flag
  task automatic check_short_store(input int first_useful_tick, input int symbols, input string what);
    wait_tick(first_useful_tick + 4);
    read_short_symbol(1'b1, what);
    check_status_fields(symbols, 1'b1, what);
    read_short_symbol(1'b0, {"in the read after ", what});
  endtask

  // With +trace_status, STATUS is printed at every input symbol start.
  task automatic trace_status();
    logic [31:0] data;
    int seen;
    seen = symbol_count;
    forever begin
      @(tick_presented);
      if (symbol_count != seen) begin
        seen = symbol_count;
        apb_read(ADDR_STATUS, data);
        $display("tick %0d: STATUS lock %0b complete %0b tx %0b framed %0b phase %0d short %0b count %0d", tick_count,
                 data[0], data[1], data[2], data[3], data[5:4], data[8], data[31:16]);
      end
    end
  endtask

  // Middle of the longest stop of the expected output between two sent
  // samples, or -1 when it never stops once it has started
  function automatic int output_gap_middle();
    int gap_start;
    int best_start;
    int best_length;
    best_start = -1;
    best_length = 0;
    gap_start = -1;
    for (int n = expected_first_valid; n >= 0 && n < expected_count; n++) begin
      if (!expected[n][25] && gap_start < 0)
        gap_start = n;
      if (expected[n][25] && gap_start >= 0) begin
        if (n - gap_start > best_length) begin
          best_length = n - gap_start;
          best_start = gap_start;
        end
        gap_start = -1;
      end
    end
    return best_length > 2 * TICK_CYCLES ? best_start + best_length / 2 : -1;
  endfunction

  // With poll_ticks set, STATUS is read every poll_ticks input ticks while
  // the case runs, and no read may see SHORT_SYMBOL, since every symbol of
  // a case is complete.
  int poll_ticks = 0;
  int poll_count = 0;

  task automatic wait_tick_polling(input int g);
    logic [31:0] data;
    while (poll_ticks > 0 && tick_count + poll_ticks < g) begin
      wait_tick(tick_count + poll_ticks);
      apb_read(ADDR_STATUS, data);
      poll_count++;
      if (data[SHORT_SYMBOL_BIT])
        fail($sformatf("STATUS.SHORT_SYMBOL high at tick %0d of a case with complete symbols", tick_count));
    end
    wait_tick(g);
  endtask

  // Runs
  task automatic run_case_traffic(input bit figures);
    int symbols;
    int gap_middle;
    compare_whole_case();
    pairing_on = 1'b1;
    start_ticks(0);
    if ($test$plusargs("trace_status"))
      fork
        trace_status();
      join_none
    wait_tick_polling(2000);
    check_register(ADDR_STATUS, PILOT_LOCK | HISTORY_COMPLETE | TX_ACTIVE | SHORT_SYMBOL, 32'h0,
                   "STATUS before the first playout");
    gap_middle = output_gap_middle();
    if (gap_middle >= 0) begin
      wait_tick_polling(gap_middle);
      check_register(ADDR_STATUS, TX_ACTIVE | SHORT_SYMBOL, 32'h0, "STATUS while the output stops in mid-case");
    end
    wait_tick_polling(stimulus_count + 2);
    symbols = stored_symbols_in_case();
    if (stimulus_count + 2 < expected_count && expected[stimulus_count + 2][25])
      check_register(ADDR_STATUS, 32'hFFFF_010F, {16'(symbols), 16'h000F}, "STATUS after the last input symbol");
    else
      check_register(ADDR_STATUS, 32'hFFFF_010B, {16'(symbols), 16'h000B}, "STATUS after the last input symbol");
    wait_case_end(case_length());
    if (expected_first_valid >= 0 && paired_count == 0)
      fail("no output symbol was paired with its input symbol");
    if (poll_ticks > 0)
      $display("STATUS read %0d times during the case, SHORT_SYMBOL never set", poll_count);
    if (figures) begin
      if (valid_count < 2)
        fail("fewer than two output samples, no throughput figure");
      else
        $display("FIGURE cycles_per_sample %0.3f", real'(last_valid_edge - first_valid_edge) / real'(valid_count - 1));
      $display("FIGURE latency_symbols %0.3f", latency_worst);
    end
  endtask

  task automatic run_workload();
    load_case("workload");
    power_up();
    stop_unused_oscillator(1'b0);
    check_register(ADDR_ID, '1, ID_VALUE, "ID after reset");
    check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0, "BANDWIDTH after reset");
    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER after reset");
    check_register(ADDR_STATUS, 32'h0000_010F, 32'h0, "STATUS after reset");
    apb_write(ADDR_CANCELLER, 32'hFFFF_FFFF);
    check_register(ADDR_CANCELLER, '1, CANCELLER_FIELDS, "CANCELLER written with ones");
    apb_write(ADDR_CANCELLER, CANCELLER_RESET);
    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER restored");
    apb_write(ADDR_UNMAPPED, 32'hFFFF_FFFF);
    check_register(ADDR_UNMAPPED, '1, 32'h0, "unmapped address");
    apb_write(ADDR_ID, 32'h0);
    check_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    apb_write(ADDR_BANDWIDTH, 32'h0);
    check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0, "BANDWIDTH after writing the plan in use");
    poll_ticks = 1500;
    run_case_traffic(1'b1);
  endtask

  // The case drives the canceller's I residual to just under its bound, and
  // the symbols stored from then on are noise, so the output is compared
  // sample for sample and not paired by content.
  task automatic run_saturation();
    load_case("saturation");
    power_up();
    select_plan(1'b1);
    stop_unused_oscillator(1'b1);
    apb_write(ADDR_CANCELLER, canceller_setting[0]);
    check_register(ADDR_CANCELLER, '1, canceller_setting[0], "CANCELLER with the case's step");
    compare_whole_case();
    start_ticks(0);
    wait_case_end(case_length());
    if (compared_count < expected_count)
      fail($sformatf("%0d of %0d output ticks compared", compared_count, expected_count));
  endtask

  task automatic run_plain_case();
    load_case(test_name);
    if (test_name == "guards")
      build_guards_tail();
    if (test_name == "drift")
      build_sweep_lead();
    power_up();
    stop_unused_oscillator(1'b0);
    run_case_traffic(1'b0);
    if (test_name == "guards")
      run_guards_tail();
    if (test_name == "drift")
      run_short_symbol_sweep();
  endtask

  // After the guards case the traffic goes on with its symbols in an order
  // that keeps the pilot phase: a complete symbol, one whose successor
  // begins its useful part exactly 2,048 samples after its own, one with a
  // symbol start inside its guard, a short one, and then two short ones in
  // a row.
  int exact_next_line;
  int short_next_line;
  int burst_next_line;

  task automatic build_guards_tail();
    int stray_line;
    open_tail(stimulus_count);
    put_symbol(symbol_line(1), case_symbol_length(1));
    put_symbol(symbol_line(2), symbol_length(line_guard(symbol_line(2)), line_guard(symbol_line(3)), USEFUL_SAMPLES));
    exact_next_line = tail_line;
    put_symbol(symbol_line(3), case_symbol_length(3));
    stray_line = exact_next_line + guard_samples(line_guard(exact_next_line)) / 2;
    stimulus[stray_line][26] = 1'b1;
    stimulus[stray_line][25:24] = 2'd0;
    stimulus[stray_line][IGNORED_START_BIT] = 1'b1;
    put_symbol(symbol_line(4), symbol_length(line_guard(symbol_line(4)), line_guard(symbol_line(5)), USEFUL_SAMPLES - 1));
    short_next_line = tail_line;
    put_symbol(symbol_line(5), symbol_length(line_guard(symbol_line(5)), line_guard(symbol_line(6)), USEFUL_SAMPLES - 1));
    put_symbol(symbol_line(6), symbol_length(line_guard(symbol_line(6)), line_guard(symbol_line(7)), USEFUL_SAMPLES - 1));
    burst_next_line = tail_line;
    put_symbol(symbol_line(7), case_symbol_length(7));
  endtask

  task automatic run_guards_tail();
    int symbols;
    pairing_on = 1'b0;
    symbols = stored_symbols_in_case();

    wait_tick(line_tick(exact_next_line + guard_samples(line_guard(exact_next_line)) + 4));
    read_short_symbol(1'b0, "after a symbol of exactly 2,048 useful samples and a symbol start inside a guard");
    check_status_fields(symbols + 2, 1'b1, "after a symbol of exactly 2,048 useful samples");

    wait_tick(line_tick(short_next_line + guard_samples(line_guard(short_next_line)) + 4));
    $display("short symbol stored at tick %0d", tick_count - 4);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER while SHORT_SYMBOL is set");
    apb_write(ADDR_CANCELLER, CANCELLER_RESET);
    read_short_symbol(1'b1, "after a short symbol, a STATUS write and CANCELLER accesses");
    check_status_fields(symbols + 4, 1'b1, "after a short symbol");
    read_short_symbol(1'b0, "in the read after the one that returned it");
    check_status_fields(symbols + 4, 1'b1, "in the read after the short symbol was returned");

    wait_tick(line_tick(burst_next_line + guard_samples(line_guard(burst_next_line)) + 4));
    read_short_symbol(1'b1, "after two short symbols in a row");
    check_status_fields(symbols + 6, 1'b1, "after two short symbols in a row");
    read_short_symbol(1'b0, "in the read after the one that returned two short symbols");
  endtask

  // Sweep of one STATUS read across the store of a short symbol
  //
  // Each point is a short symbol followed by a complete one. The read's
  // setup phase is sampled offset and a half core cycles after the rx edge
  // that takes the next symbol's first useful sample, so successive offsets
  // move the core cycle that serves the read by exactly one, and the last
  // offset whose first read returns 0 is served in the store's own cycle.
  // The half cycle keeps the pclk edge clear of core edges. The short symbol
  // starts up to SWEEP_SLIPS samples late, each sample moving the rx edges by
  // 12 core cycles against pclk, so that a pclk edge falls within 1 ns of
  // the wanted time.
  localparam int SWEEP_FIRST_OFFSET = -1;
  localparam int SWEEP_LAST_OFFSET = 8;
  localparam int SWEEP_SLIPS = 16;

  task automatic build_sweep_lead();
    open_tail(stimulus_count);
    put_symbol(symbol_line(0), case_symbol_length(0));
  endtask

  task automatic run_short_symbol_sweep();
    int sources [$];
    int source_index;
    int base_cycle;
    real base_ns;
    real period_ns;
    int symbols;
    int short_source;
    int next_source;
    int short_length;
    int store_line;
    int store_tick;
    int store_edge;
    real edge_ns;
    real target_ns;
    real launch_ns;
    real error_ns;
    int best_slip;
    real best_launch_ns;
    real best_edge_ns;
    real best_error_ns;
    logic [31:0] first;
    logic [31:0] second;
    int points;
    int first_count;
    int second_count;
    int same_cycle_offset;

    pairing_on = 1'b0;
    for (int line = next_symbol_line(0); line < stimulus_count; line = next_symbol_line(line + 1))
      sources.push_back(line);
    @(posedge rx_clk);
    #(DRIVE_DELAY_NS);
    base_cycle = cycle;
    base_ns = core_edge_ns;
    read_short_symbol(1'b0, "before the sweep");
    symbols = int'(status_word[31:16]);

    source_index = 1;
    points = 0;
    first_count = 0;
    second_count = 0;
    for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET && first_count < 2; offset++) begin
      short_source = sources[source_index % sources.size()];
      next_source = sources[(source_index + 1) % sources.size()];
      source_index += 2;
      short_length = symbol_length(line_guard(short_source), line_guard(next_source), USEFUL_SAMPLES - 1);

      period_ns = (core_edge_ns - base_ns) / real'(cycle - base_cycle);
      best_slip = -1;
      best_error_ns = PCLK_PERIOD_NS;
      for (int slip = 0; slip < SWEEP_SLIPS; slip++) begin
        store_line = tail_line + slip + short_length + guard_samples(line_guard(next_source));
        store_edge = next_tick_edge + TICK_CYCLES * (store_line - stimulus_line);
        edge_ns = core_edge_ns + real'(store_edge - cycle) * period_ns;
        target_ns = edge_ns + (real'(offset) + 0.5) * period_ns;
        launch_ns = pclk_edge_ns + PCLK_PERIOD_NS * $floor((target_ns - pclk_edge_ns) / PCLK_PERIOD_NS + 0.5);
        error_ns = launch_ns > target_ns ? launch_ns - target_ns : target_ns - launch_ns;
        if (error_ns < best_error_ns) begin
          best_error_ns = error_ns;
          best_slip = slip;
          best_launch_ns = launch_ns;
          best_edge_ns = edge_ns;
        end
      end
      if (best_error_ns > 1.0)
        fail_now($sformatf("no pclk edge within 1 ns of sweep offset %0d", offset));

      extend_symbol(best_slip);
      put_symbol(short_source, short_length);
      store_line = tail_line + guard_samples(line_guard(next_source));
      put_symbol(next_source, case_symbol_length((source_index - 1) % sources.size()));
      store_tick = line_tick(store_line);

      if ($realtime > best_launch_ns - PCLK_PERIOD_NS - 0.5)
        fail_now($sformatf("sweep offset %0d planned too late", offset));
      while ($realtime < best_launch_ns - PCLK_PERIOD_NS - 0.5)
        @(posedge pclk);
      #(DRIVE_DELAY_NS);
      apb_read(ADDR_STATUS, first, 1'b0, 1'b1);
      wait_tick(store_tick + 4);
      apb_read(ADDR_STATUS, second);
      symbols += 2;
      points++;
      $display("sweep offset %0d: setup phase sampled %0.3f ns after the rx edge of the store, SHORT_SYMBOL %0b then %0b",
               offset, best_launch_ns - best_edge_ns, first[SHORT_SYMBOL_BIT], second[SHORT_SYMBOL_BIT]);
      if (first[SHORT_SYMBOL_BIT] + second[SHORT_SYMBOL_BIT] != 1)
        fail($sformatf("short symbol at tick %0d returned by %0d of two STATUS reads at sweep offset %0d", store_tick,
                       first[SHORT_SYMBOL_BIT] + second[SHORT_SYMBOL_BIT], offset));
      if (offset == SWEEP_FIRST_OFFSET && first[SHORT_SYMBOL_BIT])
        fail("the sweep's first read already returns the short symbol, so it misses the store");
      if (first[SHORT_SYMBOL_BIT])
        first_count++;
      if (second[SHORT_SYMBOL_BIT])
        second_count++;
      if (!first[SHORT_SYMBOL_BIT] && first_count == 0)
        same_cycle_offset = offset;
      status_word = second;
      check_status_fields(symbols, 1'b1, $sformatf("after the short symbol of sweep offset %0d", offset));
    end
    $display("sweep: %0d offsets, short symbol returned by the first read at %0d and by the second at %0d", points,
             first_count, second_count);
    if (first_count < 2 || second_count == 0)
      fail("the sweep did not cross the store of the short symbol");
    else
      $display("sweep offset %0d served its first read in the store's cycle, and the second read returned the symbol",
               same_cycle_offset);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int stored_line;
    int reset_offset;
    int reset_edge;
    int reset_tick;
    int release_tick;
    int restart_tick;
    int cut_line;
    int first_line;
    int first_useful;
    load_case("func7");
    if (expected_first_valid < 0)
      fail_now("case func7 transmits nothing");
    power_up();
    select_plan(1'b1);
    stop_unused_oscillator(1'b1);

    // The reset falls in the equalization of the last symbol stored before
    // the 150th transmitted sample, in a cycle that holds the weight
    // macro's enable high, 4 cycles after the edge of tick reset_tick.
    stored_line = next_symbol_line(0);
    while (last_useful_line(next_symbol_line(stored_line + 1)) < expected_first_valid + 150)
      stored_line = next_symbol_line(stored_line + 1);
    reset_offset = FIRST_WEIGHT_READ_CYCLES + 200 * WEIGHT_READ_CYCLES;
    reset_tick = last_useful_line(stored_line) + reset_offset / TICK_CYCLES;
    release_tick = next_symbol_line(reset_tick + 1) + 300;
    restart_tick = next_symbol_line(release_tick);
    if (restart_tick >= stimulus_count ||
        restart_tick + guard_samples(stimulus[restart_tick][25:24]) + USEFUL_SAMPLES > stimulus_count)
      fail_now("case func7 ends before a whole symbol follows the core reset");

    // After the case a short symbol sets SHORT_SYMBOL, a second core reset
    // cuts the next symbol, and the symbol after the reset begins its useful
    // part 1,000 samples after the cut one's.
    open_tail(stimulus_count);
    put_symbol(symbol_line(0), symbol_length(line_guard(symbol_line(0)), line_guard(symbol_line(1)), USEFUL_SAMPLES - 1));
    cut_line = tail_line;
    put_symbol(symbol_line(1), guard_samples(line_guard(symbol_line(1))) + 1000 - guard_samples(line_guard(symbol_line(2))));
    first_line = tail_line;
    put_symbol(symbol_line(2), case_symbol_length(2));
    put_symbol(symbol_line(3), case_symbol_length(3));
    compare_low = 0;
    compare_high = reset_tick + 1;
    idle_low = reset_tick + 1;
    idle_high = MAX_TICKS;
    strict_ticks = 1'b1;
    start_ticks(0);

    wait_tick(reset_tick - 30);
    apb_write(ADDR_CANCELLER, CANCELLER_OTHER);
    check_register(ADDR_CANCELLER, '1, CANCELLER_OTHER, "CANCELLER before the core reset");

    reset_edge = tick_edge[last_useful_line(stored_line)] + reset_offset;
    while (cycle < reset_edge) begin
      @(posedge rx_clk);
      #(DRIVE_DELAY_NS);
    end
    core_rst_n = 1'b0;
    $display("core reset asserted at tick %0d, edge %0d", tick_count, cycle);
    check_register(ADDR_ID, '1, ID_VALUE, "ID during the core reset");
    apb_read(ADDR_CANCELLER, data, 1'b1);
    apb_read(ADDR_STATUS, data, 1'b1);
    check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0000_0101, "BANDWIDTH during the core reset");
    apb_write(ADDR_BANDWIDTH, 32'h0, 1'b1);
    check_period(OSC_B_PERIOD_NS, "during the core reset");

    // The register file sees the core leave its reset two to three pclk
    // cycles after release, so an access in the first cycle still ends with
    // pslverr and the next one, a few cycles later, must succeed.
    wait_tick(release_tick);
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    $display("core reset released at tick %0d", tick_count);
    apb_read(ADDR_CANCELLER, data, 1'b1, 1'b1);
    repeat (4) @(posedge pclk);
    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER after the core reset");
    check_register(ADDR_STATUS, RX_FRAMED | TX_ACTIVE | SHORT_SYMBOL, 32'h0,
                   "STATUS before the first symbol start after the core reset");
    check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0000_0001, "BANDWIDTH after the core reset");
    check_period(OSC_B_PERIOD_NS, "after the core reset");

    check_framing(restart_tick, tick_edge[release_tick], "after the core reset");

    wait_tick(line_tick(cut_line + guard_samples(line_guard(cut_line)) + 500));
    @(posedge rx_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    $display("core reset asserted at tick %0d with SHORT_SYMBOL set, in mid-symbol", tick_count);
    wait_tick(line_tick(cut_line + guard_samples(line_guard(cut_line)) + 700));
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    $display("core reset released at tick %0d", tick_count);
    apb_read(ADDR_STATUS, data, 1'b1, 1'b1);
    if (data !== 32'h0 || apb_waits != 0)
      fail($sformatf("STATUS read in the first cycle after the core reset: 0x%08h after %0d wait states, expected 0 with none",
                     data, apb_waits));
    repeat (4) @(posedge pclk);
    read_short_symbol(1'b0, "after a core reset that followed a short symbol");
    check_status_fields(0, 1'b0, "after the second core reset");
    first_useful = first_line + guard_samples(line_guard(first_line));
    wait_tick(line_tick(first_useful + 4));
    read_short_symbol(1'b0, "once the symbol after the core reset began its useful part 1,000 samples after the cut one's");
    check_status_fields(0, 1'b1, "in the first symbol after the second core reset");
    wait_tick(line_tick(first_useful + USEFUL_SAMPLES) + 1);
    wait_cycles(TICK_CYCLES);
    read_short_symbol(1'b0, "once the first symbol after the second core reset is stored");
    check_status_fields(1, 1'b1, "once the first symbol after the second core reset is stored");
    wait_cycles(2 * TICK_CYCLES);
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    int first_next_line;
    int second_next_line;
    int normal_waits;
    int first_waits;
    bit first_short;
    load_case("func7");
    if (expected_first_valid < 0)
      fail_now("case func7 transmits nothing");

    // After the case the traffic goes on with two short symbols, the first
    // returned across an APB reset and the second left to a read that an APB
    // reset cuts.
    open_tail(stimulus_count);
    put_symbol(symbol_line(0), symbol_length(line_guard(symbol_line(0)), line_guard(symbol_line(1)), USEFUL_SAMPLES - 1));
    first_next_line = tail_line;
    put_symbol(symbol_line(1), case_symbol_length(1));
    put_symbol(symbol_line(2), symbol_length(line_guard(symbol_line(2)), line_guard(symbol_line(3)), USEFUL_SAMPLES - 1));
    second_next_line = tail_line;
    put_symbol(symbol_line(3), case_symbol_length(3));
    put_symbol(symbol_line(4), case_symbol_length(4));
    power_up();

    // A switch accepted over APB goes ahead through an APB reset that follows
    // its write at once.
    apb_write(ADDR_BANDWIDTH, 32'h1);
    apb_presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    repeat (4) @(posedge pclk);
    wait_not_busy(1'b1, "after an APB reset that follows the switch write");
    check_period(OSC_B_PERIOD_NS, "after an APB reset that follows the switch write");
    stop_unused_oscillator(1'b1);
    compare_whole_case();
    pairing_on = 1'b1;
    start_ticks(0);

    wait_tick(expected_first_valid + 150);
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b0;
    $display("APB reset asserted at tick %0d", tick_count);
    check_period(OSC_B_PERIOD_NS, "during the APB reset");
    repeat (10) begin
      @(negedge pclk);
      if (apb_pready)
        fail("apb_pready high during the APB reset");
    end
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    $display("APB reset released at tick %0d", tick_count);
    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER in the first cycle after the APB reset", 1'b1);
    check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0000_0001, "BANDWIDTH after the APB reset");
    check_register(ADDR_ID, '1, ID_VALUE, "ID after the APB reset");
    check_register(ADDR_STATUS, 32'h0000_010F, 32'h0000_000F, "STATUS after the APB reset");
    check_period(OSC_B_PERIOD_NS, "after the APB reset");

    wait_case_end(case_length());
    if (paired_count == 0)
      fail("no output symbol was paired with its input symbol");
    pairing_on = 1'b0;

    wait_tick(line_tick(first_next_line + guard_samples(line_guard(first_next_line)) + 4));
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b0;
    $display("APB reset asserted at tick %0d with SHORT_SYMBOL set", tick_count);
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    read_short_symbol(1'b1, "in the first cycle after an APB reset that followed a short symbol", 1'b1);
    first_waits = apb_waits;
    read_short_symbol(1'b0, "in the read after the one that returned it across the APB reset");
    normal_waits = apb_waits;
    $display("STATUS read in the first cycle after the APB reset: %0d wait states, the next read %0d", first_waits,
             normal_waits);
    if (first_waits < CORE_ACCESS_WAITS_MIN + 1 || first_waits > CORE_ACCESS_WAITS_MAX + 2)
      fail($sformatf("STATUS read in the first cycle after the APB reset took %0d wait states, expected %0d to %0d",
                     first_waits, CORE_ACCESS_WAITS_MIN + 1, CORE_ACCESS_WAITS_MAX + 2));
    if (normal_waits < CORE_ACCESS_WAITS_MIN || normal_waits > CORE_ACCESS_WAITS_MAX)
      fail($sformatf("STATUS read after the APB reset took %0d wait states, expected %0d to %0d", normal_waits,
                     CORE_ACCESS_WAITS_MIN, CORE_ACCESS_WAITS_MAX));

    // Either the cut read cleared SHORT_SYMBOL or the next read returns it.
    wait_tick(line_tick(second_next_line + guard_samples(line_guard(second_next_line)) + 4));
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_STATUS;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    repeat (3) begin
      @(negedge pclk);
      if (apb_pready)
        fail("STATUS read completed before the APB reset meant to cut it");
    end
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b0;
    apb_idle();
    $display("APB reset asserted at tick %0d in a STATUS read with SHORT_SYMBOL set", tick_count);
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    apb_read(ADDR_STATUS, data);
    first_short = data[SHORT_SYMBOL_BIT];
    read_short_symbol(1'b0, "in the second read after an APB reset cut a STATUS read");
    $display("after the cut STATUS read SHORT_SYMBOL reads %0b, then 0", first_short);

    apb_write(ADDR_CANCELLER, CANCELLER_OTHER);
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    check_register(ADDR_CANCELLER, '1, CANCELLER_OTHER, "CANCELLER across an APB reset", 1'b1);

    // Switch written right after an APB reset
    osc_a_hold = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    $display("BANDWIDTH write of 8 MHz in the first cycle after an APB reset");
    apb_write(ADDR_BANDWIDTH, 32'h0, 1'b0, 1'b1);
    wait_not_busy(1'b0, "after a switch written in the first cycle after an APB reset");
    check_period(osc_a_period_ns, "after a switch written in the first cycle after an APB reset");
  endtask

  // Early starts
  //
  // After both resets the case plays again from its first symbol on osc_a,
  // with ADAPT 0 and no coupling, until its sixth symbol ends early. With the
  // short symbol dropped, the fourth and fifth symbols go out exactly as the
  // case expects. Two more short symbols follow at guards 1/16 and 1/8, each
  // early enough that its store comes before the previous symbol's inverse
  // transform would start.
  //
  // Then a start comes with the first useful sample of symbol P at guard
  // 1/8, its 257th sample, and another with the first useful sample of P' at
  // guard 1/4, its 513th, and each P is stored short. Last, starts follow
  // each other 64 samples apart, each on the previous symbol's first useful
  // sample, until one finds eight symbols waiting for playout. That start
  // and the next one are ignored. The first of the two brings a symbol that
  // is only a guard, and the second a whole symbol, and the symbol in
  // progress takes their samples as its own. It is stored short and dropped,
  // and the symbol after the ignored ones restarts the pilot history, so it
  // and the next two are muted and the fourth is played. Five short symbols
  // in a run of starts after the last two of these leave seven waiting at
  // the start of a complete symbol X, which fills the queue while it is
  // written. No start comes until the queue has room again, so X is stored
  // complete and played.
  localparam int PRIMARY_SHORT_SAMPLES = 1608;
  localparam int GUARD_16_EARLY = 400;
  localparam int GUARD_8_EARLY = 700;
  localparam int PLAYOUT_QUEUE = 8;

  // Symbols 0 to 2 of the case are not planned, because the pilot history
  // is not complete before symbol 3.
  localparam int UNPLANNED_SYMBOLS = 3;

  int early_first_line;
  int primary_short;
  int guard_16_short;
  int guard_8_short;
  int last_early_short;
  int start_on_useful [2];
  int queue_first;
  int queue_last;
  int merged;
  int after_merged;
  int full_written;

  // Symbols whose playout has not started when a start arrives at line,
  // with the ticks running without a break from early_first_line. A start
  // within two ticks of a playout could go either way, so the traffic
  // avoids it.
  task automatic count_waiting(input int line, output int count);
    count = 0;
    for (int n = line - DELAY_TICKS - 2; n < line; n++) begin
      if (n >= early_first_line && stimulus[n][27] && stimulus[n][26] && !stimulus[n][IGNORED_START_BIT]) begin
        if (n + DELAY_TICKS >= line - 2 && n + DELAY_TICKS <= line + 2)
          fail_now($sformatf("start at line %0d within two ticks of the playout of line %0d", line, n));
        if (n + DELAY_TICKS > line)
          count++;
      end
    end
  endtask

  task automatic build_early_starts();
    int index;
    int waiting;
    int ignored_line;
    early_first_line = tail_line;
    for (int k = 0; k < UNPLANNED_SYMBOLS; k++)
      put_symbol(symbol_line(k), case_symbol_length(k));
    plan_complete(3, 2'd0, "symbol 3 after both resets");
    plan_complete(4, 2'd0, "symbol 4 after both resets");
    primary_short = plan_line.size();
    plan_symbol(5, 2'd0, guard_samples(2'd0) + PRIMARY_SHORT_SAMPLES, "short symbol 5, next start at its sample 1,608");
    plan_complete(6, 2'd0, "symbol 6, after the short one");
    plan_complete(7, 2'd1, "symbol 7 at guard 1/16");
    guard_16_short = plan_line.size();
    plan_short(0, 2'd1, 2'd2, GUARD_16_EARLY, "short symbol at guard 1/16, stored 400 samples early");
    plan_complete(1, 2'd2, "symbol at guard 1/8 after the short one");
    guard_8_short = plan_line.size();
    plan_short(2, 2'd2, 2'd0, GUARD_8_EARLY, "short symbol at guard 1/8, stored 700 samples early");
    last_early_short = plan_line.size();
    plan_complete(3, 2'd0, "symbol at guard 1/32 after the short one");

    index = following_symbol(3);
    plan_complete(index, 2'd1, "symbol A at guard 1/16");
    for (int k = 0; k < 2; k++) begin
      index = following_symbol(index);
      start_on_useful[k] = plan_line.size();
      plan_symbol(index, k == 0 ? 2'd2 : 2'd3, guard_samples(k == 0 ? 2'd2 : 2'd3),
                  $sformatf("symbol P at guard %s", k == 0 ? "1/8" : "1/4"));
      index = following_symbol(index);
      plan_complete(index, 2'd0, $sformatf("symbol Q, started on the first useful sample of P at guard %s",
                                           k == 0 ? "1/8" : "1/4"));
    end

    queue_first = plan_line.size();
    forever begin
      index = following_symbol(index);
      count_waiting(tail_line, waiting);
      if (waiting >= PLAYOUT_QUEUE)
        fail_now($sformatf("%0d symbols wait for playout before the run of starts is complete", waiting));
      if (waiting == PLAYOUT_QUEUE - 1)
        break;
      plan_symbol(index, 2'd0, guard_samples(2'd0),
                  $sformatf("short symbol %0d of the run of starts", plan_line.size() - queue_first + 1));
    end
    queue_last = plan_line.size();
    if (queue_last == queue_first)
      fail_now("the run of starts holds no short symbol");
    merged = plan_line.size();
    plan_symbol(index, 2'd0, guard_samples(2'd0), "symbol merged with the two ignored ones");
    for (int k = 0; k < 2; k++) begin
      index = following_symbol(index);
      ignored_line = tail_line;
      count_waiting(ignored_line, waiting);
      if (waiting != PLAYOUT_QUEUE)
        fail_now($sformatf("ignored start %0d finds %0d symbols waiting", k + 1, waiting));
      put_ignored_symbol(index, 2'd0, guard_samples(2'd0) + (k == 0 ? 0 : USEFUL_SAMPLES));
    end

    after_merged = plan_line.size();
    for (int k = 0; k < 4; k++) begin
      index = following_symbol(index);
      count_waiting(tail_line, waiting);
      if (waiting >= PLAYOUT_QUEUE)
        fail_now($sformatf("symbol %0d after the ignored starts finds %0d symbols waiting", k + 1, waiting));
      if (k < 3)
        plan_muted(index, 2'd0, $sformatf("symbol %0d after the ignored starts, muted", k + 1));
      else
        plan_complete(index, 2'd0, "symbol 4 after the ignored starts, played again");
    end

    // Symbols 3 and 4 after the ignored starts are the two complete symbols
    // ahead of the short ones before X.
    for (int k = 0; k < 5; k++) begin
      index = following_symbol(index);
      count_waiting(tail_line, waiting);
      if (waiting >= PLAYOUT_QUEUE)
        fail_now($sformatf("short symbol %0d before X finds %0d symbols waiting", k + 1, waiting));
      plan_symbol(index, 2'd0, guard_samples(2'd0), $sformatf("short symbol %0d before X", k + 1));
    end
    index = following_symbol(index);
    full_written = plan_line.size();
    count_waiting(tail_line, waiting);
    if (waiting != PLAYOUT_QUEUE - 1)
      fail_now($sformatf("symbol X finds %0d symbols waiting, expected %0d", waiting, PLAYOUT_QUEUE - 1));
    plan_complete(index, 2'd0, "symbol X, written while eight symbols wait");
    count_waiting(plan_line[full_written] + guard_samples(2'd0), waiting);
    if (waiting != PLAYOUT_QUEUE)
      fail_now($sformatf("%0d symbols wait at the first useful sample of X, expected %0d", waiting, PLAYOUT_QUEUE));
    count_waiting(tail_line, waiting);
    if (waiting >= PLAYOUT_QUEUE)
      fail_now($sformatf("the symbol after X finds %0d symbols waiting", waiting));

    // The last planned symbol is followed by a whole one, so that its playout
    // ends at the next start and not in a cyclic extension.
    put_guarded_symbol(following_symbol(index), 2'd0, guard_samples(2'd0) + USEFUL_SAMPLES);
  endtask

  // Symbols 3 and 4 are compared with the case, up to the short symbol's slot.
  task automatic compare_before_short(input int first_tick);
    compare_base = first_tick;
    compare_low = first_tick;
    compare_high = first_tick + plan_line[primary_short] - early_first_line + DELAY_TICKS;
    strict_ticks = 1'b1;
  endtask

  function automatic int early_tick(input int first_tick, input int planned);
    return first_tick + plan_line[planned] - early_first_line;
  endfunction

  // Stores are counted from the resets. Each short symbol is read as the
  // next useful part begins, and by then every symbol up to it is stored.
  task automatic check_short_after(input int first_tick, input int planned, input string what);
    int next;
    next = early_tick(first_tick, planned + 1);
    check_short_store(next + guard_samples(plan_guard[planned + 1]), UNPLANNED_SYMBOLS + planned + 1, what);
  endtask

  // Reads around the merged symbol, in samples from its first useful sample
  // and from the store of the symbol after the ignored starts. The second is
  // 14,400 cycles after that store, past the start of its weights pass, so
  // its pilot pass is over.
  localparam int MERGED_READ_SAMPLES = 2000;
  localparam int HISTORY_READ_SAMPLES = 1200;

  task automatic run_early_starts(input int first_tick);
    int start;
    int merged_useful;
    int store_tick;

    check_short_after(first_tick, primary_short, "after short symbol 5 at guard 1/32");
    check_short_after(first_tick, guard_16_short, "after the short symbol at guard 1/16");
    check_short_after(first_tick, guard_8_short, "after the short symbol at guard 1/8");
    wait_tick(early_tick(first_tick, last_early_short) + plan_lines[last_early_short] + 2);
    wait_cycles(TICK_CYCLES);
    apb_read(ADDR_STATUS, status_word);
    check_status_fields(UNPLANNED_SYMBOLS + last_early_short + 1, 1'b1, "once the symbol after the short ones is stored");
    if ((status_word & 32'h0000_010F) !== 32'h0000_000F)
      fail($sformatf("STATUS 0x%08h once the symbol after the short ones is stored, expected PILOT_LOCK, HISTORY_COMPLETE, TX_ACTIVE and RX_FRAMED",
                     status_word));

    for (int k = 0; k < 2; k++) begin
      start = early_tick(first_tick, start_on_useful[k]);
      wait_tick(start + 8);
      read_short_symbol(1'b0, {"at the start of ", plan_name[start_on_useful[k]]});
      check_status_fields(UNPLANNED_SYMBOLS + start_on_useful[k], 1'b1, {"at the start of ", plan_name[start_on_useful[k]]});
      check_short_after(first_tick, start_on_useful[k], {"once the useful part after ", plan_name[start_on_useful[k]],
                                                        " begins"});
    end

    wait_tick(early_tick(first_tick, queue_first) - 100);
    read_short_symbol(1'b0, "before the run of starts");
    check_status_fields(UNPLANNED_SYMBOLS + queue_first - 1, 1'b1, "before the run of starts");
    check_short_after(first_tick, queue_last - 1,
                      $sformatf("after %0d starts 64 samples apart, the next ignored with %0d symbols waiting",
                                queue_last - queue_first + 1, PLAYOUT_QUEUE));

    // The merged symbol is counted and flagged at its store, once it has its
    // 2,048 useful samples, and the ignored starts count for nothing.
    merged_useful = early_tick(first_tick, merged) + guard_samples(plan_guard[merged]);
    wait_tick(merged_useful + MERGED_READ_SAMPLES);
    read_short_symbol(1'b0, "before the store of the merged symbol");
    check_status_fields(UNPLANNED_SYMBOLS + merged, 1'b1, "before the store of the merged symbol");
    check_short_store(merged_useful + USEFUL_SAMPLES - 1, UNPLANNED_SYMBOLS + merged + 1,
                      "after the store of the merged symbol");

    store_tick = early_tick(first_tick, after_merged) + plan_lines[after_merged];
    wait_tick(store_tick + 1);
    wait_cycles(TICK_CYCLES);
    read_short_symbol(1'b0, "once the symbol after the ignored starts is stored");
    check_status_fields(UNPLANNED_SYMBOLS + after_merged + 1, 1'b1, "once the symbol after the ignored starts is stored");
    wait_tick(store_tick + HISTORY_READ_SAMPLES);
    check_register(ADDR_STATUS, HISTORY_COMPLETE, 32'h0, "STATUS after the pilot pass of the symbol after the ignored starts");

    check_short_after(first_tick, full_written - 1, "after the fifth short symbol before X");
    wait_tick(early_tick(first_tick, full_written) + plan_lines[full_written] + guard_samples(2'd0) + 4);
    read_short_symbol(1'b0, "once symbol X is stored");
    check_status_fields(UNPLANNED_SYMBOLS + full_written + 1, 1'b1, "once symbol X is stored");

    check_planned_symbols(early_first_line, first_tick);
    if (compared_count != compare_high - compare_low)
      fail($sformatf("%0d of %0d output ticks compared with the case", compared_count, compare_high - compare_low));
  endtask

  task automatic run_both_resets();
    int restart;
    int short_line;
    load_case("func7");

    // The first symbol before the resets is short, so SHORT_SYMBOL is set
    // when they fall.
    open_tail(stimulus_count);
    short_line = tail_line;
    put_symbol(symbol_line(0), symbol_length(line_guard(symbol_line(0)), line_guard(symbol_line(1)), USEFUL_SAMPLES - 1));
    put_symbol(symbol_line(1), case_symbol_length(1));
    put_symbol(symbol_line(2), case_symbol_length(2));
    build_early_starts();
    power_up();
    select_plan(1'b1);
    idle_low = 0;
    idle_high = MAX_TICKS;
    start_ticks(short_line);
    wait_tick(3000);

    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    ticks_on = 1'b0;
    $display("both resets asserted");
    #1000.0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("both resets released");
    check_register(ADDR_BANDWIDTH, 32'h0000_0001, 32'h0, "BANDWIDTH in the first cycle after both resets", 1'b1);
    wait_not_busy(1'b0, "after both resets");
    check_period(osc_a_period_ns, "after both resets");
    stop_unused_oscillator(1'b0);
    read_short_symbol(1'b0, "after both resets, which fell with SHORT_SYMBOL set");
    check_status_fields(0, 1'b0, "after both resets");
    apb_write(ADDR_CANCELLER, 32'h0000_1000);
    check_register(ADDR_CANCELLER, '1, 32'h0000_1000, "CANCELLER with ADAPT 0");

    restart = tick_count;
    idle_high = restart;
    coupling_taps = 0;
    compare_before_short(restart);
    start_ticks(early_first_line);
    check_framing(restart, cycle, "after both resets");
    run_early_starts(restart);
  endtask

  // Switches the plan in mid-symbol. The next symbol is presented offset
  // edges into the new clock, from stimulus line line_after.
  task automatic switch_plan(input bit plan, input int line_after, input int offset);
    int polls;
    resync_line = line_after;
    resync_offset = offset;
    resync_armed = 1'b1;
    resume_watch = 1'b1;
    resume_edge = -1;
    resume_tick = -1;
    $display("switch to plan %0b at tick %0d", plan, tick_count);
    apb_write(ADDR_BANDWIDTH, {31'h0, plan});
    check_register(ADDR_BANDWIDTH, 32'h0000_0100, 32'h0000_0100, "BANDWIDTH while switching");
    apb_write(ADDR_BANDWIDTH, {31'h0, !plan}, 1'b1);
    wait_not_busy(plan, "after the switch");
    polls = 0;
    while (resync_armed) begin
      @(posedge pclk);
      polls++;
      if (polls > 1000)
        fail_now("no pause in rx_clk marks the new clock after the switch");
    end
    $display("new clock from edge %0d after a low phase of %0.3f ns, symbol start at edge %0d", new_clock_edge, gap_ns,
             new_clock_edge + offset);
    // The core clock stays low for three to four cycles of the new
    // oscillator, counted in its edges, so the low phase exceeds two periods.
    if (gap_ns < 2.0 * (plan ? OSC_B_PERIOD_NS : osc_a_period_ns))
      fail($sformatf("core clock low for %0.3f ns at the switch, under two cycles of the new oscillator", gap_ns));
    check_period(plan ? OSC_B_PERIOD_NS : osc_a_period_ns, "after the switch");
  endtask

  // The first output after a switch must be the fourth symbol after it,
  // 67,200 cycles after that symbol's start, at one sample every 12 cycles.
  task automatic check_resume(input int line_after);
    int fourth;
    int wanted_edge;
    int valid_after;
    fourth = line_after;
    for (int k = 0; k < 3; k++)
      fourth = next_symbol_line(fourth + 1);
    fourth = resync_tick + fourth - line_after;
    wait_tick(fourth + 1);
    wanted_edge = tick_edge[fourth] + DELAY_CYCLES;
    while (resume_edge < 0 && cycle < wanted_edge + TICK_CYCLES)
      @(posedge rx_clk);
    if (resume_edge != wanted_edge)
      fail($sformatf("transmission resumed at edge %0d, expected at %0d (fourth symbol after the switch)", resume_edge,
                     wanted_edge));
    else
      $display("transmission resumed at edge %0d, %0d cycles after its symbol start", resume_edge, DELAY_CYCLES);
    wait_tick(resume_tick + 101);
    wait_cycles(1);
    valid_after = 0;
    for (int n = 0; n < 100; n++)
      if (output_valid[resume_tick + n])
        valid_after++;
    if (valid_after != 100)
      fail($sformatf("%0d of the 100 output ticks after transmission resumed carry a sample", valid_after));
  endtask

  task automatic run_switch();
    int line_after;
    int current_line;
    int next_line;
    int resume_line;
    int symbols;
    load_case("workload");
    power_up();
    start_ticks(0);

    wait_tick(1000);
    line_after = next_symbol_line(1000);
    switch_plan(1'b1, line_after, 0);
    check_framing(resync_tick, new_clock_edge, "after the switch to 7 MHz");

    wait_tick(resync_tick + next_symbol_line(line_after + 1) - line_after + 1000);
    switch_plan(1'b0, 0, 1);
    check_framing(resync_tick, new_clock_edge, "after the switch to 8 MHz");
    check_resume(0);

    // The symbol in progress is cut to a short one, and a third switch falls
    // 1,750 samples into the useful part of the symbol after it, while the
    // short one is equalized.
    current_line = stimulus_line;
    while (current_line > 0 && !(stimulus[current_line][27] && stimulus[current_line][26]))
      current_line--;
    open_tail(current_line + symbol_length(line_guard(current_line), line_guard(symbol_line(2)), USEFUL_SAMPLES - 1));
    next_line = tail_line;
    put_symbol(symbol_line(2), case_symbol_length(2));
    resume_line = tail_line;
    put_symbol(symbol_line(3), case_symbol_length(3));
    put_symbol(symbol_line(4), case_symbol_length(4));
    read_short_symbol(1'b0, "before the short symbol ahead of the third switch");
    symbols = int'(status_word[31:16]);

    wait_tick(line_tick(next_line + guard_samples(line_guard(next_line)) + 1750));
    switch_plan(1'b1, resume_line, 0);
    read_short_symbol(1'b1, "after a switch that followed a short symbol");
    check_status_fields(symbols + 1, 1'b1, "after the third switch");
    read_short_symbol(1'b0, "in the read after the one that returned it across the switch");
    wait_tick(resync_tick + guard_samples(line_guard(resume_line)) + 4);
    read_short_symbol(1'b0, "after the symbol cut by the switch, once the next one began its useful part");
    check_status_fields(symbols + 1, 1'b1, "after the symbol cut by the third switch");
    wait_tick(resync_tick + guard_samples(line_guard(resume_line)) + USEFUL_SAMPLES + 1);
    wait_cycles(TICK_CYCLES);
    read_short_symbol(1'b0, "once the first symbol after the third switch is stored");
    check_status_fields(symbols + 2, 1'b1, "once the first symbol after the third switch is stored");
  endtask

  task automatic run_scan();
    logic [31:0] junk;
    int restart;
    load_case("workload");
    power_up();
    stop_unused_oscillator(1'b0);
    start_ticks(0);
    wait_tick(500);

    checks_on = 1'b0;
    phase_check_on = 1'b0;
    ticks_on = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #100.0;
    scan_clock_on = 1'b1;
    -> scan_clock_start;
    check_period(SCAN_PERIOD_NS, "in scan shift");
    for (int n = 0; n < 200; n++) begin
      @(negedge scan_clk);
      junk = next_noise();
      scan_in = junk[7:0];
    end
    scan_clock_on = 1'b0;
    #100.0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    #200.0;

    // In scan capture both reset ports act on their domains directly, without
    // the synchronizers, so an APB setup phase in the second pclk cycle after
    // release and a symbol start on the first core edge are both taken.
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_presetn = 1'b1;
    check_register(ADDR_ID, '1, ID_VALUE, "ID with no wait state after an APB reset in scan capture");
    @(negedge rx_clk);
    stimulus_line = 0;
    next_tick_edge = cycle + 2;
    ticks_on = 1'b1;
    @(posedge rx_clk);
    #(DRIVE_DELAY_NS / 2.0);
    core_rst_n = 1'b1;
    wait_cycles(4 * TICK_CYCLES);
    check_register(ADDR_STATUS, RX_FRAMED, RX_FRAMED,
                   "STATUS after a symbol start on the first core edge after a core reset in scan capture");
    ticks_on = 1'b0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100.0;
    scan_mode = 1'b0;
    scan_in = '0;
    #200.0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("functional mode after scan shift");
    phase_check_restart();
    wait_cycles(16);
    checks_on = 1'b1;
    check_period(osc_a_period_ns, "after scan shift");
    check_register(ADDR_ID, '1, ID_VALUE, "ID after scan shift and reset");
    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER after scan shift and reset");
    check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0, "BANDWIDTH after scan shift and reset");

    restart = tick_count;
    idle_low = restart;
    idle_high = MAX_TICKS;
    strict_ticks = 1'b1;
    start_ticks(0);
    check_framing(restart, cycle, "after scan shift");
  endtask

  initial begin
    apb_idle();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #0.1;
    $display("test %s, osc_a period %0.6f ns", test_name, osc_a_period_ns);
    case (test_name)
      "workload": run_workload();
      "saturation": run_saturation();
      "guards", "echo", "echo_long", "drift", "muted": run_plain_case();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_resets": run_both_resets();
      "switch": run_switch();
      "scan": run_scan();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

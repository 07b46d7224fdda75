--- a/tb/haboob_ecr_tb.sv
+++ b/tb/haboob_ecr_tb.sv
@@ -42,11 +42,20 @@
   localparam logic [31:0] CANCELLER_OTHER = 32'h0000_0A00;
   localparam logic [31:0] CANCELLER_FIELDS = 32'h0000_1F01;
   localparam int BUSY_BIT = 8;
+  localparam int CORE_ACCESS_WAITS_MIN = 4;
+  localparam int CORE_ACCESS_WAITS_MAX = 5;
 
   localparam logic [31:0] PILOT_LOCK = 32'h1;
   localparam logic [31:0] HISTORY_COMPLETE = 32'h2;
   localparam logic [31:0] TX_ACTIVE = 32'h4;
   localparam logic [31:0] RX_FRAMED = 32'h8;
+  localparam logic [31:0] SHORT_SYMBOL = 32'h100;
+  localparam int SHORT_SYMBOL_BIT = 8;
+
+  // Stimulus bits 27 to 0 are the case's (valid, start, guard, I, Q). The
+  // bench sets bit 28 on a symbol start that falls in a guard, which the
+  // framer must ignore, so no output symbol may start from it.
+  localparam int IGNORED_START_BIT = 28;
 
   // Ports
   logic        osc_a_clk;
@@ -121,6 +130,8 @@
   bit    osc_a_hold = 1'b0;
   bit    osc_b_hold = 1'b0;
   int    cycle = 0;
+  real   core_edge_ns = 0.0;
+  real   pclk_edge_ns = 0.0;
   int    tick_count;
   int    compared_count;
   int    valid_count;
@@ -194,6 +205,9 @@
     forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
   end
 
+  always @(posedge pclk)
+    pclk_edge_ns = $realtime;
+
   initial begin
     scan_clk = 1'b0;
     @(scan_clock_start);
@@ -264,6 +278,7 @@
   logic [31:0] expected [MAX_LINES];
   logic [31:0] coupling [MAX_TAPS + 2];
   int stimulus_count;
+  int presented_count;
   int expected_count;
   int coupling_delay;
   int coupling_taps;
@@ -300,6 +315,7 @@
     stimulus_count = 0;
     while (stimulus_count < MAX_LINES && stimulus[stimulus_count] != '1)
       stimulus_count++;
+    presented_count = stimulus_count;
     expected_count = 0;
     while (expected_count < MAX_LINES && expected[expected_count] != '1)
       expected_count++;
@@ -455,10 +471,10 @@
     g = tick_count;
     if (g >= MAX_TICKS)
       fail_now("tick record full");
-    word = stimulus_line < stimulus_count ? stimulus[stimulus_line] : 32'h0;
+    word = stimulus_line < presented_count ? stimulus[stimulus_line] : 32'h0;
     stimulus_line++;
     valid = word[27];
-    symbol = word[27] & word[26];
+    symbol = word[27] & word[26] & !word[IGNORED_START_BIT];
 
     sum_i = 0;
     sum_q = 0;
@@ -476,7 +492,7 @@
 
     if (valid) begin
       rx_valid = 1'b1;
-      rx_sym_start = symbol;
+      rx_sym_start = word[26];
       rx_guard = word[25:24];
       rx_i = saturate12(sample_i);
       rx_q = saturate12(sample_q);
@@ -542,6 +558,7 @@
       end
     end
     cycle++;
+    core_edge_ns = $realtime;
   endtask
 
   initial begin
@@ -767,6 +784,8 @@
   end
 
   // APB master
+  int apb_waits;
+
   task automatic apb_idle();
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -803,6 +822,7 @@
     end
     read_data = apb_prdata;
     error = apb_pslverr;
+    apb_waits = waits;
     if (waits > 0 && !aligned && address != ADDR_CANCELLER && address != ADDR_STATUS)
       fail($sformatf("APB access to 0x%03h took %0d wait states, the register file has none", address, waits));
     @(posedge pclk);
@@ -836,12 +856,6 @@
                      wanted, mask));
   endtask
 
-  task automatic read_symbol_count(output int count);
-    logic [31:0] data;
-    apb_read(ADDR_STATUS, data);
-    count = int'(data[31:16]);
-  endtask
-
   // Clock period of the exported core clock
   task automatic check_period(input real wanted_ns, input string what);
     real start_ns;
@@ -928,10 +942,15 @@
     apb_read(ADDR_STATUS, data);
     if (!data[3])
       fail($sformatf("STATUS.RX_FRAMED low after the first symbol start %s", what));
+    if (data[SHORT_SYMBOL_BIT])
+      fail($sformatf("STATUS.SHORT_SYMBOL high after the first symbol start %s", what));
     count_before = int'(data[31:16]);
     wait_tick(start_tick + guard_samples(input_guard[start_tick]) + USEFUL_SAMPLES + 1);
     wait_cycles(TICK_CYCLES);
-    read_symbol_count(count_after);
+    apb_read(ADDR_STATUS, data);
+    count_after = int'(data[31:16]);
+    if (data[SHORT_SYMBOL_BIT])
+      fail($sformatf("STATUS.SHORT_SYMBOL high once the first symbol is stored %s", what));
     if (count_after != (count_before + 1) % 65536)
       fail($sformatf("SYMBOL_COUNT went from %0d to %0d over the first symbol %s", count_before, count_after, what));
     if (cycle - first_edge > FRAMING_LIMIT_CYCLES)
@@ -940,6 +959,96 @@
              cycle - first_edge);
   endtask
 
+  // Traffic built from the case's own symbols
+  int tail_line;
+  int tail_source;
+
+  function automatic int symbol_line(input int index);
+    int line;
+    line = next_symbol_line(0);
+    for (int k = 0; k < index; k++)
+      line = next_symbol_line(line + 1);
+    return line;
+  endfunction
+
+  function automatic logic [1:0] line_guard(input int line);
+    return stimulus[line][25:24];
+  endfunction
+
+  function automatic int case_symbol_length(input int index);
+    return next_symbol_line(symbol_line(index) + 1) - symbol_line(index);
+  endfunction
+
+  // Length of a symbol of guard current whose successor, of guard next,
+  // begins its useful part after useful samples of the current one
+  function automatic int symbol_length(input logic [1:0] current, input logic [1:0] next, input int useful);
+    return useful + guard_samples(current) - guard_samples(next);
+  endfunction
+
+  // Tick of a line ahead of the driver, while the ticks run without a break
+  function automatic int line_tick(input int line);
+    return tick_count + line - stimulus_line;
+  endfunction
+
+  // Lines from line on are rewritten, and lines between the old end of the
+  // traffic and line carry no sample.
+  task automatic open_tail(input int line);
+    if (line <= stimulus_line + 1 || line >= MAX_LINES)
+      fail_now($sformatf("traffic cannot be rewritten from line %0d with the driver at line %0d", line, stimulus_line));
+    for (int n = presented_count; n < line; n++)
+      stimulus[n] = 32'h0;
+    tail_line = line;
+    presented_count = line;
+  endtask
+
+  // Appends length lines of the case symbol starting at source. A symbol
+  // longer than the source runs on into the next case symbol without its
+  // start.
+  task automatic put_symbol(input int source, input int length);
+    logic [31:0] word;
+    if (!stimulus[source][27] || !stimulus[source][26])
+      fail_now($sformatf("line %0d starts no symbol", source));
+    if (source + length > stimulus_count || tail_line + length > MAX_LINES)
+      fail_now($sformatf("%0d lines from line %0d do not fit", length, source));
+    for (int n = 0; n < length; n++) begin
+      word = stimulus[source + n];
+      if (n > 0)
+        word[26] = 1'b0;
+      stimulus[tail_line + n] = word;
+    end
+    tail_line += length;
+    tail_source = source + length;
+    presented_count = tail_line;
+  endtask
+
+  task automatic extend_symbol(input int count);
+    logic [31:0] word;
+    for (int n = 0; n < count; n++) begin
+      word = stimulus[tail_source + n];
+      word[26] = 1'b0;
+      stimulus[tail_line + n] = word;
+    end
+    tail_line += count;
+    tail_source += count;
+    presented_count = tail_line;
+  endtask
+
+  // STATUS reads of the short-symbol checks
+  logic [31:0] status_word;
+
+  task automatic read_short_symbol(input bit wanted, input string what, input bit aligned = 1'b0);
+    apb_read(ADDR_STATUS, status_word, 1'b0, aligned);
+    if (status_word[SHORT_SYMBOL_BIT] !== wanted)
+      fail($sformatf("STATUS.SHORT_SYMBOL %0b %s, expected %0b", status_word[SHORT_SYMBOL_BIT], what, wanted));
+  endtask
+
+  task automatic check_status_fields(input int symbols, input bit framed, input string what);
+    if (int'(status_word[31:16]) != symbols % 65536)
+      fail($sformatf("SYMBOL_COUNT %0d %s, expected %0d", status_word[31:16], what, symbols % 65536));
+    if (status_word[3] !== framed)
+      fail($sformatf("STATUS.RX_FRAMED %0b %s, expected %0b", status_word[3], what, framed));
+  endtask
+
   // With +trace_status, STATUS is printed at every input symbol start.
   task automatic trace_status();
     logic [31:0] data;
@@ -950,8 +1059,8 @@
       if (symbol_count != seen) begin
         seen = symbol_count;
         apb_read(ADDR_STATUS, data);
-        $display("tick %0d: STATUS lock %0b complete %0b tx %0b framed %0b phase %0d count %0d", tick_count,
-                 data[0], data[1], data[2], data[3], data[5:4], data[31:16]);
+        $display("tick %0d: STATUS lock %0b complete %0b tx %0b framed %0b phase %0d short %0b count %0d", tick_count,
+                 data[0], data[1], data[2], data[3], data[5:4], data[8], data[31:16]);
       end
     end
   endtask
@@ -979,6 +1088,24 @@
     return best_length > 2 * TICK_CYCLES ? best_start + best_length / 2 : -1;
   endfunction
 
+  // With poll_ticks set, STATUS is read every poll_ticks input ticks while
+  // the case runs, and no read may see SHORT_SYMBOL, since every symbol of
+  // a case is complete.
+  int poll_ticks = 0;
+  int poll_count = 0;
+
+  task automatic wait_tick_polling(input int g);
+    logic [31:0] data;
+    while (poll_ticks > 0 && tick_count + poll_ticks < g) begin
+      wait_tick(tick_count + poll_ticks);
+      apb_read(ADDR_STATUS, data);
+      poll_count++;
+      if (data[SHORT_SYMBOL_BIT])
+        fail($sformatf("STATUS.SHORT_SYMBOL high at tick %0d of a case with complete symbols", tick_count));
+    end
+    wait_tick(g);
+  endtask
+
   // Runs
   task automatic run_case_traffic(input bit figures);
     int symbols;
@@ -990,22 +1117,25 @@
       fork
         trace_status();
       join_none
-    wait_tick(2000);
-    check_register(ADDR_STATUS, PILOT_LOCK | HISTORY_COMPLETE | TX_ACTIVE, 32'h0, "STATUS before the first playout");
+    wait_tick_polling(2000);
+    check_register(ADDR_STATUS, PILOT_LOCK | HISTORY_COMPLETE | TX_ACTIVE | SHORT_SYMBOL, 32'h0,
+                   "STATUS before the first playout");
     gap_middle = output_gap_middle();
     if (gap_middle >= 0) begin
-      wait_tick(gap_middle);
-      check_register(ADDR_STATUS, TX_ACTIVE, 32'h0, "STATUS while the output stops in mid-case");
+      wait_tick_polling(gap_middle);
+      check_register(ADDR_STATUS, TX_ACTIVE | SHORT_SYMBOL, 32'h0, "STATUS while the output stops in mid-case");
     end
-    wait_tick(stimulus_count + 2);
+    wait_tick_polling(stimulus_count + 2);
     symbols = stored_symbols_in_case();
     if (stimulus_count + 2 < expected_count && expected[stimulus_count + 2][25])
-      check_register(ADDR_STATUS, 32'hFFFF_000F, {16'(symbols), 16'h000F}, "STATUS after the last input symbol");
+      check_register(ADDR_STATUS, 32'hFFFF_010F, {16'(symbols), 16'h000F}, "STATUS after the last input symbol");
     else
-      check_register(ADDR_STATUS, 32'hFFFF_000B, {16'(symbols), 16'h000B}, "STATUS after the last input symbol");
+      check_register(ADDR_STATUS, 32'hFFFF_010B, {16'(symbols), 16'h000B}, "STATUS after the last input symbol");
     wait_case_end(case_length());
     if (expected_first_valid >= 0 && paired_count == 0)
       fail("no output symbol was paired with its input symbol");
+    if (poll_ticks > 0)
+      $display("STATUS read %0d times during the case, SHORT_SYMBOL never set", poll_count);
     if (figures) begin
       if (valid_count < 2)
         fail("fewer than two output samples, no throughput figure");
@@ -1022,7 +1152,7 @@
     check_register(ADDR_ID, '1, ID_VALUE, "ID after reset");
     check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0, "BANDWIDTH after reset");
     check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER after reset");
-    check_register(ADDR_STATUS, 32'h0000_000F, 32'h0, "STATUS after reset");
+    check_register(ADDR_STATUS, 32'h0000_010F, 32'h0, "STATUS after reset");
     apb_write(ADDR_CANCELLER, 32'hFFFF_FFFF);
     check_register(ADDR_CANCELLER, '1, CANCELLER_FIELDS, "CANCELLER written with ones");
     apb_write(ADDR_CANCELLER, CANCELLER_RESET);
@@ -1033,6 +1163,7 @@
     check_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
     apb_write(ADDR_BANDWIDTH, 32'h0);
     check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0, "BANDWIDTH after writing the plan in use");
+    poll_ticks = 1500;
     run_case_traffic(1'b1);
   endtask
 
@@ -1055,9 +1186,199 @@
 
   task automatic run_plain_case();
     load_case(test_name);
+    if (test_name == "guards")
+      build_guards_tail();
+    if (test_name == "drift")
+      build_sweep_lead();
     power_up();
     stop_unused_oscillator(1'b0);
     run_case_traffic(1'b0);
+    if (test_name == "guards")
+      run_guards_tail();
+    if (test_name == "drift")
+      run_short_symbol_sweep();
+  endtask
+
+  // After the guards case the traffic goes on with its symbols in an order
+  // that keeps the pilot phase: a complete symbol, one whose successor
+  // begins its useful part exactly 2,048 samples after its own, one with a
+  // symbol start inside its guard, a short one, and then two short ones in
+  // a row.
+  int exact_next_line;
+  int short_next_line;
+  int burst_next_line;
+
+  task automatic build_guards_tail();
+    int stray_line;
+    open_tail(stimulus_count);
+    put_symbol(symbol_line(1), case_symbol_length(1));
+    put_symbol(symbol_line(2), symbol_length(line_guard(symbol_line(2)), line_guard(symbol_line(3)), USEFUL_SAMPLES));
+    exact_next_line = tail_line;
+    put_symbol(symbol_line(3), case_symbol_length(3));
+    stray_line = exact_next_line + guard_samples(line_guard(exact_next_line)) / 2;
+    stimulus[stray_line][26] = 1'b1;
+    stimulus[stray_line][25:24] = 2'd0;
+    stimulus[stray_line][IGNORED_START_BIT] = 1'b1;
+    put_symbol(symbol_line(4), symbol_length(line_guard(symbol_line(4)), line_guard(symbol_line(5)), USEFUL_SAMPLES - 1));
+    short_next_line = tail_line;
+    put_symbol(symbol_line(5), symbol_length(line_guard(symbol_line(5)), line_guard(symbol_line(6)), USEFUL_SAMPLES - 1));
+    put_symbol(symbol_line(6), symbol_length(line_guard(symbol_line(6)), line_guard(symbol_line(7)), USEFUL_SAMPLES - 1));
+    burst_next_line = tail_line;
+    put_symbol(symbol_line(7), case_symbol_length(7));
+  endtask
+
+  task automatic run_guards_tail();
+    int symbols;
+    pairing_on = 1'b0;
+    symbols = stored_symbols_in_case();
+
+    wait_tick(line_tick(exact_next_line + guard_samples(line_guard(exact_next_line)) + 4));
+    read_short_symbol(1'b0, "after a symbol of exactly 2,048 useful samples and a symbol start inside a guard");
+    check_status_fields(symbols + 2, 1'b1, "after a symbol of exactly 2,048 useful samples");
+
+    wait_tick(line_tick(short_next_line + guard_samples(line_guard(short_next_line)) + 4));
+    $display("short symbol stored at tick %0d", tick_count - 4);
+    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER while SHORT_SYMBOL is set");
+    apb_write(ADDR_CANCELLER, CANCELLER_RESET);
+    read_short_symbol(1'b1, "after a short symbol, a STATUS write and CANCELLER accesses");
+    check_status_fields(symbols + 4, 1'b1, "after a short symbol");
+    read_short_symbol(1'b0, "in the read after the one that returned it");
+    check_status_fields(symbols + 4, 1'b1, "in the read after the short symbol was returned");
+
+    wait_tick(line_tick(burst_next_line + guard_samples(line_guard(burst_next_line)) + 4));
+    read_short_symbol(1'b1, "after two short symbols in a row");
+    check_status_fields(symbols + 6, 1'b1, "after two short symbols in a row");
+    read_short_symbol(1'b0, "in the read after the one that returned two short symbols");
+  endtask
+
+  // Sweep of one STATUS read across the store of a short symbol
+  //
+  // Each point is a short symbol followed by a complete one. The read's
+  // setup phase is sampled offset and a half core cycles after the rx edge
+  // that takes the next symbol's first useful sample, so successive offsets
+  // move the core cycle that serves the read by exactly one, and the last
+  // offset whose first read returns 0 is served in the store's own cycle.
+  // The half cycle keeps the pclk edge clear of core edges. The short symbol
+  // starts up to SWEEP_SLIPS samples late, each sample moving the rx edges by
+  // 12 core cycles against pclk, so that a pclk edge falls within 1 ns of
+  // the wanted time.
+  localparam int SWEEP_FIRST_OFFSET = -1;
+  localparam int SWEEP_LAST_OFFSET = 8;
+  localparam int SWEEP_SLIPS = 16;
+
+  task automatic build_sweep_lead();
+    open_tail(stimulus_count);
+    put_symbol(symbol_line(0), case_symbol_length(0));
+  endtask
+
+  task automatic run_short_symbol_sweep();
+    int sources [$];
+    int source_index;
+    int base_cycle;
+    real base_ns;
+    real period_ns;
+    int symbols;
+    int short_source;
+    int next_source;
+    int short_length;
+    int store_line;
+    int store_tick;
+    int store_edge;
+    real edge_ns;
+    real target_ns;
+    real launch_ns;
+    real error_ns;
+    int best_slip;
+    real best_launch_ns;
+    real best_edge_ns;
+    real best_error_ns;
+    logic [31:0] first;
+    logic [31:0] second;
+    int points;
+    int first_count;
+    int second_count;
+    int same_cycle_offset;
+
+    pairing_on = 1'b0;
+    for (int line = next_symbol_line(0); line < stimulus_count; line = next_symbol_line(line + 1))
+      sources.push_back(line);
+    @(posedge rx_clk);
+    #(DRIVE_DELAY_NS);
+    base_cycle = cycle;
+    base_ns = core_edge_ns;
+    read_short_symbol(1'b0, "before the sweep");
+    symbols = int'(status_word[31:16]);
+
+    source_index = 1;
+    points = 0;
+    first_count = 0;
+    second_count = 0;
+    for (int offset = SWEEP_FIRST_OFFSET; offset <= SWEEP_LAST_OFFSET && first_count < 2; offset++) begin
+      short_source = sources[source_index % sources.size()];
+      next_source = sources[(source_index + 1) % sources.size()];
+      source_index += 2;
+      short_length = symbol_length(line_guard(short_source), line_guard(next_source), USEFUL_SAMPLES - 1);
+
+      period_ns = (core_edge_ns - base_ns) / real'(cycle - base_cycle);
+      best_slip = -1;
+      best_error_ns = PCLK_PERIOD_NS;
+      for (int slip = 0; slip < SWEEP_SLIPS; slip++) begin
+        store_line = tail_line + slip + short_length + guard_samples(line_guard(next_source));
+        store_edge = next_tick_edge + TICK_CYCLES * (store_line - stimulus_line);
+        edge_ns = core_edge_ns + real'(store_edge - cycle) * period_ns;
+        target_ns = edge_ns + (real'(offset) + 0.5) * period_ns;
+        launch_ns = pclk_edge_ns + PCLK_PERIOD_NS * $floor((target_ns - pclk_edge_ns) / PCLK_PERIOD_NS + 0.5);
+        error_ns = launch_ns > target_ns ? launch_ns - target_ns : target_ns - launch_ns;
+        if (error_ns < best_error_ns) begin
+          best_error_ns = error_ns;
+          best_slip = slip;
+          best_launch_ns = launch_ns;
+          best_edge_ns = edge_ns;
+        end
+      end
+      if (best_error_ns > 1.0)
+        fail_now($sformatf("no pclk edge within 1 ns of sweep offset %0d", offset));
+
+      extend_symbol(best_slip);
+      put_symbol(short_source, short_length);
+      store_line = tail_line + guard_samples(line_guard(next_source));
+      put_symbol(next_source, case_symbol_length((source_index - 1) % sources.size()));
+      store_tick = line_tick(store_line);
+
+      if ($realtime > best_launch_ns - PCLK_PERIOD_NS - 0.5)
+        fail_now($sformatf("sweep offset %0d planned too late", offset));
+      while ($realtime < best_launch_ns - PCLK_PERIOD_NS - 0.5)
+        @(posedge pclk);
+      #(DRIVE_DELAY_NS);
+      apb_read(ADDR_STATUS, first, 1'b0, 1'b1);
+      wait_tick(store_tick + 4);
+      apb_read(ADDR_STATUS, second);
+      symbols += 2;
+      points++;
+      $display("sweep offset %0d: setup phase sampled %0.3f ns after the rx edge of the store, SHORT_SYMBOL %0b then %0b",
+               offset, best_launch_ns - best_edge_ns, first[SHORT_SYMBOL_BIT], second[SHORT_SYMBOL_BIT]);
+      if (first[SHORT_SYMBOL_BIT] + second[SHORT_SYMBOL_BIT] != 1)
+        fail($sformatf("short symbol at tick %0d returned by %0d of two STATUS reads at sweep offset %0d", store_tick,
+                       first[SHORT_SYMBOL_BIT] + second[SHORT_SYMBOL_BIT], offset));
+      if (offset == SWEEP_FIRST_OFFSET && first[SHORT_SYMBOL_BIT])
+        fail("the sweep's first read already returns the short symbol, so it misses the store");
+      if (first[SHORT_SYMBOL_BIT])
+        first_count++;
+      if (second[SHORT_SYMBOL_BIT])
+        second_count++;
+      if (!first[SHORT_SYMBOL_BIT] && first_count == 0)
+        same_cycle_offset = offset;
+      status_word = second;
+      check_status_fields(symbols, 1'b1, $sformatf("after the short symbol of sweep offset %0d", offset));
+    end
+    $display("sweep: %0d offsets, short symbol returned by the first read at %0d and by the second at %0d", points,
+             first_count, second_count);
+    if (first_count < 2 || second_count == 0)
+      fail("the sweep did not cross the store of the short symbol");
+    else
+      $display("sweep offset %0d served its first read in the store's cycle, and the second read returned the symbol",
+               same_cycle_offset);
   endtask
 
   task automatic run_core_reset();
@@ -1068,6 +1389,9 @@
     int reset_tick;
     int release_tick;
     int restart_tick;
+    int cut_line;
+    int first_line;
+    int first_useful;
     load_case("func7");
     if (expected_first_valid < 0)
       fail_now("case func7 transmits nothing");
@@ -1088,6 +1412,17 @@
     if (restart_tick >= stimulus_count ||
         restart_tick + guard_samples(stimulus[restart_tick][25:24]) + USEFUL_SAMPLES > stimulus_count)
       fail_now("case func7 ends before a whole symbol follows the core reset");
+
+    // After the case a short symbol sets SHORT_SYMBOL, a second core reset
+    // cuts the next symbol, and the symbol after the reset begins its useful
+    // part 1,000 samples after the cut one's.
+    open_tail(stimulus_count);
+    put_symbol(symbol_line(0), symbol_length(line_guard(symbol_line(0)), line_guard(symbol_line(1)), USEFUL_SAMPLES - 1));
+    cut_line = tail_line;
+    put_symbol(symbol_line(1), guard_samples(line_guard(symbol_line(1))) + 1000 - guard_samples(line_guard(symbol_line(2))));
+    first_line = tail_line;
+    put_symbol(symbol_line(2), case_symbol_length(2));
+    put_symbol(symbol_line(3), case_symbol_length(3));
     compare_low = 0;
     compare_high = reset_tick + 1;
     idle_low = reset_tick + 1;
@@ -1124,18 +1459,63 @@
     apb_read(ADDR_CANCELLER, data, 1'b1, 1'b1);
     repeat (4) @(posedge pclk);
     check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER after the core reset");
-    check_register(ADDR_STATUS, RX_FRAMED | TX_ACTIVE, 32'h0, "STATUS before the first symbol start after the core reset");
+    check_register(ADDR_STATUS, RX_FRAMED | TX_ACTIVE | SHORT_SYMBOL, 32'h0,
+                   "STATUS before the first symbol start after the core reset");
     check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0000_0001, "BANDWIDTH after the core reset");
     check_period(OSC_B_PERIOD_NS, "after the core reset");
 
     check_framing(restart_tick, tick_edge[release_tick], "after the core reset");
+
+    wait_tick(line_tick(cut_line + guard_samples(line_guard(cut_line)) + 500));
+    @(posedge rx_clk);
+    #(DRIVE_DELAY_NS);
+    core_rst_n = 1'b0;
+    $display("core reset asserted at tick %0d with SHORT_SYMBOL set, in mid-symbol", tick_count);
+    wait_tick(line_tick(cut_line + guard_samples(line_guard(cut_line)) + 700));
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    core_rst_n = 1'b1;
+    $display("core reset released at tick %0d", tick_count);
+    apb_read(ADDR_STATUS, data, 1'b1, 1'b1);
+    if (data !== 32'h0 || apb_waits != 0)
+      fail($sformatf("STATUS read in the first cycle after the core reset: 0x%08h after %0d wait states, expected 0 with none",
+                     data, apb_waits));
+    repeat (4) @(posedge pclk);
+    read_short_symbol(1'b0, "after a core reset that followed a short symbol");
+    check_status_fields(0, 1'b0, "after the second core reset");
+    first_useful = first_line + guard_samples(line_guard(first_line));
+    wait_tick(line_tick(first_useful + 4));
+    read_short_symbol(1'b0, "once the symbol after the core reset began its useful part 1,000 samples after the cut one's");
+    check_status_fields(0, 1'b1, "in the first symbol after the second core reset");
+    wait_tick(line_tick(first_useful + USEFUL_SAMPLES) + 1);
+    wait_cycles(TICK_CYCLES);
+    read_short_symbol(1'b0, "once the first symbol after the second core reset is stored");
+    check_status_fields(1, 1'b1, "once the first symbol after the second core reset is stored");
     wait_cycles(2 * TICK_CYCLES);
   endtask
 
   task automatic run_apb_reset();
+    logic [31:0] data;
+    int first_next_line;
+    int second_next_line;
+    int normal_waits;
+    int first_waits;
+    bit first_short;
     load_case("func7");
     if (expected_first_valid < 0)
       fail_now("case func7 transmits nothing");
+
+    // After the case the traffic goes on with two short symbols, the first
+    // returned across an APB reset and the second left to a read that an APB
+    // reset cuts.
+    open_tail(stimulus_count);
+    put_symbol(symbol_line(0), symbol_length(line_guard(symbol_line(0)), line_guard(symbol_line(1)), USEFUL_SAMPLES - 1));
+    first_next_line = tail_line;
+    put_symbol(symbol_line(1), case_symbol_length(1));
+    put_symbol(symbol_line(2), symbol_length(line_guard(symbol_line(2)), line_guard(symbol_line(3)), USEFUL_SAMPLES - 1));
+    second_next_line = tail_line;
+    put_symbol(symbol_line(3), case_symbol_length(3));
+    put_symbol(symbol_line(4), case_symbol_length(4));
     power_up();
 
     // A switch accepted over APB goes ahead through an APB reset that follows
@@ -1171,12 +1551,63 @@
     check_register(ADDR_CANCELLER, '1, CANCELLER_RESET, "CANCELLER in the first cycle after the APB reset", 1'b1);
     check_register(ADDR_BANDWIDTH, 32'h0000_0101, 32'h0000_0001, "BANDWIDTH after the APB reset");
     check_register(ADDR_ID, '1, ID_VALUE, "ID after the APB reset");
-    check_register(ADDR_STATUS, 32'h0000_000F, 32'h0000_000F, "STATUS after the APB reset");
+    check_register(ADDR_STATUS, 32'h0000_010F, 32'h0000_000F, "STATUS after the APB reset");
     check_period(OSC_B_PERIOD_NS, "after the APB reset");
 
     wait_case_end(case_length());
     if (paired_count == 0)
       fail("no output symbol was paired with its input symbol");
+    pairing_on = 1'b0;
+
+    wait_tick(line_tick(first_next_line + guard_samples(line_guard(first_next_line)) + 4));
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_presetn = 1'b0;
+    $display("APB reset asserted at tick %0d with SHORT_SYMBOL set", tick_count);
+    repeat (4) @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_presetn = 1'b1;
+    read_short_symbol(1'b1, "in the first cycle after an APB reset that followed a short symbol", 1'b1);
+    first_waits = apb_waits;
+    read_short_symbol(1'b0, "in the read after the one that returned it across the APB reset");
+    normal_waits = apb_waits;
+    $display("STATUS read in the first cycle after the APB reset: %0d wait states, the next read %0d", first_waits,
+             normal_waits);
+    if (first_waits < CORE_ACCESS_WAITS_MIN + 1 || first_waits > CORE_ACCESS_WAITS_MAX + 2)
+      fail($sformatf("STATUS read in the first cycle after the APB reset took %0d wait states, expected %0d to %0d",
+                     first_waits, CORE_ACCESS_WAITS_MIN + 1, CORE_ACCESS_WAITS_MAX + 2));
+    if (normal_waits < CORE_ACCESS_WAITS_MIN || normal_waits > CORE_ACCESS_WAITS_MAX)
+      fail($sformatf("STATUS read after the APB reset took %0d wait states, expected %0d to %0d", normal_waits,
+                     CORE_ACCESS_WAITS_MIN, CORE_ACCESS_WAITS_MAX));
+
+    // Either the cut read cleared SHORT_SYMBOL or the next read returns it.
+    wait_tick(line_tick(second_next_line + guard_samples(line_guard(second_next_line)) + 4));
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDR_STATUS;
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_penable = 1'b1;
+    repeat (3) begin
+      @(negedge pclk);
+      if (apb_pready)
+        fail("STATUS read completed before the APB reset meant to cut it");
+    end
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_presetn = 1'b0;
+    apb_idle();
+    $display("APB reset asserted at tick %0d in a STATUS read with SHORT_SYMBOL set", tick_count);
+    repeat (4) @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_presetn = 1'b1;
+    apb_read(ADDR_STATUS, data);
+    first_short = data[SHORT_SYMBOL_BIT];
+    read_short_symbol(1'b0, "in the second read after an APB reset cut a STATUS read");
+    $display("after the cut STATUS read SHORT_SYMBOL reads %0b, then 0", first_short);
 
     apb_write(ADDR_CANCELLER, CANCELLER_OTHER);
     @(posedge pclk);
@@ -1203,12 +1634,21 @@
 
   task automatic run_both_resets();
     int restart;
+    int short_line;
     load_case("func7");
+
+    // The first symbol before the resets is short, so SHORT_SYMBOL is set
+    // when they fall.
+    open_tail(stimulus_count);
+    short_line = tail_line;
+    put_symbol(symbol_line(0), symbol_length(line_guard(symbol_line(0)), line_guard(symbol_line(1)), USEFUL_SAMPLES - 1));
+    put_symbol(symbol_line(1), case_symbol_length(1));
+    put_symbol(symbol_line(2), case_symbol_length(2));
     power_up();
     select_plan(1'b1);
     idle_low = 0;
     idle_high = MAX_TICKS;
-    start_ticks(0);
+    start_ticks(short_line);
     wait_tick(3000);
 
     @(posedge pclk);
@@ -1226,6 +1666,8 @@
     check_register(ADDR_BANDWIDTH, 32'h0000_0001, 32'h0, "BANDWIDTH in the first cycle after both resets", 1'b1);
     wait_not_busy(1'b0, "after both resets");
     check_period(osc_a_period_ns, "after both resets");
+    read_short_symbol(1'b0, "after both resets, which fell with SHORT_SYMBOL set");
+    check_status_fields(0, 1'b0, "after both resets");
 
     restart = tick_count;
     start_ticks(0);
@@ -1294,6 +1736,10 @@
 
   task automatic run_switch();
     int line_after;
+    int current_line;
+    int next_line;
+    int resume_line;
+    int symbols;
     load_case("workload");
     power_up();
     start_ticks(0);
@@ -1307,6 +1753,34 @@
     switch_plan(1'b0, 0, 1);
     check_framing(resync_tick, new_clock_edge, "after the switch to 8 MHz");
     check_resume(0);
+
+    // The symbol in progress is cut to a short one, and a third switch falls
+    // 1,750 samples into the useful part of the symbol after it, while the
+    // short one is equalized.
+    current_line = stimulus_line;
+    while (current_line > 0 && !(stimulus[current_line][27] && stimulus[current_line][26]))
+      current_line--;
+    open_tail(current_line + symbol_length(line_guard(current_line), line_guard(symbol_line(2)), USEFUL_SAMPLES - 1));
+    next_line = tail_line;
+    put_symbol(symbol_line(2), case_symbol_length(2));
+    resume_line = tail_line;
+    put_symbol(symbol_line(3), case_symbol_length(3));
+    put_symbol(symbol_line(4), case_symbol_length(4));
+    read_short_symbol(1'b0, "before the short symbol ahead of the third switch");
+    symbols = int'(status_word[31:16]);
+
+    wait_tick(line_tick(next_line + guard_samples(line_guard(next_line)) + 1750));
+    switch_plan(1'b1, resume_line, 0);
+    read_short_symbol(1'b1, "after a switch that followed a short symbol");
+    check_status_fields(symbols + 1, 1'b1, "after the third switch");
+    read_short_symbol(1'b0, "in the read after the one that returned it across the switch");
+    wait_tick(resync_tick + guard_samples(line_guard(resume_line)) + 4);
+    read_short_symbol(1'b0, "after the symbol cut by the switch, once the next one began its useful part");
+    check_status_fields(symbols + 1, 1'b1, "after the symbol cut by the third switch");
+    wait_tick(resync_tick + guard_samples(line_guard(resume_line)) + USEFUL_SAMPLES + 1);
+    wait_cycles(TICK_CYCLES);
+    read_short_symbol(1'b0, "once the first symbol after the third switch is stored");
+    check_status_fields(symbols + 2, 1'b1, "once the first symbol after the third switch is stored");
   endtask
 
   task automatic run_scan();

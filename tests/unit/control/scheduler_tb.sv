// Scheduler against a precomputed timetable: pass starts, playout at the
// calibrated offset with guard, buffer and transmit decision, short symbols
// dropped with their pilot phase steps, a full playout queue, merged symbols
// and the history clear after them, and three clock switches through a
// model of the switch that stops the clock while it changes the selection.
module scheduler_tb;

  localparam int PLAYOUT_AFTER_START = 67194;
  localparam int OFFSETS [5] = '{0, 12500, 13800, 19800, 21900};

  logic clock = 1'b0;
  logic running = 1'b1;
  logic reset_n = 1'b0;
  logic symbol_start = 1'b0;
  logic [1:0] symbol_guard = '0;
  logic symbol_stored = 1'b0;
  logic symbol_short = 1'b0;
  logic symbol_merged = 1'b0;
  logic stored_buffer = 1'b0;
  logic history_complete = 1'b0;
  logic plan_request = 1'b0;
  logic plan_requested = 1'b0;
  logic plan_active = 1'b0;

  logic        plan_select;
  logic        plan_load;
  logic        switch_done;
  logic [4:0]  starts;
  logic        abort;
  logic        history_clear;
  logic        process_rx_buffer;
  logic        process_tx_buffer;
  logic        playout_start;
  logic        playout_buffer;
  logic        playout_transmit;
  logic [1:0]  playout_guard;
  logic        mute;
  logic        framer_hold;
  logic [15:0] symbol_count;
  logic        playout_full;
  logic [1:0]  pilot_step;

  // The switch model stops the clock low while it changes over
  always begin
    #5;
    if (clock || running) clock = !clock;
  end

  ecr_scheduler dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .symbol_start      (symbol_start),
    .symbol_guard      (symbol_guard),
    .symbol_stored     (symbol_stored),
    .symbol_short      (symbol_short),
    .symbol_merged     (symbol_merged),
    .stored_buffer     (stored_buffer),
    .history_complete  (history_complete),
    .pilot_locked      (1'b0),
    .fft_done          (1'b0),
    .pilots_done       (1'b0),
    .weights_done      (1'b0),
    .equalize_done     (1'b0),
    .ifft_done         (1'b0),
    .plan_request      (plan_request),
    .plan_requested    (plan_requested),
    .plan_active       (plan_active),
    .plan_select       (plan_select),
    .plan_load         (plan_load),
    .switch_done       (switch_done),
    .fft_start         (starts[0]),
    .pilots_start      (starts[1]),
    .weights_start     (starts[2]),
    .equalize_start    (starts[3]),
    .ifft_start        (starts[4]),
    .abort             (abort),
    .history_clear     (history_clear),
    .process_rx_buffer (process_rx_buffer),
    .process_tx_buffer (process_tx_buffer),
    .playout_start     (playout_start),
    .playout_buffer    (playout_buffer),
    .playout_transmit  (playout_transmit),
    .playout_guard     (playout_guard),
    .mute              (mute),
    .framer_hold       (framer_hold),
    .symbol_count      (symbol_count),
    .playout_full      (playout_full),
    .pilot_step        (pilot_step)
  );

  int cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  // Timetable of symbols, as the framer would report them

  int start_guard [int];
  int stored_parity [int];
  int short_parity [int];
  int expected_start [5][int];
  int expected_rx_buffer [int];
  int expected_tx_buffer [int];
  int expected_step [int];
  int playout_due [int];
  bit playout_dropped [int];
  int playout_parity [int];
  int playout_guard_due [int];
  int weights_cycle [int];
  int next_start;
  int weights_list [$];
  int start_list [$];
  int full_from [$];
  int full_until [$];
  bit merged_cycle [int];
  bit clear_due [int];
  bit clear_pending = 1'b0;
  int stored_total = 0;
  int planned_transmitted = 0;
  int release_cycle = 0;

  // Lays out `count` symbols from cycle `first`, the first of them in
  // receive buffer 0 and transmit buffer `first_tx`. Symbol k lasts its guard, 2,048 samples and deltas[k]. It is short
  // when the next useful part begins before its 2,048th useful sample, and
  // is then stored as that part begins, into the buffer that the next
  // symbol fills again. Transmit buffers alternate over the symbols that are
  // processed, and each processed symbol's pilot phase steps by one more for
  // every short symbol dropped since the previous one. With `transmit_all`
  // every complete symbol is counted as transmitted. Symbol `merged_index`
  // is merged. It is stored when a complete one would be, but reported short
  // with symbol_merged and dropped, and the next complete symbol clears the
  // history one cycle after its store is taken.
  task automatic plan_symbols(int first, int count, int guards [$], int deltas [$], int cut_at = 1 << 30,
                              bit transmit_all = 1'b0, int first_tx = 0, int merged_index = -1);
    int s = first;
    int rx_buffer = 0;
    int processed = first_tx;
    int dropped = 0;
    weights_list.delete();
    start_list.delete();
    for (int k = 0; k < count; k++) begin
      int g = 64 << guards[k];
      int length = g + 2048 + deltas[k];
      int next_guard = k + 1 < count ? 64 << guards[k + 1] : 0;
      bit short_symbol = k + 1 < count && deltas[k] + next_guard < 0;
      bit dropped_symbol = short_symbol || k == merged_index;
      int stored = short_symbol ? s + 12 * (length + next_guard) + 4 : s + 12 * (g + 2047) + 4;
      if (s < cut_at) begin
        start_guard[s] = guards[k];
        start_list.push_back(s);
      end
      if (stored < cut_at) begin
        stored_total++;
        if (dropped_symbol) begin
          short_parity[stored] = rx_buffer;
          if (k == merged_index) begin
            merged_cycle[stored] = 1'b1;
            clear_pending = 1'b1;
          end
          dropped++;
        end else begin
          stored_parity[stored] = rx_buffer;
          if (clear_pending) clear_due[stored + 1] = 1'b1;
          clear_pending = 1'b0;
          for (int p = 0; p < 5; p++) begin
            if (stored + 1 + OFFSETS[p] < cut_at) expected_start[p][stored + 1 + OFFSETS[p]] = k;
          end
          expected_rx_buffer[stored + 1] = rx_buffer;
          if (stored + 1 + OFFSETS[3] < cut_at) expected_tx_buffer[stored + 1 + OFFSETS[3]] = processed % 2;
          if (processed > first_tx) expected_step[stored + 1 + OFFSETS[1]] = (1 + dropped) % 4;
          weights_cycle[s] = stored + 1 + OFFSETS[2];
          rx_buffer = 1 - rx_buffer;
        end
      end
      if (!dropped_symbol) weights_list.push_back(stored + 1 + OFFSETS[2]);
      if (s + PLAYOUT_AFTER_START < cut_at && stored < cut_at) begin
        playout_due[s + PLAYOUT_AFTER_START] = s;
        playout_dropped[s + PLAYOUT_AFTER_START] = dropped_symbol;
        playout_parity[s + PLAYOUT_AFTER_START] = processed % 2;
        playout_guard_due[s + PLAYOUT_AFTER_START] = guards[k];
        if (transmit_all && !dropped_symbol) planned_transmitted++;
      end
      if (!dropped_symbol) begin
        processed++;
        dropped = 0;
      end
      s += 12 * length;
    end
    next_start = s;

    // Eight symbols wait for playout from a start until the oldest of them
    // plays out. The framer ignores any start in that time.
    for (int k = 0; k < start_list.size(); k++) begin
      int waiting = 0;
      int oldest = 1 << 30;
      for (int j = 0; j <= k; j++) begin
        if (start_list[j] + PLAYOUT_AFTER_START > start_list[k]) begin
          waiting++;
          if (start_list[j] + PLAYOUT_AFTER_START < oldest) oldest = start_list[j] + PLAYOUT_AFTER_START;
        end
      end
      if (waiting > 8) $fatal(1, "the timetable has a start with the playout queue full");
      if (waiting == 8) begin
        full_from.push_back(start_list[k]);
        full_until.push_back(oldest);
      end
    end
  endtask

  // Drive the framer's pulses
  always @(negedge clock) begin
    symbol_start = start_guard.exists(cycle);
    symbol_guard = symbol_start ? 2'(start_guard[cycle]) : 2'(0);
    symbol_stored = stored_parity.exists(cycle);
    symbol_short = short_parity.exists(cycle);
    symbol_merged = merged_cycle.exists(cycle);
    stored_buffer = symbol_stored ? 1'(stored_parity[cycle]) : symbol_short ? 1'(short_parity[cycle]) : 1'b0;
  end

  // The estimator's history fills at the weights pass of `complete_from`,
  // and a history clear moves that to `refill_from`.
  int complete_from = 1 << 30;
  int refill_from = 1 << 30;
  always @(posedge clock) begin
    if (history_clear) complete_from <= refill_from;
  end
  always @(negedge clock) history_complete = cycle >= complete_from;

  // Checker

  int errors = 0;
  int playouts = 0;
  int transmitted = 0;
  int decided [int];
  int hold_until = -1;
  int hold_from = 1 << 30;

  task automatic fail(string message);
    if (errors < 12) $display("FAIL cycle %0d %s", cycle, message);
    errors++;
  endtask

  always @(negedge clock) begin
    if (reset_n) begin
      for (int p = 0; p < 5; p++) begin
        if (starts[p] !== expected_start[p].exists(cycle)) fail($sformatf("pass %0d start %b", p, starts[p]));
      end
      if (starts[2]) decided[cycle] = int'(history_complete);
      if (starts[1] && expected_step.exists(cycle) && pilot_step !== 2'(expected_step[cycle])) begin
        fail($sformatf("pilot_step %0d expected %0d", pilot_step, expected_step[cycle]));
      end
      if (expected_rx_buffer.exists(cycle) && process_rx_buffer !== 1'(expected_rx_buffer[cycle])) fail("process_rx_buffer");
      if (starts[3] && expected_tx_buffer.exists(cycle) && process_tx_buffer !== 1'(expected_tx_buffer[cycle])) begin
        fail("process_tx_buffer");
      end
      if (starts[4] && process_tx_buffer !== 1'(expected_tx_buffer[cycle - (OFFSETS[4] - OFFSETS[3])])) fail("process_tx_buffer at ifft");
      if (playout_start !== playout_due.exists(cycle)) fail($sformatf("playout_start %b", playout_start));
      if (playout_start && playout_due.exists(cycle) && playout_dropped[cycle]) begin
        if (playout_transmit !== 1'b0) fail("playout_transmit for a short symbol");
        playouts++;
      end else if (playout_start && playout_due.exists(cycle)) begin
        automatic int s = playout_due[cycle];
        automatic bit transmit = decided.exists(weights_cycle[s]) && decided[weights_cycle[s]] == 1;
        if (playout_buffer !== 1'(playout_parity[cycle])) fail("playout_buffer");
        if (playout_guard !== 2'(playout_guard_due[cycle])) fail("playout_guard");
        if (playout_transmit !== transmit) fail($sformatf("playout_transmit %b", playout_transmit));
        playouts++;
        if (playout_transmit) transmitted++;
      end
      begin
        automatic bit full = 1'b0;
        automatic bit near = 1'b0;
        for (int n = 0; n < full_from.size(); n++) begin
          if (cycle > full_from[n] + 2 && cycle < full_until[n] - 2) full = 1'b1;
          if ((cycle >= full_from[n] - 2 && cycle <= full_from[n] + 2) || (cycle >= full_until[n] - 2 && cycle <= full_until[n] + 2)) begin
            near = 1'b1;
          end
        end
        if (!near && playout_full !== full) begin
          fail($sformatf("playout_full %b with %0s symbols waiting", playout_full, full ? "eight" : "fewer than eight"));
        end
      end
      if (framer_hold !== (cycle >= hold_from && cycle < hold_until)) fail($sformatf("framer_hold %b", framer_hold));
      if (mute !== (cycle >= hold_from && cycle < hold_until)) fail($sformatf("mute %b", mute));
      if (switch_done !== (cycle == hold_until)) fail($sformatf("switch_done %b", switch_done));
      if (abort !== (cycle == hold_from)) fail($sformatf("abort %b", abort));
      if (history_clear !== (cycle == hold_from || cycle == release_cycle + 1 || clear_due.exists(cycle))) begin
        fail($sformatf("history_clear %b", history_clear));
      end
      if (plan_load !== (cycle == hold_from + 1)) fail($sformatf("plan_load %b", plan_load));
    end
  end

  // Clock switch: request in cycle `at`, then the model loads the selection,
  // lets the old clock run three cycles, stops it and resumes on the new one.
  task automatic switch_plan(bit plan);
    @(negedge clock);
    clear_pending = 1'b0;
    plan_request = 1'b1;
    plan_requested = plan;
    hold_from = cycle + 1;
    hold_until = 1 << 30;
    @(negedge clock);
    plan_request = 1'b0;
    while (!plan_load) @(negedge clock);
    if (plan_select !== plan) fail("plan_select");
    repeat (3) @(negedge clock);
    running = 1'b0;
    #200;
    plan_active = plan_select;
    hold_until = cycle + 1;
    running = 1'b1;
    repeat (5) @(negedge clock);
  endtask

  initial begin
    int guards [$];
    int deltas [$];
    int cut;

    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    release_cycle = cycle;
    repeat (5) @(negedge clock);

    // Every guard, a short and a long symbol. The history completes one
    // cycle after the third symbol's weights pass starts, too late for it.
    cut = 100 + 7 * 28000;
    guards = '{0, 3, 1, 2, 0, 3, 0, 2};
    deltas = '{0, 0, -1, 1, 0, 0, 0, 0};
    plan_symbols(100, 8, guards, deltas, cut);
    complete_from = weights_list[2] + 1;
    wait (cycle == cut - 1);
    switch_plan(1'b1);

    // The history completes exactly when the second symbol's weights pass starts
    cut = cycle + 20 + 4 * 28000;
    guards = '{1, 1, 2, 0, 3, 1};
    deltas = '{0, 0, 0, 0, 0, 0};
    plan_symbols(cycle + 20, 6, guards, deltas, cut);
    complete_from = weights_list[1];
    wait (cycle == cut - 1);
    switch_plan(1'b0);

    guards = '{2, 2, 2, 2, 2};
    deltas = '{0, 0, 0, 0, 0};
    plan_symbols(cycle + 7, 5, guards, deltas);
    complete_from = cycle;
`ifdef BAD_INPUT
    complete_from = weights_list[3] + 1;
`endif
    wait (cycle == next_start + 70000);

    // Short symbols: next starts on useful sample 1,000, on the first useful
    // sample at guard 1/4, and twice in a row on the first useful sample.
    // Then five symbols of 64 samples each, and the eighth symbol waiting
    // raises playout_full until the oldest one's playout. There is no
    // switch before them, so the transmit buffers go on alternating.
    guards = '{0, 1, 3, 0, 2, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    deltas = '{0, 1000 - 2048, -2048, 0, 0, -2048, -2048, 0, 0, 0, 0, -2048, -2048, -2048, -2048, -2048, 0, 0};
    plan_symbols(cycle + 11, 18, guards, deltas, 1 << 30, 1'b1, 1);
    if (full_from.size() != 2) fail($sformatf("the timetable fills the playout queue %0d times", full_from.size()));
    wait (cycle == next_start + 70000);

    // Two complete symbols, five short ones and a merged one that took the
    // samples of two ignored starts, 128 more than its own. A switch during
    // the next symbol flushes the scheduler before that symbol is stored, so
    // no history clear follows the merged one.
    guards = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    deltas = '{0, 0, -2048, -2048, -2048, -2048, -2048, 128, 0};
    cut = cycle + 11 + 12 * (2 * 2112 + 5 * 64 + 2240 + 1000);
    complete_from = cycle;
    plan_symbols(cycle + 11, 9, guards, deltas, cut, 1'b0, 0, 7);
    wait (cycle == cut - 1);
    switch_plan(1'b1);

    // The same run after the switch, with five complete symbols after the
    // merged one. The first of them clears the history, which is complete
    // again at the weights pass of the fourth.
    guards = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    deltas = '{0, 0, -2048, -2048, -2048, -2048, -2048, 128, 0, 0, 0, 0, 0};
    plan_symbols(cycle + 20, 13, guards, deltas, 1 << 30, 1'b0, 0, 7);
    complete_from = cycle;
    refill_from = weights_list[5];
    wait (cycle == next_start + 70000);
    refill_from = 1 << 30;

    if (symbol_count != 16'(stored_total)) fail($sformatf("symbol_count %0d expected %0d", symbol_count, stored_total));
    $display("%0d playouts, %0d transmitted, %0d stored", playouts, transmitted, symbol_count);
    if (playouts != 45 || transmitted != 14 + planned_transmitted) fail("playout totals");
    if (clear_due.size() != 1) fail($sformatf("%0d history clears after a merged symbol planned, expected 1", clear_due.size()));
    if (errors == 0) $display("PASS scheduler");
    else $display("FAIL scheduler, %0d errors", errors);
    $finish;
  end

endmodule

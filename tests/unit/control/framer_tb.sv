// Receive framer with a stand-in canceller (residual = sample, 4 cycles
// later): every guard, symbols one sample short and long, a hold with a
// start ignored under it and a start in the first cycle after it, a reset
// in mid-symbol, short symbols, starts ignored while the playout queue is
// full and a hold that cuts a short symbol's store. Each complete symbol's
// buffer is compared with the samples that follow its guard.
module framer_tb;

  localparam int LATENCY = 4;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_sym_start = 1'b0;
  logic [1:0] rx_guard = '0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic framer_hold = 1'b0;
  logic playout_full = 1'b0;

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        residual_valid;
  logic [13:0] residual_i;
  logic [13:0] residual_q;
  logic        symbol_start;
  logic [1:0]  symbol_guard;
  logic        symbol_stored;
  logic        symbol_short;
  logic        symbol_merged;
  logic        stored_buffer;
  logic        fill_buffer;
  logic        framed;
  logic        rx_enable;
  logic        rx_write;
  logic [9:0]  rx_address;
  logic [63:0] rx_write_data;
  logic [63:0] rx_write_mask;

  always #5 clock = !clock;

  ecr_rx_framer #(.CANCEL_LATENCY(LATENCY)) dut (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (1'b0),
    .rx_valid       (rx_valid),
    .rx_sym_start   (rx_sym_start),
    .rx_guard       (rx_guard),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .framer_hold    (framer_hold),
    .playout_full   (playout_full),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .residual_valid (residual_valid),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .symbol_start   (symbol_start),
    .symbol_guard   (symbol_guard),
    .symbol_stored  (symbol_stored),
    .symbol_short   (symbol_short),
    .symbol_merged  (symbol_merged),
    .stored_buffer  (stored_buffer),
    .fill_buffer    (fill_buffer),
    .framed         (framed),
    .rx_enable      (rx_enable),
    .rx_write       (rx_write),
    .rx_address     (rx_address),
    .rx_write_data  (rx_write_data),
    .rx_write_mask  (rx_write_mask)
  );

  // Stand-in canceller

  logic [LATENCY-1:0] valid_delay;
  logic [23:0] sample_delay [LATENCY];

  always @(posedge clock) begin
    valid_delay <= {valid_delay[LATENCY-2:0], sample_valid};
    sample_delay[0] <= {sample_q, sample_i};
    for (int n = 1; n < LATENCY; n++) sample_delay[n] <= sample_delay[n - 1];
  end

  assign residual_valid = valid_delay[LATENCY-1] & reset_n;
  assign residual_i = 14'($signed(sample_delay[LATENCY-1][11:0]));
  assign residual_q = 14'($signed(sample_delay[LATENCY-1][23:12]));

  // Receive buffers routed by fill_buffer

  logic [63:0] unused_read [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    ecr_sram_1024x64 u_buffer (
      .clock      (clock),
      .enable     (rx_enable & (fill_buffer == 1'(b))),
      .write      (rx_write),
      .address    (rx_address),
      .write_data (rx_write_data),
      .write_mask (rx_write_mask),
      .read_data  (unused_read[b])
    );
  end

  // Input stream, sample n carries a value derived from n

  function automatic logic [11:0] value_i(int n);
    return 12'(n * 5 + 3);
  endfunction

  function automatic logic [11:0] value_q(int n);
    return 12'(n * 2741 + 1000);
  endfunction

  int cycle = 0;
  int sample_count = 0;
  int capture_cycle [int];
  int start_sample [int];
  int start_guard [int];
  int full_starts [$];
  bit hold_in_cycle [int];

  always @(posedge clock) cycle <= cycle + 1;

  always @(negedge clock) hold_in_cycle[cycle] = framer_hold;

  // With full set, the first sample's start comes while playout_full is
  // high, from the sample until the next one, and must be ignored.
  task automatic send(int count, bit with_start = 1'b0, int guard = 0, bit full = 1'b0);
    for (int k = 0; k < count; k++) begin
      @(negedge clock);
      rx_valid = 1'b1;
      rx_sym_start = with_start && k == 0;
      rx_guard = with_start && k == 0 ? 2'(guard) : 2'(3 - guard);
      rx_i = value_i(sample_count);
      rx_q = value_q(sample_count);
      playout_full = full && k == 0;
      capture_cycle[sample_count] = cycle + 1;
      if (with_start && k == 0 && !full) begin
        start_sample[cycle + 1] = sample_count;
        start_guard[cycle + 1] = guard;
      end
      if (with_start && k == 0 && full) full_starts.push_back(sample_count);
      sample_count++;
      // Between samples the other rx inputs carry noise
      repeat (11) begin
        @(negedge clock);
        rx_valid = 1'b0;
        {rx_sym_start, rx_guard, rx_i, rx_q} = 27'($urandom);
      end
    end
    playout_full = 1'b0;
  endtask

  task automatic send_symbol(int guard, int delta = 0);
    send((64 << guard) + 2048 + delta, 1'b1, guard);
  endtask

  // Checker

  int errors = 0;
  int stored_count = 0;
  int short_count = 0;
  int merged_count = 0;
  bit reuse_expected = 1'b0;
  bit reuse_buffer;
  int framed_starts [$];
  int framed_guards [$];
  bit framed_expected = 1'b0;
  bit buffer_expected = 1'b0;
  int check_at = -1;
  int check_buffer;
  int check_first;

  task automatic fail(string message);
    if (errors < 10) $display("FAIL cycle %0d %s", cycle, message);
    errors++;
  endtask

  function automatic logic [27:0] residual_word(int n);
    return {14'($signed(value_q(n))), 14'($signed(value_i(n)))};
  endfunction

  // A start ignored for a full queue merges the symbol being written when it
  // comes from useful sample 0 to 2,046, before the next start. On sample
  // 2,047 it leaves the symbol complete, as an accepted start would, and in
  // a guard it is a stray pulse.
  function automatic bit merged_into(int first, int bound);
    foreach (full_starts[n]) begin
      if (full_starts[n] >= first && full_starts[n] < bound) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      framed_expected <= 1'b0;
      buffer_expected <= 1'b0;
      reuse_expected <= 1'b0;
      framed_starts.delete();
      framed_guards.delete();
    end else if (framer_hold) begin
      framed_expected <= 1'b0;
      buffer_expected <= 1'b0;
      reuse_expected <= 1'b0;
      framed_starts.delete();
      framed_guards.delete();
    end else if (start_sample.exists(cycle)) begin
      framed_expected <= 1'b1;
    end
  end

  always @(negedge clock) begin
    if (!reset_n) begin
      if (sample_valid || rx_enable || symbol_start || symbol_stored || symbol_short || symbol_merged || framed) begin
        fail("activity in reset");
      end
    end else begin
      automatic bit start_due = start_sample.exists(cycle - 1) && !hold_in_cycle[cycle - 1];
      if (symbol_start !== start_due) fail($sformatf("symbol_start %b expected %b", symbol_start, start_due));
      if (symbol_start && start_due) begin
        if (symbol_guard !== 2'(start_guard[cycle - 1])) fail("symbol_guard");
        framed_starts.push_back(start_sample[cycle - 1]);
        framed_guards.push_back(start_guard[cycle - 1]);
      end
      if (framed !== framed_expected) fail($sformatf("framed %b expected %b", framed, framed_expected));
      if (rx_enable && hold_in_cycle.exists(cycle - 1) && hold_in_cycle[cycle - 1]) fail("write under hold");
      if (!rx_enable && (rx_write || rx_address != 0 || rx_write_mask != 0 || rx_write_data != 0)) begin
        fail("request outputs without a write");
      end

      if (symbol_merged && !symbol_short) fail("symbol_merged without symbol_short");

      // A symbol is short when the next useful part begins before its
      // 2,048th useful sample. It is stored with the write of that part's
      // first sample, and the next symbol goes to the same buffer. A merged
      // symbol is stored short when complete, or when cut as a short one.
      if (symbol_stored || symbol_short) begin
        if (framed_starts.size() == 0) begin
          fail("stored without a symbol");
        end else begin
          automatic int first = framed_starts.pop_front() + (64 << framed_guards.pop_front());
          automatic int last = first + 2047;
          automatic bit short_due = 1'b0;
          automatic int merge_bound = first + 2047;
          automatic bit merged_due;
          if (framed_starts.size() != 0 && framed_starts[0] + (64 << framed_guards[0]) < first + 2048) begin
            short_due = 1'b1;
            last = framed_starts[0] + (64 << framed_guards[0]);
          end
          if (framed_starts.size() != 0 && framed_starts[0] < merge_bound) merge_bound = framed_starts[0];
          merged_due = merged_into(first, merge_bound);
          if (symbol_stored === (short_due | merged_due) || symbol_short !== (short_due | merged_due)) begin
            fail($sformatf("symbol_stored %b symbol_short %b for a %0s symbol", symbol_stored, symbol_short,
                           merged_due ? "merged" : short_due ? "short" : "complete"));
          end
          if (symbol_merged !== merged_due) begin
            fail($sformatf("symbol_merged %b for a %0s symbol", symbol_merged,
                           merged_due ? "merged" : short_due ? "short" : "complete"));
          end
          if (cycle != capture_cycle[last] + LATENCY + 1) begin
            fail($sformatf("stored in cycle %0d, sample %0d captured in %0d", cycle, last, capture_cycle[last]));
          end
          if (stored_buffer !== buffer_expected) fail("buffer order");
          if (reuse_expected && stored_buffer !== reuse_buffer) begin
            fail($sformatf("symbol after a merged one stored in buffer %b, the merged one's is %b", stored_buffer,
                           reuse_buffer));
          end
          reuse_expected = merged_due;
          reuse_buffer = stored_buffer;
          if (short_due || merged_due) begin
            short_count++;
            if (merged_due) merged_count++;
          end else begin
            buffer_expected = !buffer_expected;
            check_at = cycle + 3;
            check_buffer = int'(stored_buffer);
            check_first = first;
            stored_count++;
          end
        end
      end

      if (cycle == check_at) begin
        automatic int mismatches = 0;
        for (int t = 0; t < 2048; t++) begin
          automatic logic [63:0] word = check_buffer == 0 ? g_buffer[0].u_buffer.memory[t % 1024]
                                                            : g_buffer[1].u_buffer.memory[t % 1024];
          automatic logic [31:0] half = word[32 * (t / 1024) +: 32];
          if (half !== {4'b0, residual_word(check_first + t)}) mismatches++;
        end
        if (mismatches != 0) fail($sformatf("%0d samples differ in buffer %0d", mismatches, check_buffer));
      end
    end
  end

  // Scenario

  initial begin
    repeat (5) @(negedge clock);
    reset_n = 1'b1;

    send(100);
    send_symbol(3);
    send_symbol(0);
    send_symbol(1, -1);
    send_symbol(2, 1);
    send_symbol(0, -1);
    send_symbol(2);

    // Hold in mid-symbol, a symbol under hold, then a start in the first cycle after
    fork
      send_symbol(1);
      begin
        repeat (12 * 500) @(posedge clock);
        #1 framer_hold = 1'b1;
      end
    join
    send_symbol(0);
    fork
      send_symbol(3);
      begin
        @(negedge clock);
        @(posedge clock);
        #1 framer_hold = 1'b0;
      end
    join
    send_symbol(0);

    // Reset in mid-symbol
    fork
      send_symbol(2);
      begin
        repeat (12 * 1000) @(posedge clock);
        reset_n = 1'b0;
        repeat (60) @(posedge clock);
        reset_n = 1'b1;
      end
    join
    send_symbol(1);

    // Short symbols: the next start on the first useful sample at guard
    // 1/8, on sample 1, on sample 1,000 and then on the first useful sample
    // again, so two are short in a row
    send(64 << 2, 1'b1, 2);
    send_symbol(0);
    send((64 << 1) + 1, 1'b1, 1);
    send_symbol(3);
    send((64 << 0) + 1000, 1'b1, 0);
    send(64 << 0, 1'b1, 0);
    send_symbol(2);

    // A start with the queue full, in mid-symbol, is ignored, and the symbol
    // takes its samples and is stored short as merged.
    send((64 << 1) + 700, 1'b1, 1);
    send(2048 - 700, 1'b1, 0, 1'b1);
    send_symbol(0);

    // Then one on the first useful sample of a symbol that cuts a short
    // one, with the ignored symbol sent whole
    send((64 << 0) + 500, 1'b1, 0);
    send(64 << 0, 1'b1, 0);
    send((64 << 0) + 2048, 1'b1, 0, 1'b1);
    send_symbol(1);

    // A start with the queue full on useful sample 2,047 leaves that symbol
    // complete, and the ignored symbol's later samples are not written.
    send((64 << 0) + 2047, 1'b1, 0);
    send((64 << 0) + 2048, 1'b1, 0, 1'b1);
    send_symbol(1);

    // A merged symbol cut short by the next start
    send((64 << 0) + 300, 1'b1, 0);
    send(700, 1'b1, 0, 1'b1);
    send_symbol(2);

    // A start with the queue full in a guard is a stray pulse, also while
    // the symbol before, 10 samples short, is finished from that guard.
    send_symbol(0, -10);
    send(5, 1'b1, 2);
    send((64 << 2) - 5 + 2048, 1'b1, 0, 1'b1);
    send_symbol(0);

    // A hold that rises after the sample that begins the next useful part,
    // before its residual is written, leaves the short symbol unstored.
    fork
      begin
        send((64 << 0) + 500, 1'b1, 0);
        send_symbol(1);
      end
      begin
        automatic int first_useful = sample_count + (64 << 0) + 500 + (64 << 1);
        wait (capture_cycle.exists(first_useful));
        wait (cycle == capture_cycle[first_useful] + 2);
        #1 framer_hold = 1'b1;
        repeat (12 * 100) @(posedge clock);
        #1 framer_hold = 1'b0;
      end
    join
    send_symbol(0);
`ifdef BAD_INPUT
    send_symbol(3, -2);
`else
    send_symbol(3);
`endif
    repeat (20) @(negedge clock);

    if (stored_count != 22) fail($sformatf("%0d complete symbols stored, expected 22", stored_count));
    if (short_count != 8) fail($sformatf("%0d short symbols stored, expected 8", short_count));
    if (merged_count != 3) fail($sformatf("%0d of them merged, expected 3", merged_count));
    $display("%0d complete and %0d short symbols stored, %0d of them merged", stored_count, short_count, merged_count);
    if (errors == 0) $display("PASS framer");
    else $display("FAIL framer, %0d errors", errors);
    $finish;
  end

endmodule

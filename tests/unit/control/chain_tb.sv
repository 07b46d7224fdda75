// Framer, scheduler and remodulator together, with a canceller that returns
// the sample itself four cycles later and passes that copy each stored
// symbol into its transmit buffer in the inverse transform's output layout.
// Every output sample must leave exactly 67,200 cycles after its input, with
// the value (x + 1) >> 1, over all guards, guard changes and symbols one
// sample short or long. Two short symbols in a row are dropped, so their
// slots stay empty.
module chain_tb;

  localparam int DELAY = 67200;
  localparam int SYMBOLS = 12;
  localparam int FIRST_TRANSMITTED = 3;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_sym_start = 1'b0;
  logic [1:0] rx_guard = '0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic history_complete = 1'b0;

  always #5 clock = !clock;

  // Framer and stand-in canceller

  logic        framer_hold;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [3:0]  residual_delay;
  logic [23:0] residual_sample [4];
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

  ecr_rx_framer u_framer (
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
    .residual_valid (residual_delay[3]),
    .residual_i     (14'($signed(residual_sample[3][11:0]))),
    .residual_q     (14'($signed(residual_sample[3][23:12]))),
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

  always @(posedge clock) begin
    residual_delay <= {residual_delay[2:0], sample_valid};
    residual_sample[0] <= {sample_q, sample_i};
    for (int n = 1; n < 4; n++) residual_sample[n] <= residual_sample[n - 1];
  end

  // Scheduler

  logic       plan_select;
  logic       plan_load;
  logic       switch_done;
  logic       fft_start;
  logic       pilots_start;
  logic       weights_start;
  logic       equalize_start;
  logic       ifft_start;
  logic       abort;
  logic       history_clear;
  logic       process_rx_buffer;
  logic       process_tx_buffer;
  logic       playout_start;
  logic       playout_buffer;
  logic       playout_transmit;
  logic [1:0] playout_guard;
  logic       mute;
  logic [15:0] symbol_count;
  logic       playout_full;
  logic [1:0] pilot_step;

  ecr_scheduler u_scheduler (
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
    .plan_request      (1'b0),
    .plan_requested    (1'b0),
    .plan_active       (1'b0),
    .plan_select       (plan_select),
    .plan_load         (plan_load),
    .switch_done       (switch_done),
    .fft_start         (fft_start),
    .pilots_start      (pilots_start),
    .weights_start     (weights_start),
    .equalize_start    (equalize_start),
    .ifft_start        (ifft_start),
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

  // Remodulator

  logic        play_enable;
  logic [9:0]  play_address;
  logic        play_buffer;
  logic [63:0] play_read_data;
  logic [1:0]  play_buffer_delay;
  logic        tx_valid;
  logic        tx_sym_start;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic        launch_valid;
  logic [11:0] launch_i;
  logic [11:0] launch_q;
  logic        tx_active;

  ecr_remod u_remod (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (1'b0),
    .playout_start    (playout_start),
    .playout_buffer   (playout_buffer),
    .playout_transmit (playout_transmit),
    .playout_guard    (playout_guard),
    .mute             (mute),
    .play_enable      (play_enable),
    .play_address     (play_address),
    .play_buffer      (play_buffer),
    .play_read_data   (play_read_data),
    .tx_valid         (tx_valid),
    .tx_sym_start     (tx_sym_start),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .launch_valid     (launch_valid),
    .launch_i         (launch_i),
    .launch_q         (launch_q),
    .tx_active        (tx_active)
  );

  // Buffers

  logic [63:0] rx_read_data [2];
  logic [63:0] tx_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffers
    ecr_sram_1024x64 u_rx (
      .clock      (clock),
      .enable     (rx_enable & (fill_buffer == 1'(b))),
      .write      (rx_write),
      .address    (rx_address),
      .write_data (rx_write_data),
      .write_mask (rx_write_mask),
      .read_data  (rx_read_data[b])
    );
    ecr_sram_1024x64 u_tx (
      .clock      (clock),
      .enable     (play_enable & (play_buffer == 1'(b))),
      .write      (1'b0),
      .address    (play_address),
      .write_data ('0),
      .write_mask ('0),
      .read_data  (tx_read_data[b])
    );
  end

  always @(posedge clock) play_buffer_delay <= {play_buffer_delay[0], play_buffer};
  assign play_read_data = tx_read_data[play_buffer_delay[1]];

  function automatic logic [9:0] rev4(logic [9:0] a);
    return {a[1:0], a[3:2], a[5:4], a[7:6], a[9:8]};
  endfunction

  // Stand-in passes: at the equalization start the symbol is copied from its
  // receive buffer to its transmit buffer in the inverse transform's layout.
  always @(posedge clock) begin
    if (equalize_start) begin
      for (int w = 0; w < 1024; w++) begin
        automatic logic [63:0] word;
        for (int h = 0; h < 2; h++) begin
          automatic int t = h + 2 * int'(rev4(10'(w)));
          automatic logic [63:0] source = process_rx_buffer ? g_buffers[1].u_rx.memory[t % 1024]
                                                            : g_buffers[0].u_rx.memory[t % 1024];
          word[32 * h +: 32] = source[32 * (t / 1024) +: 32];
        end
        if (process_tx_buffer) g_buffers[1].u_tx.memory[w] = word;
        else g_buffers[0].u_tx.memory[w] = word;
      end
    end
  end

  // The estimator stand-in completes the history at the fourth stored symbol
  always @(posedge clock) history_complete <= symbol_count >= 16'(FIRST_TRANSMITTED + 1);

  // Input stream of cyclic-prefix symbols

  int edge_index = 0;
  int input_symbol [int];
  logic [23:0] input_value [int];
  bit input_first [int];
  int last_input_edge = 0;

  always @(posedge clock) edge_index <= edge_index + 1;

  task automatic send_sample(logic [11:0] i, logic [11:0] q, bit first, int guard, int symbol);
    @(negedge clock);
    rx_valid = 1'b1;
    rx_sym_start = first;
    rx_guard = 2'(guard);
    rx_i = i;
    rx_q = q;
    input_symbol[edge_index + 1] = symbol;
    input_value[edge_index + 1] = {q, i};
    input_first[edge_index + 1] = first;
    last_input_edge = edge_index + 1;
    // Between samples the other rx inputs carry noise
    repeat (11) begin
      @(negedge clock);
      rx_valid = 1'b0;
      {rx_sym_start, rx_guard, rx_i, rx_q} = 27'($urandom);
    end
  endtask

  // Checker, sampling the tx port as the back end does

  int errors = 0;
  int outputs = 0;
  int delay_seen = -1;
  bit dropped [SYMBOLS];

  function automatic logic [11:0] halved(logic [11:0] x);
    return 12'((int'($signed(x)) + 1) >>> 1);
  endfunction

  always @(posedge clock) begin
    automatic int source = edge_index + 1 - DELAY;
    automatic bit due = input_symbol.exists(source) && input_symbol[source] >= FIRST_TRANSMITTED &&
                        !dropped[input_symbol[source]];
    if (tx_valid !== due) begin
      if (errors < 10) $display("FAIL edge %0d tx_valid %b expected %b", edge_index + 1, tx_valid, due);
      errors++;
    end
    if (tx_valid && due) begin
      automatic logic [23:0] x = input_value[source];
      outputs++;
      if ({tx_sym_start, tx_i, tx_q} !== {input_first[source], halved(x[11:0]), halved(x[23:12])}) begin
        if (errors < 10) begin
          $display("FAIL edge %0d symbol %0d sample %b %h %h expected %b %h %h", edge_index + 1,
                   input_symbol[source], tx_sym_start, tx_i, tx_q, input_first[source],
                   halved(x[11:0]), halved(x[23:12]));
        end
        errors++;
      end
    end
    if (!tx_valid && (tx_i != 0 || tx_q != 0 || tx_sym_start)) begin
      if (errors < 10) $display("FAIL edge %0d tx data without tx_valid", edge_index + 1);
      errors++;
    end
  end

  initial begin
    int guards [SYMBOLS] = '{0, 3, 1, 2, 0, 1, 3, 2, 0, 1, 2, 0};
    int deltas [SYMBOLS] = '{0, 0, 0, 1, 0, -1, 0, 1, -1, -1500, -2048, 0};
    logic [23:0] useful [2048];
    logic [23:0] carried;
    bit carry_next = 1'b0;

    for (int symbol = 0; symbol + 1 < SYMBOLS; symbol++) begin
      dropped[symbol] = deltas[symbol] + (64 << guards[symbol + 1]) < 0;
    end

    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    for (int k = 0; k < 30; k++) send_sample(12'(k), 12'(k), 1'b0, 0, -1);

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      automatic int g = 64 << guards[symbol];
      automatic int length = g + 2048 + deltas[symbol];
      for (int t = 0; t < 2048; t++) useful[t] = 24'($urandom);
      // A short symbol borrows its last sample from the next guard, so that
      // guard starts with the value the short symbol lacks.
      if (carry_next) useful[2048 - g] = carried;
      carry_next = deltas[symbol] == -1;
      carried = useful[2047];
      for (int n = 0; n < length; n++) begin
        automatic logic [23:0] value = useful[(n - g + 2048) % 2048];
`ifdef BAD_INPUT
        if (symbol == 6 && n == 5) value = ~value;
`endif
        send_sample(value[11:0], value[23:12], n == 0, guards[symbol], symbol);
      end
    end

    // Run until the last input sample has come out
    wait (edge_index == last_input_edge + DELAY + 2);
    $display("%0d output samples checked", outputs);
    if (outputs < 12000) begin
      $display("FAIL too few outputs");
      errors++;
    end
    if (errors == 0) $display("PASS chain");
    else $display("FAIL chain, %0d errors", errors);
    $finish;
  end

endmodule

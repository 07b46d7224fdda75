// Four-state check for Icarus: with unknown data on every data input, no
// control output of the four units is unknown during or after reset, and a
// start in the first cycle after reset is taken.
module reset_tb;

  logic clock = 1'b0;
`ifdef BAD_INPUT
  logic reset_n = 1'b1;
`else
  logic reset_n = 1'b0;
`endif
  logic pulse = 1'b0;

  always #5 clock = !clock;

  // Framer

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        symbol_start;
  logic [1:0]  symbol_guard;
  logic        symbol_stored;
  logic        symbol_short;
  logic        symbol_merged;
  logic        stored_buffer;
  logic        fill_buffer;
  logic        framed;
  logic        framer_rx_enable;
  logic        framer_rx_write;
  logic [9:0]  framer_rx_address;
  logic [63:0] framer_rx_write_data;
  logic [63:0] framer_rx_write_mask;

  ecr_rx_framer u_framer (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (1'b0),
    .rx_valid       (pulse),
    .rx_sym_start   (pulse),
    .rx_guard       (2'b00),
    .rx_i           (12'bx),
    .rx_q           (12'bx),
    .framer_hold    (1'b0),
    .playout_full   (1'b0),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .residual_valid (1'b0),
    .residual_i     (14'bx),
    .residual_q     (14'bx),
    .symbol_start   (symbol_start),
    .symbol_guard   (symbol_guard),
    .symbol_stored  (symbol_stored),
    .symbol_short   (symbol_short),
    .symbol_merged  (symbol_merged),
    .stored_buffer  (stored_buffer),
    .fill_buffer    (fill_buffer),
    .framed         (framed),
    .rx_enable      (framer_rx_enable),
    .rx_write       (framer_rx_write),
    .rx_address     (framer_rx_address),
    .rx_write_data  (framer_rx_write_data),
    .rx_write_mask  (framer_rx_write_mask)
  );

  // Scheduler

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

  ecr_scheduler u_scheduler (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .symbol_start      (pulse),
    .symbol_guard      (2'b00),
    .symbol_stored     (pulse),
    .symbol_short      (1'b0),
    .symbol_merged     (1'b0),
    .stored_buffer     (1'b0),
    .history_complete  (1'b0),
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

  // Remodulator

  logic        play_enable;
  logic [9:0]  play_address;
  logic        play_buffer;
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
    .playout_start    (pulse),
    .playout_buffer   (1'b0),
    .playout_transmit (1'b1),
    .playout_guard    (2'b00),
    .mute             (1'b0),
    .play_enable      (play_enable),
    .play_address     (play_address),
    .play_buffer      (play_buffer),
    .play_read_data   (64'd0),
    .tx_valid         (tx_valid),
    .tx_sym_start     (tx_sym_start),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .launch_valid     (launch_valid),
    .launch_i         (launch_i),
    .launch_q         (launch_q),
    .tx_active        (tx_active)
  );

  // Equalizer

  logic        done;
  logic        eq_rx_enable;
  logic [9:0]  eq_rx_address;
  logic        weight_enable;
  logic [9:0]  weight_address;
  logic        eq_tx_enable;
  logic        eq_tx_write;
  logic [9:0]  eq_tx_address;
  logic [63:0] eq_tx_write_data;
  logic [63:0] eq_tx_write_mask;

  ecr_equalizer u_equalizer (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_enable      (1'b0),
    .start            (pulse),
    .abort            (1'b0),
    .done             (done),
    .rx_enable        (eq_rx_enable),
    .rx_address       (eq_rx_address),
    .rx_read_data     (64'bx),
    .weight_enable    (weight_enable),
    .weight_address   (weight_address),
    .weight_read_data (64'bx),
    .tx_enable        (eq_tx_enable),
    .tx_write         (eq_tx_write),
    .tx_address       (eq_tx_address),
    .tx_write_data    (eq_tx_write_data),
    .tx_write_mask    (eq_tx_write_mask)
  );

  logic [255:0] controls;
  assign controls = {
    sample_valid, symbol_start, symbol_guard, symbol_stored, symbol_short, stored_buffer, fill_buffer, framed,
    framer_rx_enable, framer_rx_write, framer_rx_address, framer_rx_write_mask,
    plan_select, plan_load, switch_done, starts, abort, history_clear, process_rx_buffer,
    process_tx_buffer, playout_start, playout_buffer, playout_transmit, playout_guard, mute,
    framer_hold, symbol_count, playout_full, pilot_step,
    play_enable, play_address, play_buffer, tx_valid, tx_sym_start, tx_i, tx_q, launch_valid, tx_active,
    done, eq_rx_enable, eq_rx_address, weight_enable, weight_address, eq_tx_enable, eq_tx_write,
    eq_tx_address, eq_tx_write_mask
  };

  int errors = 0;
  bit checking = 1'b0;
  bit done_seen = 1'b0;
  bit playout_seen = 1'b0;

  always @(posedge clock) begin
    if (done === 1'b1) done_seen <= 1'b1;
    if (tx_valid === 1'b1) playout_seen <= 1'b1;
  end

  always @(negedge clock) begin
    if (checking && ^controls === 1'bx) begin
      if (errors < 5) $display("FAIL unknown control output at %0t: %b", $time, controls);
      errors++;
    end
  end

  initial begin
    #12;
    checking = 1'b1;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    pulse = 1'b1;
    @(negedge clock);
    pulse = 1'b0;
    repeat (2200) @(negedge clock);
    if (!done_seen || !playout_seen) begin
      $display("FAIL a start in the first cycle after reset was not taken");
      errors++;
    end
    if (errors == 0) $display("PASS reset");
    else $display("FAIL reset, %0d errors", errors);
    $finish;
  end

endmodule

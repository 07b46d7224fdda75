// Echo-cancelling equalization core of a DVB-T gap filler. Received samples
// pass the canceller into the receive buffers, each stored symbol is
// transformed, equalized and transformed back into a transmit buffer, and the
// remodulator plays it out 67,200 core cycles after it arrived.
module haboob_ecr #(
  parameter int NUM_TAPS = 12
) (
  input  logic        osc_a_clk,
  input  logic        osc_b_clk,
  input  logic        core_rst_n,

  output logic        rx_clk,
  input  logic        rx_valid,
  input  logic        rx_sym_start,
  input  logic [1:0]  rx_guard,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  output logic        tx_clk,
  output logic        tx_valid,
  output logic        tx_sym_start,
  output logic [11:0] tx_i,
  output logic [11:0] tx_q,

  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets

  logic core_clock;
  logic core_reset_n;
  logic on_osc_b;
  logic plan_active;
  logic plan_select;
  logic plan_load;
  logic reset_both_n;

  // The selection returns to osc_a only while both resets are asserted.
  assign reset_both_n = core_rst_n | apb_presetn;

  ecr_clock_switch u_clock_switch (
    .osc_a_clk    (osc_a_clk),
    .osc_b_clk    (osc_b_clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .reset_both_n (reset_both_n),
    .select_next  (plan_select),
    .select_load  (plan_load),
    .core_clock   (core_clock),
    .on_osc_b     (on_osc_b)
  );

  assign rx_clk = core_clock;
  assign tx_clk = core_clock;

  ecr_reset_sync u_core_reset (
    .clock         (core_clock),
    .reset_n_async (core_rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (core_reset_n)
  );

  // The switch's copy of its B-side enable rises while the core clock stands
  // between the two sides of a switch and falls on the last osc_b edge of a
  // switch back, a path that func7 times. The framer is therefore released
  // in time for a symbol start on the first edge of the new clock.
  assign plan_active = on_osc_b;

  // Register file and its handshake into the core

  logic        adapt_enable;
  logic [4:0]  step_shift;
  logic        plan_request;
  logic        plan_requested;
  logic        switch_done;
  logic        pilot_locked;
  logic [1:0]  pilot_phase;
  logic        history_complete;
  logic        tx_active;
  logic        framed;
  logic        symbol_short;
  logic        symbol_merged;
  logic [15:0] symbol_count;

  logic        apb_clock;
  logic        apb_reset_n;
  logic        access_request;
  logic        access_write;
  logic        access_status;
  logic        write_adapt;
  logic [4:0]  write_step;
  logic        access_idle;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        switch_request;
  logic        switch_plan;
  logic        switch_idle;

  // The register file shifts on scan_clk and captures on pclk.
  ecr_clock_mux u_pclk_mux (
    .clock_0 (pclk),
    .clock_1 (scan_clk),
    .select  (scan_mode & scan_en),
    .clock   (apb_clock)
  );

  ecr_reset_sync u_apb_reset (
    .clock         (apb_clock),
    .reset_n_async (apb_presetn),
    .scan_mode     (scan_mode),
    .reset_n       (apb_reset_n)
  );

  ecr_apb_regs u_apb_regs (
    .clock            (apb_clock),
    .reset_n          (apb_reset_n),
    .reset_both_n     (reset_both_n),
    .test_enable      (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .on_osc_b         (on_osc_b),
    .core_reset_n     (core_reset_n),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_status    (access_status),
    .write_adapt      (write_adapt),
    .write_step       (write_step),
    .access_idle      (access_idle),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .switch_request   (switch_request),
    .switch_plan      (switch_plan),
    .switch_idle      (switch_idle)
  );

  ecr_config_sync u_config_sync (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_status    (access_status),
    .write_adapt      (write_adapt),
    .write_step       (write_step),
    .access_idle      (access_idle),
    .access_error     (access_error),
    .access_read_data (access_read_data),
    .switch_request   (switch_request),
    .switch_plan      (switch_plan),
    .switch_idle      (switch_idle),
    .adapt_enable     (adapt_enable),
    .step_shift       (step_shift),
    .plan_request     (plan_request),
    .plan_requested   (plan_requested),
    .switch_done      (switch_done),
    .pilot_locked     (pilot_locked),
    .history_complete (history_complete),
    .tx_active        (tx_active),
    .framed           (framed),
    .symbol_short     (symbol_short),
    .pilot_phase      (pilot_phase),
    .symbol_count     (symbol_count)
  );

  // Receive framing and cancellation

  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        residual_valid;
  logic [13:0] residual_i;
  logic [13:0] residual_q;
  logic        return_valid;
  logic [11:0] return_i;
  logic [11:0] return_q;
  logic        launch_valid;
  logic [11:0] launch_i;
  logic [11:0] launch_q;
  logic        symbol_start;
  logic [1:0]  symbol_guard;
  logic        symbol_stored;
  logic        stored_buffer;
  logic        fill_buffer;
  logic        framer_hold;
  logic        playout_full;
  logic [1:0]  pilot_step;
  logic        store_enable;
  logic        store_write;
  logic [9:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_write_mask;

  ecr_rx_framer u_framer (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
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
    .rx_enable      (store_enable),
    .rx_write       (store_write),
    .rx_address     (store_address),
    .rx_write_data  (store_write_data),
    .rx_write_mask  (store_write_mask)
  );

  ecr_canceller #(
    .NUM_TAPS (NUM_TAPS)
  ) u_canceller (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .sample_valid   (sample_valid),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .return_valid   (return_valid),
    .return_i       (return_i),
    .return_q       (return_q),
    .adapt_enable   (adapt_enable),
    .step_shift     (step_shift),
    .tx_active      (tx_active),
    .residual_valid (residual_valid),
    .residual_i     (residual_i),
    .residual_q     (residual_q)
  );

  ecr_tx_return u_tx_return (
    .clock        (core_clock),
    .reset_n      (core_reset_n),
    .test_enable  (scan_en),
    .launch_valid (launch_valid),
    .launch_i     (launch_i),
    .launch_q     (launch_q),
    .return_valid (return_valid),
    .return_i     (return_i),
    .return_q     (return_q)
  );

  // Symbol schedule

  logic fft_start;
  logic fft_done;
  logic fft_busy;
  logic pilots_start;
  logic pilots_done;
  logic weights_start;
  logic weights_done;
  logic equalize_start;
  logic equalize_done;
  logic ifft_start;
  logic ifft_done;
  logic ifft_busy;
  logic abort;
  logic history_clear;
  logic process_rx_buffer;
  logic process_tx_buffer;
  logic playout_start;
  logic playout_buffer;
  logic playout_transmit;
  logic [1:0] playout_guard;
  logic mute;

  ecr_scheduler u_scheduler (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .symbol_start      (symbol_start),
    .symbol_guard      (symbol_guard),
    .symbol_stored     (symbol_stored),
    .symbol_short      (symbol_short),
    .symbol_merged     (symbol_merged),
    .stored_buffer     (stored_buffer),
    .history_complete  (history_complete),
    .pilot_locked      (pilot_locked),
    .fft_done          (fft_done),
    .pilots_done       (pilots_done),
    .weights_done      (weights_done),
    .equalize_done     (equalize_done),
    .ifft_done         (ifft_done),
    .plan_request      (plan_request),
    .plan_requested    (plan_requested),
    .plan_active       (plan_active),
    .plan_select       (plan_select),
    .plan_load         (plan_load),
    .switch_done       (switch_done),
    .fft_start         (fft_start),
    .pilots_start      (pilots_start),
    .weights_start     (weights_start),
    .equalize_start    (equalize_start),
    .ifft_start        (ifft_start),
    .abort             (abort),
    .playout_full      (playout_full),
    .pilot_step        (pilot_step),
    .history_clear     (history_clear),
    .process_rx_buffer (process_rx_buffer),
    .process_tx_buffer (process_tx_buffer),
    .playout_start     (playout_start),
    .playout_buffer    (playout_buffer),
    .playout_transmit  (playout_transmit),
    .playout_guard     (playout_guard),
    .mute              (mute),
    .framer_hold       (framer_hold),
    .symbol_count      (symbol_count)
  );

  // Forward transform

  logic        fft_enable;
  logic        fft_write;
  logic [9:0]  fft_address;
  logic [63:0] fft_write_data;
  logic [63:0] fft_write_mask;
  logic [63:0] process_read_data;

  ecr_fft #(
    .INVERSE (1'b0)
  ) u_fft (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .start          (fft_start),
    .abort          (abort),
    .busy           (fft_busy),
    .done           (fft_done),
    .mem_enable     (fft_enable),
    .mem_write      (fft_write),
    .mem_address    (fft_address),
    .mem_write_data (fft_write_data),
    .mem_write_mask (fft_write_mask),
    .mem_read_data  (process_read_data)
  );

  // Channel estimation

  logic        estimate_enable;
  logic [9:0]  estimate_address;
  logic        pilot_enable;
  logic        pilot_write;
  logic [9:0]  pilot_address;
  logic [63:0] pilot_write_data;
  logic [63:0] pilot_write_mask;
  logic [63:0] pilot_read_data;
  logic        weight_store_enable;
  logic        weight_store_write;
  logic [9:0]  weight_store_address;
  logic [63:0] weight_store_data;
  logic [63:0] weight_store_mask;

  ecr_chan_est u_chan_est (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .pilots_start      (pilots_start),
    .weights_start     (weights_start),
    .abort             (abort),
    .history_clear     (history_clear),
    .pilot_step        (pilot_step),
    .pilots_done       (pilots_done),
    .weights_done      (weights_done),
    .pilot_locked      (pilot_locked),
    .pilot_phase       (pilot_phase),
    .history_complete  (history_complete),
    .rx_enable         (estimate_enable),
    .rx_address        (estimate_address),
    .rx_read_data      (process_read_data),
    .pilot_enable      (pilot_enable),
    .pilot_write       (pilot_write),
    .pilot_address     (pilot_address),
    .pilot_write_data  (pilot_write_data),
    .pilot_write_mask  (pilot_write_mask),
    .pilot_read_data   (pilot_read_data),
    .weight_enable     (weight_store_enable),
    .weight_write      (weight_store_write),
    .weight_address    (weight_store_address),
    .weight_write_data (weight_store_data),
    .weight_write_mask (weight_store_mask)
  );

  // Equalization

  logic        equalize_rx_enable;
  logic [9:0]  equalize_rx_address;
  logic        weight_fetch_enable;
  logic [9:0]  weight_fetch_address;
  logic [63:0] weight_read_data;
  logic        equalize_tx_enable;
  logic        equalize_tx_write;
  logic [9:0]  equalize_tx_address;
  logic [63:0] equalize_tx_data;
  logic [63:0] equalize_tx_mask;

  ecr_equalizer u_equalizer (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .start            (equalize_start),
    .abort            (abort),
    .done             (equalize_done),
    .rx_enable        (equalize_rx_enable),
    .rx_address       (equalize_rx_address),
    .rx_read_data     (process_read_data),
    .weight_enable    (weight_fetch_enable),
    .weight_address   (weight_fetch_address),
    .weight_read_data (weight_read_data),
    .tx_enable        (equalize_tx_enable),
    .tx_write         (equalize_tx_write),
    .tx_address       (equalize_tx_address),
    .tx_write_data    (equalize_tx_data),
    .tx_write_mask    (equalize_tx_mask)
  );

  // Inverse transform

  logic        ifft_enable;
  logic        ifft_write;
  logic [9:0]  ifft_address;
  logic [63:0] ifft_write_data;
  logic [63:0] ifft_write_mask;
  logic [63:0] synthesis_read_data;

  ecr_fft #(
    .INVERSE (1'b1)
  ) u_ifft (
    .clock          (core_clock),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .start          (ifft_start),
    .abort          (abort),
    .busy           (ifft_busy),
    .done           (ifft_done),
    .mem_enable     (ifft_enable),
    .mem_write      (ifft_write),
    .mem_address    (ifft_address),
    .mem_write_data (ifft_write_data),
    .mem_write_mask (ifft_write_mask),
    .mem_read_data  (synthesis_read_data)
  );

  // Playout

  logic        play_enable;
  logic [9:0]  play_address;
  logic        play_buffer;
  logic [63:0] play_read_data;

  ecr_remod u_remod (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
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

  // Receive buffers
  // The framer fills one buffer while the passes work on the other. Within
  // each side the scheduler's timetable keeps the requests apart in time, so
  // they are combined with OR.

  logic        process_enable;
  logic        process_write;
  logic [9:0]  process_address;
  logic [63:0] process_write_data;
  logic [63:0] process_write_mask;
  logic [63:0] rxbuf_read_data [2];
  logic        rxbuf_enable [2];
  logic        rxbuf_write [2];
  logic [9:0]  rxbuf_address [2];
  logic [63:0] rxbuf_write_data [2];
  logic [63:0] rxbuf_write_mask [2];

  assign process_enable     = fft_enable | estimate_enable | equalize_rx_enable;
  assign process_write      = fft_write;
  assign process_address    = fft_address | estimate_address | equalize_rx_address;
  assign process_write_data = fft_write_data;
  assign process_write_mask = fft_write_mask;
  assign process_read_data  = rxbuf_read_data[process_rx_buffer];

  for (genvar b = 0; b < 2; b++) begin : g_rx_port
    logic store_here;
    logic process_here;
    assign store_here          = store_enable & (fill_buffer == 1'(b));
    assign process_here        = process_enable & (process_rx_buffer == 1'(b));
    assign rxbuf_enable[b]     = store_here | process_here;
    assign rxbuf_write[b]      = (store_here & store_write) | (process_here & process_write);
    assign rxbuf_address[b]    = ({10{store_here}} & store_address) | ({10{process_here}} & process_address);
    assign rxbuf_write_data[b] = ({64{store_here}} & store_write_data) | ({64{process_here}} & process_write_data);
    assign rxbuf_write_mask[b] = ({64{store_here}} & store_write_mask) | ({64{process_here}} & process_write_mask);
  end

  ecr_sram_1024x64 u_rxbuf0 (
    .clock      (core_clock),
    .enable     (rxbuf_enable[0]),
    .write      (rxbuf_write[0]),
    .address    (rxbuf_address[0]),
    .write_data (rxbuf_write_data[0]),
    .write_mask (rxbuf_write_mask[0]),
    .read_data  (rxbuf_read_data[0])
  );

  ecr_sram_1024x64 u_rxbuf1 (
    .clock      (core_clock),
    .enable     (rxbuf_enable[1]),
    .write      (rxbuf_write[1]),
    .address    (rxbuf_address[1]),
    .write_data (rxbuf_write_data[1]),
    .write_mask (rxbuf_write_mask[1]),
    .read_data  (rxbuf_read_data[1])
  );

  // Transmit buffers
  // The equalizer and the inverse transform work on the newest stored
  // symbol's buffer while the remodulator plays the other one out. The
  // playout of symbol n outlasts the storing of symbol n + 2, so each buffer
  // is routed by both selections and not by one alone.

  logic        synthesis_enable;
  logic        synthesis_write;
  logic [9:0]  synthesis_address;
  logic [63:0] synthesis_write_data;
  logic [63:0] synthesis_write_mask;
  logic [63:0] txbuf_read_data [2];
  logic        txbuf_enable [2];
  logic        txbuf_write [2];
  logic [9:0]  txbuf_address [2];
  logic [63:0] txbuf_write_data [2];
  logic [63:0] txbuf_write_mask [2];

  assign synthesis_enable     = equalize_tx_enable | ifft_enable;
  assign synthesis_write      = equalize_tx_write | ifft_write;
  assign synthesis_address    = equalize_tx_address | ifft_address;
  assign synthesis_write_data = equalize_tx_data | ifft_write_data;
  assign synthesis_write_mask = equalize_tx_mask | ifft_write_mask;
  assign synthesis_read_data  = txbuf_read_data[process_tx_buffer];
  assign play_read_data       = txbuf_read_data[play_buffer];

  for (genvar b = 0; b < 2; b++) begin : g_tx_port
    logic play_here;
    logic synthesis_here;
    assign play_here           = play_enable & (play_buffer == 1'(b));
    assign synthesis_here      = synthesis_enable & (process_tx_buffer == 1'(b));
    assign txbuf_enable[b]     = play_here | synthesis_here;
    assign txbuf_write[b]      = synthesis_here & synthesis_write;
    assign txbuf_address[b]    = ({10{play_here}} & play_address) | ({10{synthesis_here}} & synthesis_address);
    assign txbuf_write_data[b] = {64{synthesis_here}} & synthesis_write_data;
    assign txbuf_write_mask[b] = {64{synthesis_here}} & synthesis_write_mask;
  end

  ecr_sram_1024x64 u_txbuf0 (
    .clock      (core_clock),
    .enable     (txbuf_enable[0]),
    .write      (txbuf_write[0]),
    .address    (txbuf_address[0]),
    .write_data (txbuf_write_data[0]),
    .write_mask (txbuf_write_mask[0]),
    .read_data  (txbuf_read_data[0])
  );

  ecr_sram_1024x64 u_txbuf1 (
    .clock      (core_clock),
    .enable     (txbuf_enable[1]),
    .write      (txbuf_write[1]),
    .address    (txbuf_address[1]),
    .write_data (txbuf_write_data[1]),
    .write_mask (txbuf_write_mask[1]),
    .read_data  (txbuf_read_data[1])
  );

  // Estimator memories

  ecr_sram_1024x64 u_pilots (
    .clock      (core_clock),
    .enable     (pilot_enable),
    .write      (pilot_write),
    .address    (pilot_address),
    .write_data (pilot_write_data),
    .write_mask (pilot_write_mask),
    .read_data  (pilot_read_data)
  );

  ecr_sram_1024x64 u_weights (
    .clock      (core_clock),
    .enable     (weight_store_enable | weight_fetch_enable),
    .write      (weight_store_write),
    .address    (weight_store_address | weight_fetch_address),
    .write_data (weight_store_data),
    .write_mask (weight_store_mask),
    .read_data  (weight_read_data)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = 8'd0;

endmodule

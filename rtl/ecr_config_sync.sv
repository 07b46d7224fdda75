// Core side of the register file. Accesses to CANCELLER and STATUS and each
// bandwidth change arrive as four-phase request levels from pclk, with their
// fields held stable by the register file while the request is high. The
// acknowledge goes back as an idle level that is low while a request has been
// served and is still high. A core reset forces both idle levels low and the
// access error high, so a request caught by the reset completes with an error
// and is not served a second time after the reset. SHORT_SYMBOL is set by a
// short symbol's store and cleared by a STATUS read that is served here,
// with the store winning when both fall in one cycle.
module ecr_config_sync (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_status,
  input  logic        write_adapt,
  input  logic [4:0]  write_step,
  output logic        access_idle,
  output logic        access_error,
  output logic [31:0] access_read_data,
  input  logic        switch_request,
  input  logic        switch_plan,
  output logic        switch_idle,

  output logic        adapt_enable,
  output logic [4:0]  step_shift,
  output logic        plan_request,
  output logic        plan_requested,
  input  logic        switch_done,
  input  logic        pilot_locked,
  input  logic        history_complete,
  input  logic        tx_active,
  input  logic        framed,
  input  logic        symbol_short,
  input  logic [1:0]  pilot_phase,
  input  logic [15:0] symbol_count
);

  logic access_request_seen;
  logic switch_request_seen;
  logic serve;
  logic canceller_write;
  logic status_read;
  logic short_symbol;
  logic switch_start;
  logic switch_waiting;
  logic response_clock;
  logic [31:0] canceller_word;
  logic [31:0] status_word;

  // The synchronizers have no reset, so they follow the request levels
  // through a core reset and show their true state as soon as it ends.
  ecr_sync #(.WIDTH(2)) u_request_sync (
    .clock(clock),
    .reset_n(1'b1),
    .d({switch_request, access_request}),
    .q({switch_request_seen, access_request_seen})
  );

  // Register access
  assign serve = access_request_seen & access_idle;
  assign canceller_write = serve & access_write & ~access_status;
  assign status_read = serve & ~access_write & access_status;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_idle <= 1'b0;
      access_error <= 1'b1;
    end else if (serve) begin
      access_idle <= 1'b0;
      access_error <= 1'b0;
    end else if (!access_request_seen) begin
      access_idle <= 1'b1;
    end
  end

  // CANCELLER stays off the clock gates. Its reset values are not zero, and a
  // gated bank gets no reset event in a two-state simulation whose reset is
  // low from time zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      adapt_enable <= 1'b1;
      step_shift <= 5'd16;
    end else if (canceller_write) begin
      adapt_enable <= write_adapt;
      step_shift <= write_step;
    end
  end

  // SHORT_SYMBOL
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      short_symbol <= 1'b0;
    end else if (symbol_short) begin
      short_symbol <= 1'b1;
    end else if (status_read) begin
      short_symbol <= 1'b0;
    end
  end

  assign canceller_word = {19'd0, step_shift, 7'd0, adapt_enable};
  assign status_word = {symbol_count, 7'd0, short_symbol, 2'd0, pilot_phase, framed, tx_active, history_complete, pilot_locked};

  // The read word holds through a core reset, so that a response the
  // register file takes as the reset falls is whole. Its gate therefore
  // stays closed in reset, and the word has no reset of its own.
  ecr_clock_gate u_response_gate (
    .clock(clock),
    .enable(serve),
    .test_enable(test_enable),
    .reset_n(1'b1),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    access_read_data <= access_status ? status_word : canceller_word;
  end

  // Bandwidth change
  assign switch_start = switch_request_seen & switch_idle & ~switch_waiting;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      switch_idle <= 1'b0;
      switch_waiting <= 1'b0;
      plan_request <= 1'b0;
      plan_requested <= 1'b0;
    end else begin
      plan_request <= switch_start;
      if (switch_start) begin
        plan_requested <= switch_plan;
        switch_waiting <= 1'b1;
      end else if (switch_waiting && switch_done) begin
        switch_waiting <= 1'b0;
        switch_idle <= 1'b0;
      end else if (!switch_request_seen && !switch_waiting) begin
        switch_idle <= 1'b1;
      end
    end
  end

endmodule

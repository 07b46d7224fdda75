// Channel estimator. The pilot pass finds and tracks the scattered-pilot
// phase and writes the newest pilot estimates into the pilot memory. The
// weights pass interpolates those estimates in time and frequency and writes
// one zero-forcing weight per carrier into the weight memory. Each pass runs
// on its own gated clock.
module ecr_chan_est (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        pilots_start,
  input  logic        weights_start,
  input  logic        abort,
  input  logic        history_clear,
  input  logic [1:0]  pilot_step,
  output logic        pilots_done,
  output logic        weights_done,
  output logic        pilot_locked,
  output logic [1:0]  pilot_phase,
  output logic        history_complete,
  output logic        rx_enable,
  output logic [9:0]  rx_address,
  input  logic [63:0] rx_read_data,
  output logic        pilot_enable,
  output logic        pilot_write,
  output logic [9:0]  pilot_address,
  output logic [63:0] pilot_write_data,
  output logic [63:0] pilot_write_mask,
  input  logic [63:0] pilot_read_data,
  output logic        weight_enable,
  output logic        weight_write,
  output logic [9:0]  weight_address,
  output logic [63:0] weight_write_data,
  output logic [63:0] weight_write_mask
);

  // pass activity, held one cycle past done so the gated banks clear
  logic pilots_busy;
  logic weights_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilots_busy <= 1'b0;
      weights_busy <= 1'b0;
    end else begin
      if (abort || pilots_done) begin
        pilots_busy <= 1'b0;
      end else if (pilots_start) begin
        pilots_busy <= 1'b1;
      end
      if (abort || weights_done) begin
        weights_busy <= 1'b0;
      end else if (weights_start) begin
        weights_busy <= 1'b1;
      end
    end
  end

  logic pilot_clock;
  logic weight_clock;

  ecr_clock_gate u_pilot_gate (
    .clock(clock),
    .enable(pilots_busy || pilots_start || abort || history_clear),
    .test_enable(test_enable),
    .reset_n(reset_n),
    .gated_clock(pilot_clock)
  );

  ecr_clock_gate u_weight_gate (
    .clock(clock),
    .enable(weights_busy || weights_start || abort),
    .test_enable(test_enable),
    .reset_n(reset_n),
    .gated_clock(weight_clock)
  );

  // pilot pass
  logic [3:0]  updated_once;
  logic [3:0]  updated_twice;
  logic        pass_pilot_enable;
  logic [9:0]  pass_pilot_address;

  ecr_pilot_pass u_pilot_pass (
    .clock(pilot_clock),
    .reset_n(reset_n),
    .start(pilots_start),
    .abort(abort),
    .history_clear(history_clear),
    .pilot_step(pilot_step),
    .done(pilots_done),
    .pilot_locked(pilot_locked),
    .pilot_phase(pilot_phase),
    .updated_once(updated_once),
    .updated_twice(updated_twice),
    .rx_enable(rx_enable),
    .rx_address(rx_address),
    .rx_read_data(rx_read_data),
    .pilot_enable(pass_pilot_enable),
    .pilot_write(pilot_write),
    .pilot_address(pass_pilot_address),
    .pilot_write_data(pilot_write_data),
    .pilot_read_data(pilot_read_data)
  );

  assign history_complete = &updated_once;

  // weights pass
  logic               fetch_enable;
  logic [9:0]         fetch_address;
  logic               carrier_valid;
  logic signed [13:0] carrier_i;
  logic signed [13:0] carrier_q;

  ecr_interp u_interp (
    .clock(weight_clock),
    .core_clock(clock),
    .test_enable(test_enable),
    .reset_n(reset_n),
    .start(weights_start),
    .abort(abort),
    .pilot_phase(pilot_phase),
    .updated_once(updated_once),
    .updated_twice(updated_twice),
    .pilot_enable(fetch_enable),
    .pilot_address(fetch_address),
    .pilot_read_data(pilot_read_data),
    .carrier_valid(carrier_valid),
    .carrier_i(carrier_i),
    .carrier_q(carrier_q)
  );

  ecr_chan_est_weights u_weights (
    .clock(weight_clock),
    .core_clock(clock),
    .test_enable(test_enable),
    .reset_n(reset_n),
    .start(weights_start),
    .abort(abort),
    .carrier_valid(carrier_valid),
    .carrier_i(carrier_i),
    .carrier_q(carrier_q),
    .done(weights_done),
    .weight_enable(weight_enable),
    .weight_write(weight_write),
    .weight_address(weight_address),
    .weight_write_data(weight_write_data)
  );

  // requests of the two passes never overlap, so they are combined with OR
  assign pilot_enable = pass_pilot_enable | fetch_enable;
  assign pilot_address = pass_pilot_address | fetch_address;
  assign pilot_write_mask = {64{pilot_write}};
  assign weight_write_mask = {64{weight_write}};

endmodule

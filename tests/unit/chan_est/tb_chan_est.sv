// Unit bench for ecr_chan_est. Replays the model's command list, compares
// the pilot and weight memories, lock and phase with the model after every
// step, checks the cycle budgets and that requests are zero between passes.
`timescale 1ns / 1ps

module tb_chan_est;

`include "sizes.svh"

  localparam int PILOT = 1;
  localparam int WEIGHTS = 2;
  localparam int CLEAR = 3;
  localparam int PILOT_ABORT_WRITES = 4;
  localparam int PILOT_ABORT_CYCLE = 5;
  localparam int WEIGHTS_ABORT_CYCLE = 6;
  localparam int PILOT_BUDGET = 1300;
  localparam int WEIGHTS_BUDGET = 6000;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic pilots_start = 1'b0;
  logic weights_start = 1'b0;
  logic abort = 1'b0;
  logic history_clear = 1'b0;

  logic        pilots_done;
  logic        weights_done;
  logic        pilot_locked;
  logic [1:0]  pilot_phase;
  logic        history_complete;
  logic        rx_enable;
  logic [9:0]  rx_address;
  logic [63:0] rx_read_data;
  logic        pilot_enable;
  logic        pilot_write;
  logic [9:0]  pilot_address;
  logic [63:0] pilot_write_data;
  logic [63:0] pilot_write_mask;
  logic [63:0] pilot_read_data;
  logic        weight_enable;
  logic        weight_write;
  logic [9:0]  weight_address;
  logic [63:0] weight_write_data;
  logic [63:0] weight_write_mask;
  logic [63:0] weight_read_data;

  always #4.557 clock = !clock;

  ecr_chan_est dut (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .pilots_start(pilots_start),
    .weights_start(weights_start),
    .abort(abort),
    .history_clear(history_clear),
    .pilot_step(2'd1),
    .pilots_done(pilots_done),
    .weights_done(weights_done),
    .pilot_locked(pilot_locked),
    .pilot_phase(pilot_phase),
    .history_complete(history_complete),
    .rx_enable(rx_enable),
    .rx_address(rx_address),
    .rx_read_data(rx_read_data),
    .pilot_enable(pilot_enable),
    .pilot_write(pilot_write),
    .pilot_address(pilot_address),
    .pilot_write_data(pilot_write_data),
    .pilot_write_mask(pilot_write_mask),
    .pilot_read_data(pilot_read_data),
    .weight_enable(weight_enable),
    .weight_write(weight_write),
    .weight_address(weight_address),
    .weight_write_data(weight_write_data),
    .weight_write_mask(weight_write_mask)
  );

  ecr_sram_1024x64 u_rx (
    .clock(clock),
    .enable(rx_enable),
    .write(1'b0),
    .address(rx_address),
    .write_data(64'd0),
    .write_mask(64'd0),
    .read_data(rx_read_data)
  );

  ecr_sram_1024x64 u_pilots (
    .clock(clock),
    .enable(pilot_enable),
    .write(pilot_write),
    .address(pilot_address),
    .write_data(pilot_write_data),
    .write_mask(pilot_write_mask),
    .read_data(pilot_read_data)
  );

  ecr_sram_1024x64 u_weights (
    .clock(clock),
    .enable(weight_enable),
    .write(weight_write),
    .address(weight_address),
    .write_data(weight_write_data),
    .write_mask(weight_write_mask),
    .read_data(weight_read_data)
  );

  logic [63:0] rx_images [NUM_IMAGES * 1024];
  logic [63:0] commands [NUM_STEPS];
  logic [63:0] states [NUM_STEPS];
  logic [63:0] pilot_images [NUM_STEPS * 1024];
  logic [63:0] weight_images [NUM_STEPS * 1024];

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  logic in_pass = 1'b0;
  int idle_requests = 0;
  int pilot_writes = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (pilot_enable && pilot_write) begin
      pilot_writes <= pilot_writes + 1;
    end
    if (!in_pass && reset_n) begin
      if (rx_enable || (rx_address != 0) || pilot_enable || pilot_write || (pilot_address != 0)
          || (pilot_write_data != 0) || (pilot_write_mask != 0) || weight_enable || weight_write
          || (weight_address != 0) || (weight_write_data != 0) || (weight_write_mask != 0)) begin
        idle_requests <= idle_requests + 1;
      end
    end
  end

  task automatic check(input string what, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  localparam int PULSE_PILOTS = 0;
  localparam int PULSE_WEIGHTS = 1;
  localparam int PULSE_ABORT = 2;
  localparam int PULSE_CLEAR = 3;

  task automatic pulse(input int which);
    case (which)
      PULSE_PILOTS: pilots_start = 1'b1;
      PULSE_WEIGHTS: weights_start = 1'b1;
      PULSE_ABORT: abort = 1'b1;
      default: history_clear = 1'b1;
    endcase
    @(posedge clock);
    #1;
    pilots_start = 1'b0;
    weights_start = 1'b0;
    abort = 1'b0;
    history_clear = 1'b0;
  endtask

  // runs one pass and returns its length in cycles, start pulse to done pulse
  task automatic run_pass(input bit weights_pass, input int abort_cycle, input int abort_writes, output int length, output bit finished);
    int start_cycle;
    int writes_before;
    start_cycle = cycle;
    writes_before = pilot_writes;
    in_pass = 1'b1;
    finished = 1'b0;
    if (weights_pass) begin
      pulse(PULSE_WEIGHTS);
    end else begin
      pulse(PULSE_PILOTS);
    end
    forever begin
      if ((weights_pass && weights_done) || (!weights_pass && pilots_done)) begin
        finished = 1'b1;
        break;
      end
      if ((abort_cycle > 0) && (cycle - start_cycle >= abort_cycle)) begin
        break;
      end
      if ((abort_writes > 0) && pilot_enable && pilot_write && (pilot_writes - writes_before == abort_writes - 1)) begin
        break;
      end
      if (cycle - start_cycle > 20000) begin
        break;
      end
      @(posedge clock);
      #1;
    end
    length = cycle - start_cycle;
    if (!finished) begin
      pulse(PULSE_ABORT);
    end else begin
      @(posedge clock);
      #1;
    end
    in_pass = 1'b0;
    @(posedge clock);
    #1;
  endtask

  task automatic compare_memory(input int step, input bit with_weights);
    int pilot_mismatches;
    int weight_mismatches;
    pilot_mismatches = 0;
    weight_mismatches = 0;
    for (int w = 0; w < 1024; w++) begin
      if (u_pilots.memory[w] !== pilot_images[step * 1024 + w]) begin
        if (pilot_mismatches < 4) begin
          $display("  step %0d pilot word %0d: %016h, model %016h", step, w, u_pilots.memory[w], pilot_images[step * 1024 + w]);
        end
        pilot_mismatches++;
      end
      if (with_weights && (u_weights.memory[w] !== weight_images[step * 1024 + w])) begin
        if (weight_mismatches < 4) begin
          $display("  step %0d weight word %0d: %016h, model %016h", step, w, u_weights.memory[w], weight_images[step * 1024 + w]);
        end
        weight_mismatches++;
      end
    end
    check($sformatf("step %0d pilot memory (%0d words differ)", step, pilot_mismatches), pilot_mismatches == 0);
    if (with_weights) begin
      check($sformatf("step %0d weight memory (%0d words differ)", step, weight_mismatches), weight_mismatches == 0);
    end
    check($sformatf("step %0d lock %0d phase %0d complete %0d, model %h", step, pilot_locked, pilot_phase, history_complete, states[step][3:0]),
          {history_complete, pilot_locked, pilot_phase} == states[step][3:0]);
  endtask

  initial begin
    int operation;
    int slot;
    int argument;
    int length;
    bit finished;
    int longest_pilot_pass;
    int longest_weights_pass;
    longest_pilot_pass = 0;
    longest_weights_pass = 0;

    $readmemh("rx_images.hex", rx_images);
    $readmemh("commands.hex", commands);
    $readmemh("states.hex", states);
    $readmemh("pilot_images.hex", pilot_images);
    $readmemh("weight_images.hex", weight_images);

    repeat (3) @(posedge clock);
    #1;
    check("request outputs zero in reset", !rx_enable && !pilot_enable && !weight_enable && !pilots_done && !weights_done && !pilot_locked && !history_complete);
    reset_n = 1'b1;
    repeat (2) @(posedge clock);
    #1;

    for (int step = 0; step < NUM_STEPS; step++) begin
      operation = int'(commands[step][63:56]);
      slot = int'(commands[step][47:32]);
      argument = int'(commands[step][31:0]);
      for (int w = 0; w < 1024; w++) begin
        u_rx.memory[w] = rx_images[slot * 1024 + w];
      end
      case (operation)
        PILOT: begin
          run_pass(1'b0, 0, 0, length, finished);
          check($sformatf("step %0d pilot pass finished", step), finished);
          check($sformatf("step %0d pilot pass %0d cycles within %0d", step, length, PILOT_BUDGET), length <= PILOT_BUDGET);
          if (length > longest_pilot_pass) longest_pilot_pass = length;
          compare_memory(step, 1'b0);
        end
        WEIGHTS: begin
          run_pass(1'b1, 0, 0, length, finished);
          check($sformatf("step %0d weights pass finished", step), finished);
          check($sformatf("step %0d weights pass %0d cycles within %0d", step, length, WEIGHTS_BUDGET), length <= WEIGHTS_BUDGET);
          if (length > longest_weights_pass) longest_weights_pass = length;
          compare_memory(step, 1'b1);
        end
        CLEAR: begin
          pulse(PULSE_CLEAR);
          @(posedge clock);
          #1;
          compare_memory(step, 1'b0);
        end
        PILOT_ABORT_WRITES: begin
          run_pass(1'b0, 0, argument, length, finished);
          check($sformatf("step %0d pilot pass aborted after %0d writes", step, argument), !finished);
          compare_memory(step, 1'b0);
        end
        PILOT_ABORT_CYCLE: begin
          run_pass(1'b0, argument, 0, length, finished);
          check($sformatf("step %0d pilot pass aborted at cycle %0d", step, argument), !finished);
          compare_memory(step, 1'b0);
        end
        default: begin
          run_pass(1'b1, argument, 0, length, finished);
          check($sformatf("step %0d weights pass aborted at cycle %0d", step, argument), !finished);
          compare_memory(step, 1'b0);
        end
      endcase
    end

    check($sformatf("request outputs zero between passes (%0d cycles not)", idle_requests), idle_requests == 0);
    $display("longest pilot pass %0d cycles, longest weights pass %0d cycles", longest_pilot_pass, longest_weights_pass);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ecr_chan_est unit test failed");
    end
    $finish;
  end

endmodule

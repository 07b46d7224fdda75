`timescale 1ns/1ps

// Register file and core handshake, wired as the top wires them
module access_copy (
  input  logic        pclk,
  input  logic        core_clock,
  input  logic        core_rst_n,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [31:0] read_register,
  output logic [31:0] core_read_word,
  output logic        core_reset_n,
  output logic        write_served,
  output logic        read_served,
  output logic        response_due,
  input  logic        symbol_short,
  input  logic [15:0] symbol_count,
  output logic        adapt_enable,
  output logic [4:0]  step_shift,
  output logic        access_request
);

  logic apb_reset_n;
  logic access_write;
  logic access_status;
  logic write_adapt;
  logic [4:0] write_step;
  logic access_idle;
  logic access_error;
  logic [31:0] access_read_data;
  logic switch_request;
  logic switch_plan;
  logic switch_idle;
  logic plan_request;
  logic plan_requested;

  ecr_reset_sync u_core_reset_sync (
    .clock(core_clock),
    .reset_n_async(core_rst_n),
    .scan_mode(1'b0),
    .reset_n(core_reset_n)
  );

  ecr_reset_sync u_apb_reset_sync (
    .clock(pclk),
    .reset_n_async(apb_presetn),
    .scan_mode(1'b0),
    .reset_n(apb_reset_n)
  );

  ecr_apb_regs u_apb_regs (
    .clock(pclk),
    .reset_n(apb_reset_n),
    .reset_both_n(core_rst_n | apb_presetn),
    .test_enable(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .on_osc_b(1'b0),
    .core_reset_n(core_reset_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_status(access_status),
    .write_adapt(write_adapt),
    .write_step(write_step),
    .access_idle(access_idle),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .switch_request(switch_request),
    .switch_plan(switch_plan),
    .switch_idle(switch_idle)
  );

  // The register file's read word register, which apb_pslverr forces to
  // zero at the port
  assign read_register = u_apb_regs.read_data;
  assign core_read_word = access_read_data;
  assign write_served = u_config_sync.canceller_write;
  assign read_served = u_config_sync.status_read;
  assign response_due = u_apb_regs.respond;

  ecr_config_sync u_config_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .test_enable(1'b0),
    .access_request(access_request),
    .access_write(access_write),
    .access_status(access_status),
    .write_adapt(write_adapt),
    .write_step(write_step),
    .access_idle(access_idle),
    .access_error(access_error),
    .access_read_data(access_read_data),
    .switch_request(switch_request),
    .switch_plan(switch_plan),
    .switch_idle(switch_idle),
    .adapt_enable(adapt_enable),
    .step_shift(step_shift),
    .plan_request(plan_request),
    .plan_requested(plan_requested),
    .switch_done(1'b0),
    .pilot_locked(1'b1),
    .history_complete(1'b1),
    .tx_active(1'b1),
    .framed(1'b1),
    .symbol_short(symbol_short),
    .pilot_phase(2'd3),
    .symbol_count(symbol_count)
  );

endmodule

// One reset alone at the edge that serves or answers a register access.
//
// Three copies of the register file and its core handshake see the same
// clocks and transfers. Each trial asserts or releases one reset in every
// copy at the same clock edge, 1 ps before it in copy 0, in its own time step
// in copy 1 and 1 ps after it in copy 2. A flop whose input changes within
// its setup and hold window can take either value, so every flop at a unit's
// output that the copies load differently at that edge may come from any
// copy. The bench takes every such mix as a possible outcome and requires
// each to be allowed. Flops inside the units are not mixed.
module tb_access_reset #(
  parameter real HALF_CORE = 4.557
);

  localparam int COPIES = 3;
  localparam realtime HALF_PCLK = 10.0;
  localparam realtime SKEW = 0.001;
  localparam realtime DRIVE = 1.0;
  localparam logic [11:0] ADDRESS_CANCELLER = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] CANCELLER_OLD = 32'h0000_1001;
  localparam logic [31:0] CANCELLER_WRITTEN = 32'h0000_0801;
  localparam realtime MINIMUM_RESET = 100.0;
  localparam realtime SHORT_APB_RESET = 1.0;
  localparam logic [15:0] COUNT = 16'hB6DB;
  localparam logic [31:0] STATUS_LOW = 32'h0000_003F;
  localparam int SHORT_SYMBOL_BIT = 8;

  logic core_clock = 1'b0;
  logic pclk = 1'b0;
  logic symbol_short = 1'b0;

  logic        core_rst_n [COPIES];
  logic        apb_presetn [COPIES];
  logic        apb_psel [COPIES];
  logic        apb_penable [COPIES];
  logic        apb_pwrite [COPIES];
  logic [11:0] apb_paddr [COPIES];
  logic [31:0] apb_pwdata [COPIES];
  logic [31:0] apb_prdata [COPIES];
  logic        apb_pready [COPIES];
  logic        apb_pslverr [COPIES];
  logic [31:0] read_register [COPIES];
  logic [31:0] core_read_word [COPIES];
  logic        core_reset_n [COPIES];
  logic        write_served [COPIES];
  logic        read_served [COPIES];
  logic        response_due [COPIES];
  logic        adapt_enable [COPIES];
  logic [4:0]  step_shift [COPIES];
  logic        access_request [COPIES];

  logic [31:0] read_data [COPIES];
  logic        read_error [COPIES];
  int          wait_states [COPIES];
  bit          transfer_cut [COPIES];
  bit          apb_reset_fell [COPIES];
  bit          end_at_reset_fall = 1'b0;
  logic [5:0]  loaded_canceller [COPIES];
  logic [33:0] loaded_response [COPIES];
  int          errors = 0;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    access_copy u_copy (
      .pclk(pclk),
      .core_clock(core_clock),
      .core_rst_n(core_rst_n[c]),
      .apb_presetn(apb_presetn[c]),
      .apb_psel(apb_psel[c]),
      .apb_penable(apb_penable[c]),
      .apb_pwrite(apb_pwrite[c]),
      .apb_paddr(apb_paddr[c]),
      .apb_pwdata(apb_pwdata[c]),
      .apb_prdata(apb_prdata[c]),
      .apb_pready(apb_pready[c]),
      .apb_pslverr(apb_pslverr[c]),
      .read_register(read_register[c]),
      .core_read_word(core_read_word[c]),
      .core_reset_n(core_reset_n[c]),
      .write_served(write_served[c]),
      .read_served(read_served[c]),
      .response_due(response_due[c]),
      .symbol_short(symbol_short),
      .symbol_count(COUNT),
      .adapt_enable(adapt_enable[c]),
      .step_shift(step_shift[c]),
      .access_request(access_request[c])
    );

    always @(negedge apb_presetn[c]) begin
      apb_reset_fell[c] = 1'b1;
    end
  end

  initial forever #(HALF_CORE) core_clock = ~core_clock;
  initial begin
    #1.3;
    forever #(HALF_PCLK) pclk = ~pclk;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  function automatic logic [31:0] canceller_word(input int c);
    return {19'd0, step_shift[c], 7'd0, adapt_enable[c]};
  endfunction

  function automatic logic [31:0] status_word(input bit short_symbol);
    return {COUNT, 7'd0, short_symbol, 8'd0} | STATUS_LOW;
  endfunction

  // APB master of one copy. Inputs change 1 ns after a pclk edge, and the
  // response is read at the falling edge before the completing one. A
  // transfer is dropped when its copy's APB reset cuts it, at the next falling
  // pclk edge even if the pulse has ended by then. With end_at_reset_fall set
  // it is dropped at the fall, or as its access phase begins if the reset fell
  // in its setup phase, as a master whose own reset is asynchronous drops it.
  // The trials with long resets keep the falling edge, since their recorded
  // outcomes rest on that timing.
  task automatic apb_transfer(input int c, input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit aligned = 1'b0);
    int waits;
    if (!aligned) begin
      @(posedge pclk);
      #(DRIVE);
    end
    apb_psel[c] = 1'b1;
    apb_penable[c] = 1'b0;
    apb_pwrite[c] = write;
    apb_paddr[c] = address;
    apb_pwdata[c] = data;
    transfer_cut[c] = 1'b0;
    apb_reset_fell[c] = 1'b0;
    @(posedge pclk);
    #(DRIVE);
    apb_penable[c] = 1'b1;
    waits = 0;
    forever begin
      if (!end_at_reset_fall) begin
        @(negedge pclk);
      end else if (!apb_reset_fell[c]) begin
        @(negedge pclk or negedge apb_presetn[c]);
      end
      if (!apb_presetn[c] || apb_reset_fell[c]) begin
        transfer_cut[c] = 1'b1;
        break;
      end
      if (apb_pready[c] === 1'b1) begin
        break;
      end
      if (apb_pready[c] !== 1'b0) begin
        fail($sformatf("copy %0d: apb_pready unknown", c));
      end
      waits++;
      if (waits > 100) begin
        fail($sformatf("copy %0d: transfer to 0x%03h hangs", c, address));
        break;
      end
    end
    read_data[c] = apb_prdata[c];
    read_error[c] = apb_pslverr[c];
    wait_states[c] = waits;
    if (transfer_cut[c]) begin
      apb_psel[c] = 1'b0;
      apb_penable[c] = 1'b0;
      return;
    end
    @(posedge pclk);
    #(DRIVE);
    apb_psel[c] = 1'b0;
    apb_penable[c] = 1'b0;
  endtask

  task automatic write_all(input logic [11:0] address, input logic [31:0] data, input bit aligned = 1'b0);
    fork
      apb_transfer(0, 1'b1, address, data, aligned);
      apb_transfer(1, 1'b1, address, data, aligned);
      apb_transfer(2, 1'b1, address, data, aligned);
    join
  endtask

  task automatic read_all(input logic [11:0] address, input bit aligned = 1'b0);
    fork
      apb_transfer(0, 1'b0, address, 32'd0, aligned);
      apb_transfer(1, 1'b0, address, 32'd0, aligned);
      apb_transfer(2, 1'b0, address, 32'd0, aligned);
    join
  endtask

  task automatic pulse_short_symbol();
    @(posedge core_clock);
    #(DRIVE);
    symbol_short = 1'b1;
    @(posedge core_clock);
    #(DRIVE);
    symbol_short = 1'b0;
  endtask

  // Each copy's reset takes level at edge_time plus its skew.
  task automatic reset_copy(input int c, input realtime edge_time, input bit core_side, input bit level);
    #(edge_time + SKEW * (c - 1) - $realtime);
    if (core_side) begin
      core_rst_n[c] = level;
    end else begin
      apb_presetn[c] = level;
    end
  endtask

  task automatic reset_at(input realtime edge_time, input bit core_side, input bit level = 1'b0);
    fork
      reset_copy(0, edge_time, core_side, level);
      reset_copy(1, edge_time, core_side, level);
      reset_copy(2, edge_time, core_side, level);
    join_none
  endtask

  task automatic release_resets();
    @(posedge pclk);
    #(DRIVE);
    for (int c = 0; c < COPIES; c++) begin
      core_rst_n[c] = 1'b1;
      apb_presetn[c] = 1'b1;
    end
  endtask

  task automatic check_known(string step);
    for (int c = 0; c < COPIES; c++) begin
      if ((^{apb_prdata[c], apb_pready[c], apb_pslverr[c], adapt_enable[c], step_shift[c], access_request[c]}) === 1'bx) begin
        fail($sformatf("%s: copy %0d has an unknown output", step, c));
      end
    end
  endtask

  // CANCELLER cut by an APB reset
  //
  // The write of STEP 8 over STEP 16 differs in STEP bits 3 and 4, so a core
  // that loads a mix of old, written and reset bits shows STEP 0 or 24, or
  // ADAPT 0.
  function automatic bit canceller_allowed(input logic [31:0] value);
    return value === CANCELLER_OLD || value === CANCELLER_WRITTEN;
  endfunction

  task automatic check_canceller_mix(input string step);
    logic [5:0] differ;
    logic [5:0] mix;
    differ = '0;
    for (int c = 1; c < COPIES; c++) begin
      differ |= loaded_canceller[c] ^ loaded_canceller[0];
    end
    for (int pick = 0; pick < 64; pick++) begin
      mix = loaded_canceller[0] ^ (differ & 6'(pick));
      if ((pick & ~differ) == 0 && !canceller_allowed({19'd0, mix[5:1], 7'd0, mix[0]})) begin
        fail($sformatf("%s: the core can load CANCELLER 0x%08h (copies loaded STEP %0d, %0d, %0d and ADAPT %b, %b, %b)",
                       step, {19'd0, mix[5:1], 7'd0, mix[0]}, loaded_canceller[0][5:1], loaded_canceller[1][5:1],
                       loaded_canceller[2][5:1], loaded_canceller[0][0], loaded_canceller[1][0],
                       loaded_canceller[2][0]));
        return;
      end
    end
  endtask

  task automatic canceller_trial(input int edges, input bit at_setup);
    realtime edge_time;
    string step;
    if (at_setup) begin
      step = "APB reset at the edge that takes the setup phase";
    end else begin
      step = $sformatf("APB reset at core edge %0d after access_request", edges);
    end

    write_all(ADDRESS_CANCELLER, CANCELLER_OLD);
    for (int c = 0; c < COPIES; c++) begin
      if (canceller_word(c) !== CANCELLER_OLD) begin
        fail($sformatf("%s: copy %0d holds CANCELLER 0x%08h before the trial", step, c, canceller_word(c)));
      end
    end

    fork
      write_all(ADDRESS_CANCELLER, CANCELLER_WRITTEN);
      begin
        if (at_setup) begin
          @(posedge pclk);
          edge_time = $realtime + 2.0 * HALF_PCLK;
        end else begin
          @(posedge access_request[0]);
          for (int k = 1; k < edges; k++) begin
            @(posedge core_clock);
          end
          @(negedge core_clock);
          edge_time = $realtime + HALF_CORE;
        end
        reset_at(edge_time, 1'b0);
        #(edge_time - $realtime + 0.5);
        for (int c = 0; c < COPIES; c++) begin
          loaded_canceller[c] = {step_shift[c], adapt_enable[c]};
        end
      end
    join
    check_canceller_mix(step);

    repeat (3) @(posedge pclk);
    release_resets();

    // An access set up after the reset waits for the cut one in the core.
    read_all(ADDRESS_CANCELLER, 1'b1);
    repeat (20) @(posedge core_clock);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== canceller_word(c)) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b after the reset, the core holds 0x%08h", step, c,
                       read_data[c], read_error[c], canceller_word(c)));
      end
      if (!canceller_allowed(canceller_word(c))) begin
        fail($sformatf("%s: copy %0d holds CANCELLER 0x%08h, neither the old nor the written value", step, c,
                       canceller_word(c)));
      end
      if (at_setup && c == 0 && canceller_word(c) !== CANCELLER_OLD) begin
        fail($sformatf("%s: copy %0d took a write whose setup phase met the reset", step, c));
      end
    end
    $display("%s: CANCELLER 0x%08h, 0x%08h, 0x%08h", step, canceller_word(0), canceller_word(1), canceller_word(2));
    check_known(step);
  endtask

  // STATUS read answered at a core reset
  //
  // A response is the flops apb_pready, apb_pslverr and the read word
  // register, which apb_pslverr forces to zero at the port. The mix is taken
  // over these flops, since the port's data bits are no flops of their own.
  // With apb_pready set the response must carry the whole word with
  // apb_pslverr low, or apb_pslverr high with data 0, which the forcing
  // gives whatever the register holds.
  task automatic check_response_mix(input logic [31:0] word, input string step);
    logic [33:0] differ;
    logic [33:0] could_be_one;
    logic [33:0] could_be_zero;
    differ = '0;
    could_be_one = '0;
    could_be_zero = '0;
    for (int c = 0; c < COPIES; c++) begin
      could_be_one |= loaded_response[c];
      could_be_zero |= ~loaded_response[c];
    end
    if (!could_be_one[33]) begin
      return;
    end
    if (could_be_zero[32] && ((could_be_one[31:0] & ~word) != 0 || (could_be_zero[31:0] & word) != 0)) begin
      fail($sformatf("%s: the read can complete with pslverr 0 and data other than 0x%08h (copies gave %s)", step,
                     word, response_text()));
    end
  endtask

  function automatic string response_text();
    string text;
    text = $sformatf("ready %b pslverr %b data 0x%08h", loaded_response[0][33], loaded_response[0][32],
                     loaded_response[0][31:0]);
    for (int c = 1; c < COPIES; c++) begin
      text = {text, $sformatf("; ready %b pslverr %b data 0x%08h", loaded_response[c][33], loaded_response[c][32],
                              loaded_response[c][31:0])};
    end
    return text;
  endfunction

  task automatic status_trial(input int edges);
    realtime edge_time;
    logic [31:0] word;
    string step;
    step = $sformatf("core reset at pclk edge %0d after the STATUS setup phase", edges);
    word = status_word(1'b1);

    pulse_short_symbol();
    fork
      read_all(ADDRESS_STATUS);
      begin
        @(posedge apb_psel[0]);
        for (int k = 0; k < edges; k++) begin
          @(posedge pclk);
        end
        @(negedge pclk);
        edge_time = $realtime + HALF_PCLK;
        reset_at(edge_time, 1'b1);
        #(edge_time - $realtime + 0.5);
        for (int c = 0; c < COPIES; c++) begin
          loaded_response[c] = {apb_pready[c], apb_pslverr[c], read_register[c]};
        end
      end
    join
    check_response_mix(word, step);
    for (int c = 0; c < COPIES; c++) begin
      if (!(read_error[c] === 1'b0 && read_data[c] === word) && !(read_error[c] === 1'b1 && read_data[c] === 32'd0)) begin
        fail($sformatf("%s: copy %0d completed with pslverr %b and data 0x%08h", step, c, read_error[c], read_data[c]));
      end
    end
    $display("%s: %s", step, response_text());

    repeat (2) @(posedge pclk);
    release_resets();
    repeat (6) @(posedge pclk);
    read_all(ADDRESS_STATUS);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== status_word(1'b0)) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b after the core reset", step, c, read_data[c],
                       read_error[c]));
      end
    end
    check_known(step);
  endtask

  // STATUS read cut by an APB reset, with SHORT_SYMBOL set. Whether or not
  // the core served it, the next read returns the whole word and the one
  // after it SHORT_SYMBOL 0.
  task automatic cut_status_trial(input int edges);
    realtime edge_time;
    string step;
    bit returned [COPIES];
    step = $sformatf("APB reset at pclk edge %0d after the STATUS setup phase", edges);

    pulse_short_symbol();
    fork
      read_all(ADDRESS_STATUS);
      begin
        @(posedge apb_psel[0]);
        for (int k = 0; k < edges; k++) begin
          @(posedge pclk);
        end
        @(negedge pclk);
        edge_time = $realtime + HALF_PCLK;
        reset_at(edge_time, 1'b0);
      end
    join
    repeat (3) @(posedge pclk);
    release_resets();
    read_all(ADDRESS_STATUS, 1'b1);
    for (int c = 0; c < COPIES; c++) begin
      returned[c] = read_data[c][SHORT_SYMBOL_BIT];
      if (read_error[c] !== 1'b0 || read_data[c] !== status_word(returned[c])) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b after the reset", step, c, read_data[c], read_error[c]));
      end
    end
    read_all(ADDRESS_STATUS);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== status_word(1'b0)) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b in the second read after the reset", step, c,
                       read_data[c], read_error[c]));
      end
    end
    $display("%s: SHORT_SYMBOL read after it %b, %b, %b", step, returned[0], returned[1], returned[2]);
    check_known(step);
  endtask

  // STATUS read whose serving core edge meets a core reset
  //
  // The core's read word has no reset and its gate stays closed in reset, so
  // at that edge it keeps the word of the access before or takes the served
  // word, and then holds it. A mix of the two never reaches the APB side,
  // because access_error stays high until the next serve. A CANCELLER read
  // first leaves a word that no STATUS read gives. The reset ends while the
  // request is still up, and the core must not serve it again.
  task automatic serve_trial(input int edges);
    realtime edge_time;
    logic [31:0] word;
    logic [31:0] old_word [COPIES];
    logic [31:0] held_word [COPIES];
    bit changed [COPIES];
    string step;
    step = $sformatf("core reset at core edge %0d after the STATUS access_request", edges);
    word = status_word(1'b1);

    read_all(ADDRESS_CANCELLER);
    for (int c = 0; c < COPIES; c++) begin
      old_word[c] = core_read_word[c];
      changed[c] = 1'b0;
    end
    pulse_short_symbol();
    fork
      read_all(ADDRESS_STATUS);
      begin
        @(posedge access_request[0]);
        for (int k = 1; k < edges; k++) begin
          @(posedge core_clock);
        end
        @(negedge core_clock);
        edge_time = $realtime + HALF_CORE;
        reset_at(edge_time, 1'b1);
        #(edge_time - $realtime + 0.5);
        for (int c = 0; c < COPIES; c++) begin
          held_word[c] = core_read_word[c];
          if (held_word[c] !== old_word[c] && held_word[c] !== word) begin
            fail($sformatf("%s: copy %0d's core read word is 0x%08h after the reset edge, not 0x%08h or the served 0x%08h",
                           step, c, held_word[c], old_word[c], word));
          end
        end
        fork
          release_resets();
          repeat (12) begin
            @(posedge core_clock);
            #(DRIVE);
            for (int c = 0; c < COPIES; c++) begin
              if (!changed[c] && core_read_word[c] !== held_word[c]) begin
                changed[c] = 1'b1;
                fail($sformatf("%s: copy %0d's core read word changed from 0x%08h to 0x%08h after the reset edge",
                               step, c, held_word[c], core_read_word[c]));
              end
            end
          end
        join
      end
    join
    for (int c = 0; c < COPIES; c++) begin
      if (!(read_error[c] === 1'b0 && read_data[c] === word) && !(read_error[c] === 1'b1 && read_data[c] === 32'd0)) begin
        fail($sformatf("%s: copy %0d completed with pslverr %b and data 0x%08h", step, c, read_error[c], read_data[c]));
      end
    end
    $display("%s: pslverr %b, %b, %b, core read word 0x%08h, 0x%08h, 0x%08h", step, read_error[0], read_error[1],
             read_error[2], held_word[0], held_word[1], held_word[2]);

    repeat (6) @(posedge pclk);
    read_all(ADDRESS_STATUS);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== status_word(1'b0)) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b after the core reset", step, c, read_data[c],
                       read_error[c]));
      end
    end
    check_known(step);
  endtask

  // Each core's request level as it leaves its reset
  logic released_with_request [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_release
    always @(posedge core_reset_n[c]) begin
      released_with_request[c] = access_request[c];
    end
  end

  // CANCELLER write whose handshake meets the end of a core reset
  //
  // The reset falls at core edge 1 to 4 after access_request rises and lasts
  // one core cycle, or falls at the pclk edge that raises access_request and
  // ends at core edge 1 to 3 after it. It ends at a core edge, so the copies'
  // cores leave it one cycle apart, and every core must leave it with the
  // request still up. The write must complete with pslverr 1 and leave
  // CANCELLER at its old or its written value, never a mix, and the core may
  // load it once at most, which is counted at the falling core edge, where
  // the serve's one-cycle pulse is stable.
  //
  // A pulse that ends before the core's request synchronizer shows the request
  // is left out. The core then serves the write after the reset, and the
  // response can come with pslverr 0.
  task automatic caught_write_trial(input int edges, input bit at_raise);
    realtime fall_time;
    realtime rise_time;
    real fall_edge;
    int loads [COPIES];
    int waits [COPIES];
    bit partial [COPIES];
    logic raised [COPIES];
    bit watching;
    string step;
    if (at_raise) begin
      step = $sformatf("core reset at the pclk edge that raises the CANCELLER access_request, ending at core edge %0d",
                       edges);
    end else begin
      step = $sformatf("core reset at core edge %0d after the CANCELLER access_request, one core cycle long", edges);
    end

    write_all(ADDRESS_CANCELLER, CANCELLER_OLD);
    for (int c = 0; c < COPIES; c++) begin
      if (canceller_word(c) !== CANCELLER_OLD) begin
        fail($sformatf("%s: copy %0d holds CANCELLER 0x%08h before the trial", step, c, canceller_word(c)));
      end
      loads[c] = 0;
      partial[c] = 1'b0;
      released_with_request[c] = 1'bx;
    end

    watching = 1'b1;
    fork
      begin
        write_all(ADDRESS_CANCELLER, CANCELLER_WRITTEN);
        repeat (12) @(posedge core_clock);
        watching = 1'b0;
      end
      begin
        if (at_raise) begin
          @(posedge apb_psel[0]);
          @(posedge pclk);
          @(negedge pclk);
          fall_time = $realtime + HALF_PCLK;
        end else begin
          @(posedge access_request[0]);
          for (int k = 1; k < edges; k++) begin
            @(posedge core_clock);
          end
          @(negedge core_clock);
          fall_time = $realtime + HALF_CORE;
        end
        // Count of the core edge at or before the fall, with a margin for
        // rounding when the fall is on that edge
        fall_edge = $floor((fall_time - HALF_CORE) / (2.0 * HALF_CORE) + 0.00005);
        rise_time = HALF_CORE + 2.0 * HALF_CORE * (fall_edge + (at_raise ? edges : 1));
        // The fall's processes must start before the second call, or Icarus
        // hands them its arguments.
        reset_at(fall_time, 1'b1);
        #0;
        reset_at(rise_time, 1'b1, 1'b1);
        #(fall_time - $realtime + 0.5);
        for (int c = 0; c < COPIES; c++) begin
          raised[c] = access_request[c];
        end
      end
      while (watching) begin
        @(negedge core_clock);
        for (int c = 0; c < COPIES; c++) begin
          if (write_served[c] === 1'b1 && core_reset_n[c] === 1'b1) begin
            loads[c]++;
          end
        end
        @(posedge core_clock);
        #(DRIVE);
        for (int c = 0; c < COPIES; c++) begin
          if (!partial[c] && !canceller_allowed(canceller_word(c))) begin
            partial[c] = 1'b1;
            fail($sformatf("%s: copy %0d's core holds CANCELLER 0x%08h, neither the old nor the written value", step, c,
                           canceller_word(c)));
          end
        end
      end
    join
    for (int c = 0; c < COPIES; c++) begin
      if (at_raise && raised[c] !== 1'b1) begin
        fail($sformatf("%s: copy %0d did not raise access_request at the edge of the fall", step, c));
      end
      if (released_with_request[c] !== 1'b1) begin
        fail($sformatf("%s: copy %0d's core left its reset with access_request %b", step, c, released_with_request[c]));
      end
      if (read_error[c] !== 1'b1) begin
        fail($sformatf("%s: copy %0d completed the write with pslverr %b after %0d wait states", step, c, read_error[c],
                       wait_states[c]));
      end
      if (loads[c] > 1) begin
        fail($sformatf("%s: copy %0d's core served the write %0d times", step, c, loads[c]));
      end
      waits[c] = wait_states[c];
    end

    read_all(ADDRESS_CANCELLER);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== canceller_word(c)) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b after the reset, the core holds 0x%08h", step, c,
                       read_data[c], read_error[c], canceller_word(c)));
      end
      if (!canceller_allowed(read_data[c])) begin
        fail($sformatf("%s: copy %0d read CANCELLER 0x%08h, neither the old nor the written value", step, c,
                       read_data[c]));
      end
    end
    $display("%s: wait states %0d, %0d, %0d, served %0d, %0d, %0d times, CANCELLER 0x%08h, 0x%08h, 0x%08h", step,
             waits[0], waits[1], waits[2], loads[0], loads[1], loads[2], canceller_word(0), canceller_word(1),
             canceller_word(2));
    check_known(step);
  endtask

  // CANCELLER write under a core reset of the minimum width
  //
  // The reset falls at offset ns from the pclk edge that takes the setup
  // phase, at the latest on the edge that raises access_request, so before
  // the core can serve the write, and stays low for the 100 ns that the
  // interface requires. The write must complete with pslverr 1, the request
  // must be down before any core leaves its reset, and no core may serve it.
  // A serve is counted at the falling core edge, where its one-cycle pulse is
  // stable.
  task automatic minimum_reset_write_trial(input realtime offset);
    realtime fall_time;
    int loads [COPIES];
    int waits [COPIES];
    logic error [COPIES];
    bit watching;
    string step;
    step = $sformatf("core reset of %0.0f ns from %0.0f ns after the CANCELLER setup edge", MINIMUM_RESET, offset);

    write_all(ADDRESS_CANCELLER, CANCELLER_OLD);
    repeat (4) @(posedge pclk);
    for (int c = 0; c < COPIES; c++) begin
      loads[c] = 0;
      released_with_request[c] = 1'bx;
    end

    watching = 1'b1;
    fork
      begin
        write_all(ADDRESS_CANCELLER, CANCELLER_WRITTEN);
        for (int c = 0; c < COPIES; c++) begin
          waits[c] = wait_states[c];
          error[c] = read_error[c];
        end
        wait (released_with_request[0] !== 1'bx && released_with_request[2] !== 1'bx);
        repeat (12) @(posedge core_clock);
        watching = 1'b0;
      end
      begin
        @(posedge apb_psel[0]);
        fall_time = $realtime - DRIVE + 2.0 * HALF_PCLK + offset;
        reset_at(fall_time, 1'b1);
        #0;
        reset_at(fall_time + MINIMUM_RESET, 1'b1, 1'b1);
      end
      while (watching) begin
        @(negedge core_clock);
        for (int c = 0; c < COPIES; c++) begin
          if (write_served[c] === 1'b1) begin
            loads[c]++;
          end
        end
      end
    join
    for (int c = 0; c < COPIES; c++) begin
      if (error[c] !== 1'b1) begin
        fail($sformatf("%s: copy %0d completed the write with pslverr %b after %0d wait states", step, c, error[c],
                       waits[c]));
      end
      if (released_with_request[c] !== 1'b0) begin
        fail($sformatf("%s: copy %0d's core left its reset with access_request %b", step, c, released_with_request[c]));
      end
      if (loads[c] != 0) begin
        fail($sformatf("%s: copy %0d's core served the write %0d times", step, c, loads[c]));
      end
    end

    read_all(ADDRESS_CANCELLER);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== CANCELLER_OLD) begin
        fail($sformatf("%s: copy %0d read CANCELLER 0x%08h pslverr %b after the reset, not the reset value", step, c,
                       read_data[c], read_error[c]));
      end
    end
    $display("%s: pslverr %b, %b, %b after %0d, %0d, %0d wait states", step, error[0], error[1], error[2], waits[0],
             waits[1], waits[2]);
    check_known(step);
  endtask

  // Idle bus after an access cut in its setup phase
  //
  // An APB reset of one pclk period falls on the edge that takes a CANCELLER
  // write's setup phase, and the master then leaves the bus idle with the
  // write's address and data still driven. The cut access must leave nothing
  // behind, so no request rises, apb_pready stays low, the core serves
  // nothing and CANCELLER keeps its value.
  bit idle_watch = 1'b0;
  bit idle_raised [COPIES];
  bit idle_answered [COPIES];
  int idle_serves [COPIES];

  for (genvar c = 0; c < COPIES; c++) begin : g_idle_watch
    always @(posedge access_request[c]) begin
      if (idle_watch) idle_raised[c] = 1'b1;
    end
    always @(posedge apb_pready[c]) begin
      if (idle_watch) idle_answered[c] = 1'b1;
    end
    always @(negedge core_clock) begin
      if (idle_watch && write_served[c] === 1'b1) idle_serves[c]++;
    end
  end

  task automatic idle_after_cut_trial();
    realtime fall_time;
    string step;
    step = "APB reset of one pclk period at the setup edge of a CANCELLER write, with the bus idle after it";

    write_all(ADDRESS_CANCELLER, CANCELLER_OLD);
    repeat (4) @(posedge pclk);
    for (int c = 0; c < COPIES; c++) begin
      idle_raised[c] = 1'b0;
      idle_answered[c] = 1'b0;
      idle_serves[c] = 0;
    end

    end_at_reset_fall = 1'b1;
    fork
      write_all(ADDRESS_CANCELLER, CANCELLER_WRITTEN);
      begin
        @(posedge apb_psel[0]);
        fall_time = $realtime - DRIVE + 2.0 * HALF_PCLK;
        reset_at(fall_time, 1'b0);
        #0;
        reset_at(fall_time + 2.0 * HALF_PCLK, 1'b0, 1'b1);
        #(fall_time - $realtime + 0.5);
        idle_watch = 1'b1;
      end
    join
    repeat (20) @(posedge pclk);
    idle_watch = 1'b0;
    end_at_reset_fall = 1'b0;

    for (int c = 0; c < COPIES; c++) begin
      if (idle_raised[c]) fail($sformatf("%s: copy %0d raised access_request", step, c));
      if (idle_answered[c]) fail($sformatf("%s: copy %0d raised apb_pready with no transfer", step, c));
      if (idle_serves[c] != 0) fail($sformatf("%s: copy %0d's core served %0d writes", step, c, idle_serves[c]));
    end
    read_all(ADDRESS_CANCELLER);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== CANCELLER_OLD) begin
        fail($sformatf("%s: copy %0d read CANCELLER 0x%08h pslverr %b, expected 0x%08h", step, c, read_data[c],
                       read_error[c], CANCELLER_OLD));
      end
    end
    $display("%s: no request, no response, CANCELLER 0x%08h, 0x%08h, 0x%08h", step, read_data[0], read_data[1],
             read_data[2]);
    check_known(step);
  endtask

  // STATUS read set up while the register file sees the core in reset
  //
  // The core reset ends at a core edge, so the first and last copies' cores
  // leave it one core cycle apart. The register file sees the end two to
  // three pclk cycles after the core's second edge, and until then it
  // refuses a read at once with pslverr 1 and data 0. A read set up before
  // the reset ends or in the first pclk cycle after it is refused, one set up
  // later may be, and from three pclk cycles after the core's second edge on
  // a read is served. A refused read is not served, so SHORT_SYMBOL, set once
  // every core runs, stays for the next read.
  task automatic refused_trial(input int edges, input int delay);
    realtime edge_time;
    realtime setup_time;
    realtime setup_edge;
    bit refused [COPIES];
    string outcome [COPIES];
    string step;

    @(posedge pclk);
    #(DRIVE);
    for (int c = 0; c < COPIES; c++) begin
      core_rst_n[c] = 1'b0;
    end
    repeat (4) @(posedge pclk);
    fork
      begin
        @(negedge core_clock);
        repeat (delay) @(negedge core_clock);
        edge_time = $realtime + HALF_CORE;
        reset_at(edge_time, 1'b1, 1'b1);
        #(edge_time - $realtime + 0.5);
        repeat (2) @(posedge core_clock);
        pulse_short_symbol();
      end
      begin
        repeat (edges - 1) @(posedge pclk);
        #(DRIVE);
        setup_time = $realtime;
        setup_edge = setup_time - DRIVE + 2.0 * HALF_PCLK;
        read_all(ADDRESS_STATUS, 1'b1);
      end
    join
    if (setup_time < edge_time) begin
      step = $sformatf("STATUS read set up %0.3f ns before the core reset ends", edge_time - setup_time);
    end else begin
      step = $sformatf("STATUS read set up %0.3f ns after the core reset ends", setup_time - edge_time);
    end
    for (int c = 0; c < COPIES; c++) begin
      refused[c] = read_error[c] === 1'b1;
      outcome[c] = refused[c] ? "refused" : "served";
      if (refused[c] && (read_data[c] !== 32'd0 || wait_states[c] != 0)) begin
        fail($sformatf("%s: copy %0d was refused with data 0x%08h after %0d wait states", step, c, read_data[c],
                       wait_states[c]));
      end
      if (!refused[c] && (read_error[c] !== 1'b0 || read_data[c] !== status_word(1'b1) || wait_states[c] < 4 ||
                          wait_states[c] > 5)) begin
        fail($sformatf("%s: copy %0d completed with pslverr %b and data 0x%08h after %0d wait states", step, c,
                       read_error[c], read_data[c], wait_states[c]));
      end
      if (!refused[c] && setup_edge <= edge_time + 4.0 * HALF_PCLK) begin
        fail($sformatf("%s: copy %0d served a read set up before the register file can see the core out of reset",
                       step, c));
      end
      if (refused[c] && setup_edge > edge_time + 4.0 * HALF_CORE + 6.0 * HALF_PCLK) begin
        fail($sformatf("%s: copy %0d refused a read set up %0.3f ns after the core reset ended", step, c,
                       setup_edge - edge_time));
      end
    end
    $display("%s: %s, %s, %s, wait states %0d, %0d, %0d", step, outcome[0], outcome[1], outcome[2], wait_states[0],
             wait_states[1], wait_states[2]);

    repeat (6) @(posedge pclk);
    read_all(ADDRESS_STATUS);
    for (int c = 0; c < COPIES; c++) begin
      if (read_error[c] !== 1'b0 || read_data[c] !== status_word(refused[c])) begin
        fail($sformatf("%s: copy %0d read 0x%08h pslverr %b after the %s read", step, c, read_data[c], read_error[c],
                       outcome[c]));
      end
    end
    check_known(step);
  endtask

  // Register access cut by a short APB reset
  //
  // apb_presetn is low for 1 ns, far less than a pclk period, from the pclk
  // edge that takes the setup phase, the one that raises access_request, core
  // edge 1 or 3 after the request, or the pclk edge that raises apb_pready.
  // The transfer ends without a response. If the request had risen by the
  // fall, the core serves the access once and whole, so a write of
  // 0x0000_0801 over 0x0000_1001 takes effect and a read clears SHORT_SYMBOL
  // without delivering it. Otherwise the access has no effect.
  //
  // The master ends the cut transfer at the fall and sets up the next access
  // in the first pclk cycle after the pulse, while the register file is still
  // in its reset and the cut request may not have been served. The next
  // access's request rises once the cut one has been served and the handshake
  // is idle, within eight pclk cycles of the fall, or two or three cycles
  // after its setup phase if that is later, and the access completes 4 or 5
  // pclk cycles after its request with the whole word.
  realtime request_rise [COPIES];
  realtime cut_request_rise [COPIES];
  realtime pclk_rise = 0.0;
  bit      watching_cut_request = 1'b0;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_request_rise
    always @(posedge access_request[c]) begin
      request_rise[c] = $realtime;
      if (watching_cut_request && cut_request_rise[c] < 0.0) begin
        cut_request_rise[c] = $realtime;
      end
    end
  end

  task automatic short_apb_reset_trial(input bit status, input int where);
    realtime fall_time;
    realtime setup_edge;
    realtime latest_request;
    realtime completion;
    realtime core_gap;
    logic [31:0] expected;
    bit passed [COPIES];
    int serves [COPIES];
    bit answered [COPIES];
    bit watching;
    string place;
    string step;
    string served;
    string raised;
    case (where)
      0: place = "the pclk edge that takes the setup phase";
      1: place = "the pclk edge that raises access_request";
      2: place = "core edge 1 after access_request";
      3: place = "core edge 3 after access_request";
      default: place = "the pclk edge that raises apb_pready";
    endcase
    if (status) begin
      step = $sformatf("APB reset of %0.0f ns at %s of a STATUS read", SHORT_APB_RESET, place);
      served = "STATUS reads with the next one";
    end else begin
      step = $sformatf("APB reset of %0.0f ns at %s of a CANCELLER write", SHORT_APB_RESET, place);
      served = "CANCELLER writes";
    end

    if (status) begin
      pulse_short_symbol();
    end else begin
      write_all(ADDRESS_CANCELLER, CANCELLER_OLD);
    end
    repeat (4) @(posedge pclk);
    for (int c = 0; c < COPIES; c++) begin
      serves[c] = 0;
      answered[c] = 1'b0;
      cut_request_rise[c] = -1.0;
    end
    // The first core edge after the request comes 2 to 7 ns after it, so that
    // the core serves the request after the pclk edge that takes the next
    // access's setup phase.
    do begin
      @(posedge pclk);
      core_gap = HALF_CORE + 2.0 * HALF_CORE * $ceil(($realtime + 4.0 * HALF_PCLK - HALF_CORE) / (2.0 * HALF_CORE)) -
                 ($realtime + 4.0 * HALF_PCLK);
    end while (core_gap < 2.0 || core_gap > 7.0);
    #(DRIVE);

    watching = 1'b1;
    setup_edge = 1.0e9;
    end_at_reset_fall = 1'b1;
    watching_cut_request = 1'b1;
    fork
      begin
        if (status) begin
          read_all(ADDRESS_STATUS, 1'b1);
        end else begin
          write_all(ADDRESS_CANCELLER, CANCELLER_WRITTEN, 1'b1);
        end
        watching_cut_request = 1'b0;
        if ($realtime < fall_time + SHORT_APB_RESET) begin
          #(fall_time + SHORT_APB_RESET - $realtime);
        end
        if ($realtime > pclk_rise + DRIVE) begin
          @(posedge pclk);
          #(DRIVE);
        end else begin
          #(pclk_rise + DRIVE - $realtime);
        end
        setup_edge = $realtime - DRIVE + 2.0 * HALF_PCLK;
        read_all(status ? ADDRESS_STATUS : ADDRESS_CANCELLER, 1'b1);
        repeat (12) @(posedge core_clock);
        watching = 1'b0;
      end
      begin
        if (where <= 1) begin
          @(posedge apb_psel[0]);
          fall_time = $realtime - DRIVE + 2.0 * HALF_PCLK * (where + 1);
        end else if (where <= 3) begin
          @(posedge access_request[0]);
          for (int k = 1; k < 2 * where - 3; k++) begin
            @(posedge core_clock);
          end
          @(negedge core_clock);
          fall_time = $realtime + HALF_CORE;
        end else begin
          @(posedge access_request[0]);
          do begin
            @(negedge pclk);
          end while (response_due[0] !== 1'b1);
          fall_time = $realtime + HALF_PCLK;
        end
        reset_at(fall_time, 1'b0);
        #0;
        reset_at(fall_time + SHORT_APB_RESET, 1'b0, 1'b1);
        #(fall_time - $realtime + 0.5);
        forever begin
          for (int c = 0; c < COPIES; c++) begin
            if (apb_pready[c] !== 1'b0) begin
              answered[c] = 1'b1;
            end
          end
          @(negedge pclk);
          if ($realtime > setup_edge) begin
            break;
          end
        end
      end
      while (watching) begin
        @(negedge core_clock);
        for (int c = 0; c < COPIES; c++) begin
          if ((status ? read_served[c] : write_served[c]) === 1'b1) begin
            serves[c]++;
          end
        end
      end
    join
    end_at_reset_fall = 1'b0;

    for (int c = 0; c < COPIES; c++) begin
      passed[c] = cut_request_rise[c] >= 0.0 && cut_request_rise[c] <= fall_time + SKEW * (c - 1);
      raised = passed[c] ? "had risen" : "had not risen";
      if (where == 0 && passed[c]) begin
        fail($sformatf("%s: copy %0d raised access_request by the fall", step, c));
      end
      if (answered[c]) begin
        fail($sformatf("%s: copy %0d had apb_pready high after the fall, before the next setup phase", step, c));
      end
      if (serves[c] != int'(passed[c]) + int'(status)) begin
        fail($sformatf("%s: copy %0d's core served %0d %s, the request %s by the fall", step, c, serves[c], served,
                       raised));
      end
      if (!status && canceller_word(c) !== (passed[c] ? CANCELLER_WRITTEN : CANCELLER_OLD)) begin
        fail($sformatf("%s: copy %0d holds CANCELLER 0x%08h, the request %s by the fall", step, c, canceller_word(c),
                       raised));
      end
      expected = status ? status_word(!passed[c]) : (passed[c] ? CANCELLER_WRITTEN : CANCELLER_OLD);
      if (read_error[c] !== 1'b0 || read_data[c] !== expected) begin
        fail($sformatf("%s: copy %0d's next access read 0x%08h pslverr %b, expected 0x%08h", step, c, read_data[c],
                       read_error[c], expected));
      end
      latest_request = fall_time + 16.0 * HALF_PCLK;
      if (setup_edge + 6.0 * HALF_PCLK > latest_request) begin
        latest_request = setup_edge + 6.0 * HALF_PCLK;
      end
      completion = setup_edge + 2.0 * HALF_PCLK * (wait_states[c] + 1) - request_rise[c];
      if (request_rise[c] < setup_edge || request_rise[c] > latest_request + 0.01 ||
          completion < 8.0 * HALF_PCLK - 0.01 || completion > 10.0 * HALF_PCLK + 0.01) begin
        fail($sformatf("%s: copy %0d's next access raised its request %0.3f ns after the fall and completed %0.3f ns later",
                       step, c, request_rise[c] - fall_time, completion));
      end
    end
    $display("%s: served %0d, %0d, %0d times, next access set up %0.0f ns after the pulse, %0d, %0d, %0d wait states",
             step, serves[0] - int'(status), serves[1] - int'(status), serves[2] - int'(status),
             setup_edge - 2.0 * HALF_PCLK + DRIVE - fall_time - SHORT_APB_RESET, wait_states[0], wait_states[1],
             wait_states[2]);
    check_known(step);
  endtask

  initial begin
    for (int c = 0; c < COPIES; c++) begin
      core_rst_n[c] = 1'b1;
      apb_presetn[c] = 1'b1;
      apb_psel[c] = 1'b0;
      apb_penable[c] = 1'b0;
      apb_pwrite[c] = 1'b0;
      apb_paddr[c] = '0;
      apb_pwdata[c] = '0;
    end

    // Both resets fall after time zero, so the asynchronous reset edge is seen
    #1;
    for (int c = 0; c < COPIES; c++) begin
      core_rst_n[c] = 1'b0;
      apb_presetn[c] = 1'b0;
    end
    #200;
    release_resets();
    #200;
    check_known("after power-up");

    canceller_trial(0, 1'b1);
    for (int edges = 1; edges <= 5; edges++) begin
      canceller_trial(edges, 1'b0);
    end
    for (int edges = 1; edges <= 9; edges++) begin
      status_trial(edges);
    end
    for (int edges = 1; edges <= 7; edges++) begin
      cut_status_trial(edges);
    end
    for (int edges = 1; edges <= 5; edges++) begin
      serve_trial(edges);
    end
    for (int edges = 1; edges <= 4; edges++) begin
      caught_write_trial(edges, 1'b0);
    end
    // On osc_b a reset ending at core edge 3 comes after the request has fallen
    for (int edges = 1; edges <= (HALF_CORE < 5.0 ? 3 : 2); edges++) begin
      caught_write_trial(edges, 1'b1);
    end
    for (int offset = -10; offset <= 20; offset += 5) begin
      minimum_reset_write_trial(offset);
    end
    idle_after_cut_trial();
    for (int delay = 0; delay <= 2; delay++) begin
      for (int edges = 1; edges <= 5; edges++) begin
        refused_trial(edges, delay);
      end
    end
    for (int status = 0; status <= 1; status++) begin
      for (int where = 0; where <= 4; where++) begin
        short_apb_reset_trial(status, where);
      end
    end

    if (errors == 0) begin
      $display("PASS tb_access_reset");
    end else begin
      $display("FAIL tb_access_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL tb_access_reset: watchdog");
    $finish;
  end

endmodule

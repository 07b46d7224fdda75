`timescale 1ns/1ps

// Register file, core handshake, resets and clock switch together, with a
// stand-in for the scheduler's side of a bandwidth change.
module tb_apb_regs;

  localparam realtime HALF_A = 4.557;
  localparam realtime HALF_B = 5.208;
  localparam realtime HALF_PCLK = 10.0;
  localparam int MAX_WAITS = 12;

  logic osc_a_clk = 1'b0;
  logic osc_b_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic core_clock;
  logic apb_clock;
  logic core_reset_n;
  logic apb_reset_n;
  logic on_osc_b;
  logic plan_active;
  logic plan_select = 1'b0;
  logic plan_load = 1'b0;
  logic switch_done = 1'b0;
  logic adapt_enable;
  logic [4:0] step_shift;
  logic plan_request;
  logic plan_requested;
  logic pilot_locked = 1'b1;
  logic history_complete = 1'b0;
  logic tx_active = 1'b1;
  logic framed = 1'b0;
  logic [1:0] pilot_phase = 2'd2;
  logic [15:0] symbol_count = 16'd0;

  logic access_request;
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

  int errors = 0;
  int plan_requests = 0;

  // Clocking and resets as the top wires them
  ecr_clock_switch u_clock_switch (
    .osc_a_clk(osc_a_clk),
    .osc_b_clk(osc_b_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .reset_both_n(core_rst_n | apb_presetn),
    .select_next(plan_select),
    .select_load(plan_load),
    .core_clock(core_clock),
    .on_osc_b(on_osc_b)
  );

  ecr_clock_mux u_pclk_mux (
    .clock_0(pclk),
    .clock_1(scan_clk),
    .select(scan_mode & scan_en),
    .clock(apb_clock)
  );

  ecr_reset_sync u_core_reset_sync (
    .clock(core_clock),
    .reset_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n(core_reset_n)
  );

  ecr_reset_sync u_apb_reset_sync (
    .clock(apb_clock),
    .reset_n_async(apb_presetn),
    .scan_mode(scan_mode),
    .reset_n(apb_reset_n)
  );

  ecr_sync u_plan_sync (
    .clock(core_clock),
    .reset_n(1'b1),
    .d(on_osc_b),
    .q(plan_active)
  );

  ecr_apb_regs u_apb_regs (
    .clock(apb_clock),
    .reset_n(apb_reset_n),
    .reset_both_n(core_rst_n | apb_presetn),
    .test_enable(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .on_osc_b(on_osc_b),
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

  ecr_config_sync u_config_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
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
    .switch_done(switch_done),
    .pilot_locked(pilot_locked),
    .history_complete(history_complete),
    .tx_active(tx_active),
    .framed(framed),
    .pilot_phase(pilot_phase),
    .symbol_count(symbol_count)
  );

  // Clocks
  initial forever #(HALF_A) osc_a_clk = ~osc_a_clk;
  initial begin
    #2.9;
    forever #(HALF_B) osc_b_clk = ~osc_b_clk;
  end
  initial begin
    #1.3;
    forever #(HALF_PCLK) pclk = ~pclk;
  end

  // Stand-in scheduler: on plan_request it loads the selection a few cycles
  // later, then reports switch_done once plan_active agrees.
  typedef enum logic [1:0] {SCHEDULE_IDLE, SCHEDULE_FLUSH, SCHEDULE_WAIT} schedule_state_t;
  schedule_state_t schedule_state = SCHEDULE_IDLE;
  int flush_count = 0;

  always @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      schedule_state <= SCHEDULE_IDLE;
      plan_load <= 1'b0;
      switch_done <= 1'b0;
      symbol_count <= 16'd0;
    end else begin
      symbol_count <= symbol_count + 16'd1;
      plan_load <= 1'b0;
      switch_done <= 1'b0;
      case (schedule_state)
        SCHEDULE_IDLE: begin
          if (plan_request) begin
            plan_requests <= plan_requests + 1;
            plan_select <= plan_requested;
            flush_count <= 5;
            schedule_state <= SCHEDULE_FLUSH;
          end
        end
        SCHEDULE_FLUSH: begin
          flush_count <= flush_count - 1;
          if (flush_count == 1) begin
            plan_load <= 1'b1;
            schedule_state <= SCHEDULE_WAIT;
          end
        end
        default: begin
          if (plan_active == plan_select && !plan_load) begin
            switch_done <= 1'b1;
            schedule_state <= SCHEDULE_IDLE;
          end
        end
      endcase
    end
  end

  // APB master
  task automatic fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Inputs change 1 ns after a pclk edge and apb_pready is sampled at the
  // falling edge before the next one, so the bench never races the design.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int waits,
                              input bit aligned = 1'b0);
    if (!aligned) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail("apb_pready unknown");
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer to 0x%03h hangs", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input bit expected_error,
                            input string step, input int min_waits = 0, input int max_waits = MAX_WAITS,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input bit aligned = 1'b0);
    logic [31:0] value;
    logic error;
    int waits;
    apb_transfer(1'b0, address, 32'd0, value, error, waits, aligned);
    if ($test$plusargs("verbose")) begin
      $display("%0t %s: read 0x%03h = 0x%08h pslverr %b, %0d wait states", $realtime, step, address, value, error, waits);
    end
    if (error !== expected_error) begin
      fail($sformatf("%s: read 0x%03h pslverr %b, expected %b", step, address, error, expected_error));
    end
    if (!expected_error && (value & mask) !== expected) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", step, address, value, expected));
    end
    if (waits < min_waits || waits > max_waits) begin
      fail($sformatf("%s: read 0x%03h took %0d wait states", step, address, waits));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error,
                             input string step, input int min_waits = 0, input int max_waits = MAX_WAITS);
    logic [31:0] value;
    logic error;
    int waits;
    apb_transfer(1'b1, address, data, value, error, waits);
    if (error !== expected_error) begin
      fail($sformatf("%s: write 0x%03h pslverr %b, expected %b", step, address, error, expected_error));
    end
    if (waits < min_waits || waits > max_waits) begin
      fail($sformatf("%s: write 0x%03h took %0d wait states", step, address, waits));
    end
  endtask

  function automatic logic [31:0] status_word();
    return {symbol_count, 10'd0, pilot_phase, framed, tx_active, history_complete, pilot_locked};
  endfunction

  task automatic wait_not_busy(string step);
    logic [31:0] value;
    logic error;
    int waits;
    for (int i = 0; i < 100; i++) begin
      apb_transfer(1'b0, 12'h004, 32'd0, value, error, waits);
      if (value[8] === 1'b0) begin
        return;
      end
    end
    fail({step, ": BUSY never cleared"});
  endtask

  task automatic check_core_period(bit plan, string step);
    realtime first;
    @(posedge core_clock);
    first = $realtime;
    @(posedge core_clock);
    if (plan == 1'b0 && ($realtime - first < 9.11 || $realtime - first > 9.12)) begin
      fail($sformatf("%s: core period %0.3f ns, expected osc_a", step, $realtime - first));
    end
    if (plan == 1'b1 && ($realtime - first < 10.41 || $realtime - first > 10.42)) begin
      fail($sformatf("%s: core period %0.3f ns, expected osc_b", step, $realtime - first));
    end
  endtask

  task automatic check_known(string step);
    if ((^{apb_prdata, apb_pready, apb_pslverr, adapt_enable, step_shift, plan_request, plan_requested,
           access_request, switch_request, core_clock, on_osc_b}) === 1'bx) begin
      fail({step, ": a control output is unknown"});
    end
  endtask

  // STATUS fields change only while the bench is not reading them
  task automatic hold_status();
    @(posedge core_clock);
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    int waits;
    int requests_before;

    // Power-up with both resets. They fall after time zero so that a two-state
    // simulator sees the asynchronous reset edge.
    #1;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #200;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    @(posedge pclk);
    check_known("after power-up");
    #100;

    // Registers after reset
    check_read(12'h000, 32'h4543_5201, 1'b0, "ID", 0, 0);
    check_read(12'h004, 32'h0000_0000, 1'b0, "BANDWIDTH", 0, 0);
    check_read(12'h008, 32'h0000_1001, 1'b0, "CANCELLER reset", 1);
    check_read(12'h010, 32'h0000_0000, 1'b0, "unused 0x010", 0, 0);
    check_read(12'h00A, 32'h0000_0000, 1'b0, "unaligned 0x00A", 0, 0);
    check_read(12'hFFC, 32'h0000_0000, 1'b0, "unused 0xFFC", 0, 0);
    check_write(12'h000, 32'hFFFF_FFFF, 1'b0, "ID write", 0, 0);
    check_write(12'h010, 32'hFFFF_FFFF, 1'b0, "unused write", 0, 0);
    check_read(12'h000, 32'h4543_5201, 1'b0, "ID after write", 0, 0);

    // CANCELLER fields
    check_write(12'h008, 32'hFFFF_E7FE, 1'b0, "CANCELLER write", 1);
    if (adapt_enable !== 1'b0 || step_shift !== 5'd7) begin
      fail("CANCELLER write did not reach adapt_enable and step_shift");
    end
    check_read(12'h008, 32'h0000_0700, 1'b0, "CANCELLER readback", 1);
    check_write(12'h008, 32'h0000_1F01, 1'b0, "CANCELLER write", 1);
    check_read(12'h008, 32'h0000_1F01, 1'b0, "CANCELLER readback", 1);

    // STATUS snapshot, with symbol_count frozen by a core reset
    core_rst_n = 1'b0;
    #100;
    history_complete = 1'b1;
    framed = 1'b1;
    pilot_phase = 2'd3;
    core_rst_n = 1'b1;
    #200;
    check_read(12'h00C, 32'h0000_003F, 1'b0, "STATUS", 1, MAX_WAITS, 32'h0000_FFFF);
    if (apb_prdata[31:16] == 16'd0) begin
      fail("STATUS SYMBOL_COUNT is zero");
    end
    check_write(12'h00C, 32'hFFFF_FFFF, 1'b0, "STATUS write", 1);

    // Bandwidth change to osc_b, a write while busy, then the plan in use
    requests_before = plan_requests;
    check_write(12'h004, 32'h0000_0001, 1'b0, "BANDWIDTH to 7 MHz", 0, 0);
    check_read(12'h004, 32'h0000_0100, 1'b0, "BUSY after write", 0, 0);
    check_write(12'h004, 32'h0000_0000, 1'b1, "BANDWIDTH write while busy", 0, 0);
    wait_not_busy("switch to osc_b");
    check_read(12'h004, 32'h0000_0001, 1'b0, "BANDWIDTH on osc_b", 0, 0);
    check_core_period(1'b1, "switch to osc_b");
    if (plan_requests != requests_before + 1) begin
      fail($sformatf("%0d plan requests for one switch", plan_requests - requests_before));
    end
    check_write(12'h004, 32'h0000_0001, 1'b0, "BANDWIDTH write of the plan in use", 0, 0);
    check_read(12'h004, 32'h0000_0001, 1'b0, "no switch for the plan in use", 0, 0);
    #500;
    if (plan_requests != requests_before + 1) begin
      fail("a write of the plan in use started a switch");
    end

    // Core reset alone on osc_b, with an access in flight
    fork
      check_read(12'h008, 32'h0, 1'b1, "CANCELLER read cut by core reset", 0);
      begin
        #25;
        core_rst_n = 1'b0;
      end
    join
    check_read(12'h008, 32'h0, 1'b1, "CANCELLER read in core reset", 0, 0);
    check_write(12'h008, 32'h0, 1'b1, "CANCELLER write in core reset", 0, 0);
    check_read(12'h00C, 32'h0, 1'b1, "STATUS read in core reset", 0, 0);
    check_read(12'h004, 32'h0000_0101, 1'b0, "BANDWIDTH in core reset", 0, 0);
    check_write(12'h004, 32'h0000_0000, 1'b1, "BANDWIDTH write in core reset", 0, 0);
    check_read(12'h000, 32'h4543_5201, 1'b0, "ID in core reset", 0, 0);
    @(posedge pclk);
    #1;
    core_rst_n = 1'b1;
    check_read(12'h008, 32'h0, 1'b1, "CANCELLER read in first cycle after core reset", 0, 0, 32'hFFFF_FFFF, 1'b1);
    #100;
    check_read(12'h008, 32'h0000_1001, 1'b0, "CANCELLER after core reset", 1);
    check_read(12'h004, 32'h0000_0001, 1'b0, "BANDWIDTH after core reset", 0, 0);
    check_core_period(1'b1, "core reset alone");

    // APB reset alone on osc_b keeps the core's configuration
    check_write(12'h008, 32'h0000_0500, 1'b0, "CANCELLER write", 1);
    apb_presetn = 1'b0;
    #60;
    check_known("in APB reset");
    @(posedge pclk);
    #1;
    apb_presetn = 1'b1;
    check_read(12'h008, 32'h0000_0500, 1'b0, "CANCELLER in first cycle after APB reset", 1, MAX_WAITS, 32'hFFFF_FFFF, 1'b1);
    apb_presetn = 1'b0;
    #60;
    @(posedge pclk);
    #1;
    apb_presetn = 1'b1;
    check_read(12'h004, 32'h0000_0001, 1'b0, "BANDWIDTH in first cycle after APB reset", 1, 2, 32'hFFFF_FFFF, 1'b1);
    apb_presetn = 1'b0;
    #60;
    @(posedge pclk);
    #1;
    apb_presetn = 1'b1;
    check_read(12'h000, 32'h4543_5201, 1'b0, "ID in first cycle after APB reset", 1, 2, 32'hFFFF_FFFF, 1'b1);
    check_core_period(1'b1, "APB reset alone");
    if (adapt_enable !== 1'b0 || step_shift !== 5'd5) begin
      fail("APB reset changed the core's configuration");
    end

    // APB reset in the middle of a bandwidth change
    requests_before = plan_requests;
    check_write(12'h004, 32'h0000_0000, 1'b0, "BANDWIDTH to 8 MHz", 0, 0);
    #30;
    apb_presetn = 1'b0;
    #40;
    apb_presetn = 1'b1;
    wait_not_busy("switch cut by APB reset");
    check_read(12'h004, 32'h0000_0000, 1'b0, "BANDWIDTH after switch and APB reset", 0, 0);
    check_core_period(1'b0, "switch with APB reset");
    if (plan_requests != requests_before + 1) begin
      fail("APB reset repeated or lost the plan request");
    end

    // Back to osc_b, then both resets
    check_write(12'h004, 32'h0000_0001, 1'b0, "BANDWIDTH to 7 MHz", 0, 0);
    wait_not_busy("second switch to osc_b");
    check_core_period(1'b1, "second switch to osc_b");
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #150;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #200;
    check_read(12'h004, 32'h0000_0000, 1'b0, "BANDWIDTH after both resets", 0, 0);
    check_core_period(1'b0, "both resets");
    check_read(12'h008, 32'h0000_1001, 1'b0, "CANCELLER after both resets", 1);
    check_known("after both resets");

    // Back-to-back core accesses
    for (int i = 0; i < 8; i++) begin
      check_write(12'h008, {19'd0, i[4:0], 7'd0, i[0]}, 1'b0, "CANCELLER burst", 1);
      check_read(12'h008, {19'd0, i[4:0], 7'd0, i[0]}, 1'b0, "CANCELLER burst", 1);
    end

    if (errors == 0) begin
      $display("PASS tb_apb_regs");
    end else begin
      $display("FAIL tb_apb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL tb_apb_regs: watchdog");
    $finish;
  end

endmodule

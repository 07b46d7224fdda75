// Bandwidth switch on the routed netlist with delays
`timescale 1ns / 1ps

module switch_tb;

  localparam real OSC_A_PERIOD_NS = 9.114583;
  localparam real OSC_B_PERIOD_NS = 10.416667;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real MIN_PHASE_NS = 4.5;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int TICK_CYCLES = 12;
  localparam int USEFUL_SAMPLES = 2048;
  localparam int FRAMING_LIMIT_CYCLES = 80000;
  localparam int SWITCH_AFTER_TICKS = 100;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int WRITE_ATTEMPTS = 100;
  localparam int MAX_LINES = 1 << 15;

  // A low phase this long is no oscillator phase, so the core clock is
  // between two sources and the next rising edge is the new clock's first.
  localparam real SWITCH_GAP_NS = 7.0;

  // Core signals are read this long after an rx_clk edge, when the values
  // launched by that edge have settled.
  localparam real PROBE_DELAY_NS = 3.0;

  // The request register's setup time, with margin, for placing a request
  localparam real CAPTURE_SETUP_NS = 0.2;

  // Each delay of the SDF lands on the 1 ps simulation grid.
  localparam real ANNOTATION_TOLERANCE_NS = 0.001;

  localparam logic [11:0] ADDR_BANDWIDTH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int BUSY_BIT = 8;
  localparam int RX_FRAMED_BIT = 3;

  // Ports
  logic        osc_a_clk;
  logic        osc_b_clk;
  logic        core_rst_n;
  logic        rx_clk;
  logic        rx_valid;
  logic        rx_sym_start;
  logic [1:0]  rx_guard;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic        tx_clk;
  logic        tx_valid;
  logic        tx_sym_start;
  logic [11:0] tx_i;
  logic [11:0] tx_q;
  logic        pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

`include "dut_instance.svh"
`include "probes.svh"

  int failures = 0;

  task automatic report(input bit passed, input string message);
    if (passed) begin
      $display("PASS %s", message);
    end else begin
      $display("FAIL %s", message);
      failures++;
    end
  endtask

  // Clocks
  // The periods are in the ratio 7:8, so osc_b's rising edges fall on only
  // seven points 1.302 ns apart within an osc_a period. The osc_b_offset
  // plusarg delays osc_b by a fraction of that step to reach other points.
  real osc_b_offset_ns = 0.0;
  real osc_a_first_rise = -1.0;
  real osc_b_first_rise = -1.0;

  initial begin
    osc_a_clk = 1'b0;
    #0.8;
    forever #(OSC_A_PERIOD_NS / 2.0) osc_a_clk = ~osc_a_clk;
  end

  initial begin
    osc_b_clk = 1'b0;
    if (!$value$plusargs("osc_b_offset=%f", osc_b_offset_ns))
      osc_b_offset_ns = 0.0;
    if (osc_b_offset_ns < 0.0) begin
      $display("FAIL osc_b offset of %0.3f ns, which must not be negative", osc_b_offset_ns);
      $finish;
    end
    #(2.3 + osc_b_offset_ns);
    forever #(OSC_B_PERIOD_NS / 2.0) osc_b_clk = ~osc_b_clk;
  end

  initial begin
    @(posedge osc_a_clk) osc_a_first_rise = $realtime;
    @(posedge osc_b_clk) osc_b_first_rise = $realtime;
    $display("osc_b offset %0.3f ns: first rising edges osc_a_clk %0.3f ns, osc_b_clk %0.3f ns", osc_b_offset_ns,
             osc_a_first_rise, osc_b_first_rise);
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Clock phases at the root and at the two forwarded clock ports
  // Each is kept over the whole run (RUN) and since the last switch report
  // (SEGMENT).
  localparam int RUN = 0;
  localparam int SEGMENT = 1;

  bit    phases_on = 1'b0;
  real   last_edge [3];
  real   shortest_high [2][3];
  real   shortest_low [2][3];
  real   high_at [2][3];
  real   low_at [2][3];
  int    short_count [2][3];
  int    unknown_count [2][3];
  string point_name [3];

  // Each phase is also kept for the oscillator that clocks its point, which
  // changes to the requested plan's at the first low phase longer than a
  // switch gap. That long phase belongs to neither.
  bit    requested_plan = 1'b0;
  bit    point_plan [3];
  real   plan_high [2][3];
  real   plan_low [2][3];
  string oscillator_name [2];

  task automatic clear_phases(input int scope);
    for (int point = 0; point < 3; point++) begin
      shortest_high[scope][point] = 1.0e9;
      shortest_low[scope][point] = 1.0e9;
      high_at[scope][point] = 0.0;
      low_at[scope][point] = 0.0;
      short_count[scope][point] = 0;
      unknown_count[scope][point] = 0;
    end
  endtask

  initial begin
    point_name[0] = "root";
    point_name[1] = "rx_clk";
    point_name[2] = "tx_clk";
    oscillator_name[0] = "osc_a_clk";
    oscillator_name[1] = "osc_b_clk";
    for (int point = 0; point < 3; point++) begin
      last_edge[point] = -1.0;
      point_plan[point] = 1'b0;
      for (int plan = 0; plan < 2; plan++) begin
        plan_high[plan][point] = 1.0e9;
        plan_low[plan][point] = 1.0e9;
      end
    end
    clear_phases(RUN);
    clear_phases(SEGMENT);
  end

  task automatic clock_edge(input int point, input logic level);
    real now;
    real phase;
    now = $realtime;
    if (phases_on && level !== 1'b0 && level !== 1'b1) begin
      unknown_count[RUN][point]++;
      unknown_count[SEGMENT][point]++;
    end else if (phases_on && last_edge[point] >= 0.0) begin
      phase = now - last_edge[point];
      for (int scope = RUN; scope <= SEGMENT; scope++) begin
        if (level == 1'b0 && phase < shortest_high[scope][point]) begin
          shortest_high[scope][point] = phase;
          high_at[scope][point] = now;
        end
        if (level == 1'b1 && phase < shortest_low[scope][point]) begin
          shortest_low[scope][point] = phase;
          low_at[scope][point] = now;
        end
        if (phase < MIN_PHASE_NS)
          short_count[scope][point]++;
      end
      if (phase < MIN_PHASE_NS && short_count[RUN][point] <= 5)
        $display("%s %s phase of %0.3f ns ending at %0.3f ns", point_name[point], level ? "low" : "high", phase, now);
      if (level == 1'b1 && phase > SWITCH_GAP_NS)
        point_plan[point] = requested_plan;
      else if (level == 1'b0 && phase < plan_high[point_plan[point]][point])
        plan_high[point_plan[point]][point] = phase;
      else if (level == 1'b1 && phase < plan_low[point_plan[point]][point])
        plan_low[point_plan[point]][point] = phase;
    end
    last_edge[point] = now;
  endtask

  always @(`ROOT.Y) clock_edge(0, `ROOT.Y);
  always @(rx_clk) clock_edge(1, rx_clk);
  always @(tx_clk) clock_edge(2, tx_clk);

  function automatic bit phases_good(input int scope, input int point);
    return short_count[scope][point] == 0 && unknown_count[scope][point] == 0 && shortest_high[scope][point] < 1.0e9;
  endfunction

  task automatic report_phases(input int point);
    report(phases_good(RUN, point),
           $sformatf("%s phases: shortest high %0.3f ns at %0.3f ns, shortest low %0.3f ns at %0.3f ns, %0d under %0.1f ns, %0d unknown",
                     point_name[point], shortest_high[RUN][point], high_at[RUN][point], shortest_low[RUN][point],
                     low_at[RUN][point], short_count[RUN][point], MIN_PHASE_NS, unknown_count[RUN][point]));
  endtask

  // One line for the stretch since the last report, which covers a switch
  // and its framing
  task automatic report_segment(input string name);
    bit    passed;
    string line;
    passed = 1'b1;
    line = "";
    for (int point = 0; point < 3; point++) begin
      passed &= phases_good(SEGMENT, point);
      if (point > 0)
        line = {line, ", "};
      line = {line, $sformatf("%s %0.3f and %0.3f ns", point_name[point], shortest_high[SEGMENT][point],
                              shortest_low[SEGMENT][point])};
      if (short_count[SEGMENT][point] > 0 || unknown_count[SEGMENT][point] > 0)
        line = {line, $sformatf(" (%0d short, %0d unknown)", short_count[SEGMENT][point],
                                unknown_count[SEGMENT][point])};
    end
    report(passed, $sformatf("phases of %s, shortest high and low: %s", name, line));
    clear_phases(SEGMENT);
  endtask

  // Annotation: the root inverter and the wire to its heaviest load
  real root_input_edge = -1.0;
  real root_output_edge = -1.0;
  real root_rise_ns = -1.0;
  real root_fall_ns = -1.0;
  real wire_rise_ns = -1.0;
  real wire_fall_ns = -1.0;
  real osc_a_rise_edge = -1.0;
  real insertion_ns = -1.0;
  bit  insertion_on = 1'b1;

  always @(`ROOT.A) root_input_edge = $realtime;

  always @(`ROOT.Y) begin
    root_output_edge = $realtime;
    if (phases_on && `ROOT.Y === 1'b1)
      root_rise_ns = $realtime - root_input_edge;
    if (phases_on && `ROOT.Y === 1'b0)
      root_fall_ns = $realtime - root_input_edge;
  end

  always @(`ROOT_LOAD) begin
    if (phases_on && `ROOT_LOAD === 1'b1)
      wire_rise_ns = $realtime - root_output_edge;
    if (phases_on && `ROOT_LOAD === 1'b0)
      wire_fall_ns = $realtime - root_output_edge;
  end

  always @(posedge osc_a_clk) osc_a_rise_edge = $realtime;

  function automatic bit near(input real measured, input real wanted);
    return measured >= wanted - ANNOTATION_TOLERANCE_NS && measured <= wanted + ANNOTATION_TOLERANCE_NS;
  endfunction

  task automatic check_annotation();
    real root_rise_sdf;
    real root_fall_sdf;
    real wire_rise_sdf;
    real wire_fall_sdf;
    bit  given;
    given = $value$plusargs("root_rise=%f", root_rise_sdf);
    given &= $value$plusargs("root_fall=%f", root_fall_sdf);
    given &= $value$plusargs("wire_rise=%f", wire_rise_sdf);
    given &= $value$plusargs("wire_fall=%f", wire_fall_sdf);
    report(given && near(root_rise_ns, root_rise_sdf) && near(root_fall_ns, root_fall_sdf) &&
           near(wire_rise_ns, wire_rise_sdf) && near(wire_fall_ns, wire_fall_sdf),
           $sformatf("annotation: root cell rise %0.4f fall %0.4f ns (SDF %0.4f %0.4f), wire to its load rise %0.4f fall %0.4f ns (SDF %0.4f %0.4f), osc_a_clk to rx_clk %0.3f ns",
                     root_rise_ns, root_fall_ns, root_rise_sdf, root_fall_sdf, wire_rise_ns, wire_fall_ns,
                     wire_rise_sdf, wire_fall_sdf, insertion_ns));
  endtask

  // Stimulus
  // Its symbols are used in a loop, since the run needs more of them than
  // the case holds.
  logic [31:0] stimulus [MAX_LINES];
  int stimulus_count;

  task automatic load_stimulus();
    string file;
    if (!$value$plusargs("stimulus=%s", file))
      file = "tests/cases/workload/stimulus.hex";
    for (int n = 0; n < MAX_LINES; n++)
      stimulus[n] = '1;
    $readmemh(file, stimulus);
    stimulus_count = 0;
    while (stimulus_count < MAX_LINES && stimulus[stimulus_count] != '1)
      stimulus_count++;
    if (stimulus_count == 0) begin
      $display("FAIL no stimulus in %s", file);
      $finish;
    end
  endtask

  function automatic int next_symbol_line(input int from_line);
    int line;
    for (int n = 0; n < stimulus_count; n++) begin
      line = (from_line + n) % stimulus_count;
      if (stimulus[line][27] && stimulus[line][26])
        return line;
    end
    return -1;
  endfunction

  function automatic int symbol_ticks(input int line);
    return (64 << stimulus[line][25:24]) + USEFUL_SAMPLES;
  endfunction

  // Receive front end
  // It runs on rx_clk and stalls with it. After a switch it starts again
  // at the next symbol start of the stimulus, offset edges into the new clock.
  int  cycle = 0;
  bit  ticks_on = 1'b0;
  int  next_tick_edge = 0;
  int  stimulus_line = 0;
  int  tick_count = 0;
  int  start_edge = -1;
  real last_rise = 0.0;
  bit  resync_armed = 1'b0;
  int  resync_line;
  int  resync_offset;
  int  resync_tick;
  int  new_clock_edge;
  real gap_start;
  real gap_ns;

  task automatic present_tick();
    logic [31:0] word;
    word = stimulus[stimulus_line];
    rx_valid = word[27];
    rx_sym_start = word[26];
    rx_guard = word[25:24];
    rx_i = word[23:12];
    rx_q = word[11:0];
    if (word[27] && word[26])
      start_edge = next_tick_edge;
    stimulus_line = (stimulus_line + 1) % stimulus_count;
    tick_count++;
    next_tick_edge += TICK_CYCLES;
  endtask

  initial begin
    rx_valid = 1'b0;
    rx_sym_start = 1'b0;
    rx_guard = '0;
    rx_i = '0;
    rx_q = '0;
    forever begin
      @(posedge rx_clk);
      cycle++;
      last_rise = $realtime;
      if (insertion_on && osc_a_rise_edge >= 0.0)
        insertion_ns = $realtime - osc_a_rise_edge;
      #(DRIVE_DELAY_NS);
      if (ticks_on && cycle + 1 == next_tick_edge)
        present_tick();
      else
        rx_valid = 1'b0;
    end
  end

  always @(negedge rx_clk) begin
    if (resync_armed) begin
      gap_start = $realtime;
      #(SWITCH_GAP_NS);
      if (last_rise < gap_start) begin
        resync_armed = 1'b0;
        new_clock_edge = cycle + 1;
        stimulus_line = resync_line;
        next_tick_edge = new_clock_edge + resync_offset;
        resync_tick = tick_count;
        ticks_on = 1'b1;
        if (resync_offset == 0)
          present_tick();
        @(posedge rx_clk);
        gap_ns = $realtime - gap_start;
      end
    end
  end

  int progress_cycles = 10000;

  initial begin
    if ($value$plusargs("progress=%d", progress_cycles))
      $display("progress every %0d cycles", progress_cycles);
  end

  always @(posedge rx_clk) begin
    if (cycle % progress_cycles == 0) begin
      $display("cycle %0d at %0.3f ns", cycle, $realtime);
      $fflush();
    end
  end

  task automatic wait_tick(input int tick);
    while (tick_count < tick)
      @(posedge rx_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  // Core probes
  // Cycles are counted in rx_clk edges. A core signal is high in cycle n
  // when edge n launched it.
  int  plan_request_cycle = -1;
  int  symbol_start_cycle = -1;
  int  capture_cycle = -1;
  logic capture_before = 1'b0;
  real pclk_edge = 0.0;
  real request_pclk_edge = 0.0;
  real request_to_capture_ns = -1.0;
  real capture_clock_edge = 0.0;

  always @(posedge rx_clk) begin
    #(PROBE_DELAY_NS);
    if (`PLAN_REQUEST === 1'b1)
      plan_request_cycle = cycle;
    if (`SYMBOL_START === 1'b1)
      symbol_start_cycle = cycle;
    if (`REQUEST_CAPTURE.Q === 1'b1 && capture_before !== 1'b1)
      capture_cycle = cycle;
    capture_before = `REQUEST_CAPTURE.Q;
  end

  always @(posedge pclk) pclk_edge = $realtime;
  always @(posedge `SWITCH_REQUEST) request_pclk_edge = pclk_edge;
  always @(posedge `REQUEST_CAPTURE.D) request_to_capture_ns = $realtime - request_pclk_edge;
  always @(posedge `REQUEST_CAPTURE.CLK) capture_clock_edge = $realtime;

  // Transmitter, muted for the whole run
  int tx_valid_count = 0;

  always @(posedge tx_clk) begin
    if (phases_on && tx_valid !== 1'b0)
      tx_valid_count++;
  end

  // APB master
  // Outputs are sampled 1 ns before the pclk edge, which also holds with
  // the slow corner's output delay. A transfer called with at_once set
  // starts its setup phase in the current pclk cycle, which the caller
  // entered 1 ns ago.
  int pclk_count = 0;

  always @(posedge pclk) pclk_count++;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, input bit at_once);
    int waits;
    logic ready;
    if (!at_once) begin
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      #(PCLK_PERIOD_NS - 2.0 * DRIVE_DELAY_NS);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
      waits++;
      if (waits > 1000) begin
        $display("FAIL APB access to 0x%03h never completed", address);
        $finish;
      end
    end while (ready !== 1'b1);
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, 32'h0, data, error, 1'b0);
  endtask

  // Switch and framing
  // The first write may start at once. Refused writes are repeated back to
  // back only where the register file may refuse them.
  int   refused_writes;
  logic write_error;

  task automatic write_bandwidth(input bit plan, input bit at_once, input bit repeat_refused);
    logic [31:0] data;
    refused_writes = 0;
    requested_plan = plan;
    apb_transfer(1'b1, ADDR_BANDWIDTH, {31'h0, plan}, data, write_error, at_once);
    while (repeat_refused && write_error !== 1'b0 && refused_writes < WRITE_ATTEMPTS) begin
      refused_writes++;
      apb_transfer(1'b1, ADDR_BANDWIDTH, {31'h0, plan}, data, write_error, 1'b1);
    end
  endtask

  // The insertion delay is kept from before the first switch, since later
  // osc_a edges need not clock the core.
  task automatic arm_resync(input int from_line, input int offset);
    insertion_on = 1'b0;
    resync_line = next_symbol_line(from_line);
    resync_offset = offset;
    resync_armed = 1'b1;
  endtask

  // Framing state of the previous switch whose stored symbol is checked
  // after the next write
  bit    stored_check_pending = 1'b0;
  string framing_name;
  logic  framing_framed;
  int    framing_count_before;
  int    framing_clock_edge;
  int    start_latency = -1;

  // A switch that did not reach the new oscillator stops the run.
  bit switched;

  task automatic complete_switch(input bit plan, input string name);
    logic [31:0] data;
    logic error;
    logic busy_seen;
    logic plan_seen;
    int polls;
    real start;
    real period_ns;
    bit passed;

    apb_read(ADDR_BANDWIDTH, data, error);
    busy_seen = data[BUSY_BIT];
    if (stored_check_pending)
      check_stored();
    polls = 0;
    while (data[BUSY_BIT] !== 1'b0 && polls < 200) begin
      apb_read(ADDR_BANDWIDTH, data, error);
      polls++;
    end
    plan_seen = data[0];
    polls = 0;
    while (resync_armed && polls < 1000) begin
      @(posedge pclk);
      polls++;
    end
    passed = busy_seen === 1'b1 && data[BUSY_BIT] === 1'b0 && plan_seen === plan && !resync_armed;

    @(posedge rx_clk);
    start = $realtime;
    repeat (16) @(posedge rx_clk);
    period_ns = ($realtime - start) / 16.0;
    passed &= period_ns > (plan ? OSC_B_PERIOD_NS : OSC_A_PERIOD_NS) * 0.995;
    passed &= period_ns < (plan ? OSC_B_PERIOD_NS : OSC_A_PERIOD_NS) * 1.005;
    switched = passed;
    report(passed, $sformatf("%s: BUSY %0b then %0b, PLAN %0b, clock stopped %0.3f ns, rx_clk period %0.4f ns",
                             name, busy_seen, data[BUSY_BIT], plan_seen, gap_ns, period_ns));
  endtask

  // The framer must follow the first symbol start on the new clock and store
  // that symbol, which SYMBOL_COUNT shows one higher once it has passed.
  task automatic check_start(input string name);
    logic [31:0] data;
    logic error;
    wait_tick(resync_tick + 2);
    apb_read(ADDR_STATUS, data, error);
    framing_name = name;
    framing_framed = data[RX_FRAMED_BIT];
    framing_count_before = int'(data[31:16]);
    framing_clock_edge = new_clock_edge;
    start_latency = symbol_start_cycle - start_edge;
    stored_check_pending = 1'b1;
  endtask

  task automatic check_stored();
    logic [31:0] data;
    logic error;
    int count_after;
    int cycles;
    apb_read(ADDR_STATUS, data, error);
    count_after = int'(data[31:16]);
    cycles = cycle - framing_clock_edge;
    stored_check_pending = 1'b0;
    report(framing_framed === 1'b1 && count_after == (framing_count_before + 1) % 65536 &&
           cycles <= FRAMING_LIMIT_CYCLES,
           $sformatf("framing after %s: RX_FRAMED %0b at the first symbol start, SYMBOL_COUNT %0d to %0d, stored within %0d cycles",
                     framing_name, framing_framed, framing_count_before, count_after, cycles));
  endtask

  task automatic check_framing(input string name);
    check_start(name);
    wait_tick(resync_tick + symbol_ticks(resync_line) + 1);
    wait_cycles(TICK_CYCLES);
    check_stored();
  endtask

  // Switches
  task automatic switch_in_symbol(input bit plan, input int offset, input string name);
    arm_resync(stimulus_line, offset);
    $display("%s at tick %0d, cycle %0d, %0.3f ns, the next symbol starts %0d edges into the new clock",
             name, tick_count, cycle, $realtime, offset);
    write_bandwidth(plan, 1'b0, 1'b0);
    report(write_error === 1'b0, $sformatf("%s: write completed with apb_pslverr %b", name, write_error));
    complete_switch(plan, name);
  endtask

  // The reset is released 1 ns after a pclk edge, and the first write's
  // setup phase is the pclk cycle that follows. After a core reset the
  // register file refuses the write until it sees the core out of reset,
  // but after an APB reset it must accept the first one.
  task automatic switch_after_reset(input bit plan, input bit core, input int offset, input string name);
    int    released;
    string domain;
    domain = "APB";
    if (core)
      domain = "core";
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (core)
      core_rst_n = 1'b0;
    else
      apb_presetn = 1'b0;
    $display("%s at tick %0d, cycle %0d, %0.3f ns, %s reset for %0d pclk cycles", name, tick_count, cycle, $realtime,
             domain, RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = pclk_count;
    arm_resync(stimulus_line, offset);
    write_bandwidth(plan, 1'b1, core);
    report(write_error === 1'b0, $sformatf("%s: %0d writes refused, the last completed with apb_pslverr %b %0d pclk cycles after the release",
                                           name, refused_writes, write_error, pclk_count - released));
    complete_switch(plan, name);
  endtask

  // The write is placed so that plan_request reaches the scheduler in the
  // cycle of the symbol_start that the given tick brings. The request
  // register's clock and the wire delay from pclk were measured at the
  // earlier switches. A pclk period is about two core cycles, so the
  // request can miss by one.
  task automatic switch_on_start(input bit plan, input int tick, input int line, input real period_ns,
                                 input string name);
    int   target_cycle;
    int   write_cycle;
    int   best_wait;
    int   best_miss;
    int   predicted;
    real  arrival;
    real  skew;
    real  now;
    bit   passed;

    wait_tick(tick - 4);
    @(posedge pclk);
    now = $realtime;
    target_cycle = next_tick_edge + (tick - tick_count - 1) * TICK_CYCLES + start_latency;
    skew = capture_clock_edge - last_rise;
    while (skew > period_ns / 2.0)
      skew -= period_ns;
    while (skew <= -period_ns / 2.0)
      skew += period_ns;
    best_wait = 0;
    best_miss = 1 << 30;
    for (int wait_edges = 0; wait_edges < 40; wait_edges++) begin
      arrival = now + (wait_edges + 2) * PCLK_PERIOD_NS + request_to_capture_ns + CAPTURE_SETUP_NS;
      predicted = cycle + $floor((arrival - skew - last_rise) / period_ns) + 1 + 2;
      if ((predicted > target_cycle ? predicted - target_cycle : target_cycle - predicted) < best_miss) begin
        best_miss = predicted > target_cycle ? predicted - target_cycle : target_cycle - predicted;
        best_wait = wait_edges;
      end
    end
    repeat (best_wait) @(posedge pclk);

    arm_resync(line + 1, 0);
    $display("%s at tick %0d, cycle %0d, %0.3f ns, aimed at the symbol start of tick %0d", name, tick_count, cycle,
             $realtime, tick);
    write_cycle = cycle;
    write_bandwidth(plan, 1'b0, 1'b0);
    for (int edges = 0; edges < 100 && !(plan_request_cycle > write_cycle && symbol_start_cycle > write_cycle); edges++)
      @(posedge rx_clk);
    passed = start_latency >= 0 && request_to_capture_ns >= 0.0 && symbol_start_cycle == target_cycle &&
             plan_request_cycle - capture_cycle == 2;
    passed &= plan_request_cycle - symbol_start_cycle <= 1 && symbol_start_cycle - plan_request_cycle <= 1;
    passed &= write_error === 1'b0;
    report(passed, $sformatf("%s: plan_request in cycle %0d, symbol_start in cycle %0d (rx_sym_start at edge %0d), %0d cycles apart",
                             name, plan_request_cycle, symbol_start_cycle, start_edge,
                             plan_request_cycle - symbol_start_cycle));
    complete_switch(plan, name);
  endtask

  // The margin of an oscillator's shortest phase above the limit is what a
  // shorter high or low phase at its pad may take away, so it bounds the
  // pad's duty cycle error as a share of the period.
  task automatic report_oscillator(input int plan, input real period_ns);
    real   shortest;
    string line;
    shortest = 1.0e9;
    line = "";
    for (int point = 0; point < 3; point++) begin
      if (point > 0)
        line = {line, ", "};
      line = {line, $sformatf("%s %0.3f and %0.3f ns", point_name[point], plan_high[plan][point],
                              plan_low[plan][point])};
      if (plan_high[plan][point] < shortest)
        shortest = plan_high[plan][point];
      if (plan_low[plan][point] < shortest)
        shortest = plan_low[plan][point];
    end
    $display("%s phases, shortest high and low: %s", oscillator_name[plan], line);
    if (shortest < 1.0e9)
      $display("%s duty cycle at the pad: 50 +- %0.3f%%, from the shortest phase %0.3f ns and the period %0.6f ns",
               oscillator_name[plan], 100.0 * (shortest - MIN_PHASE_NS) / period_ns, shortest, period_ns);
  endtask

  task automatic finish_run();
    check_annotation();
    report(tx_valid_count == 0, $sformatf("transmitter muted: tx_valid high or unknown on %0d edges", tx_valid_count));
    for (int point = 0; point < 3; point++)
      report_phases(point);
    report_oscillator(0, OSC_A_PERIOD_NS);
    report_oscillator(1, OSC_B_PERIOD_NS);
    $display("%0d core cycles, %0.3f ns", cycle, $realtime);
    $display("SWITCH TEST %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // A switch that did not reach the new clock cleanly leaves the core in no
  // known state, so the run stops. Other failures are reported and the run
  // goes on.
  task automatic stop_on_failure(input int switch_number);
    bit phases_failed;
    phases_failed = 1'b0;
    for (int point = 0; point < 3; point++)
      phases_failed |= short_count[SEGMENT][point] > 0 || unknown_count[SEGMENT][point] > 0;
    if (!switched || phases_failed) begin
      report_segment($sformatf("switch %0d", switch_number));
      if (switch_number < 5)
        $display("FAIL switch %0d failed, switches %0d to 5 not run", switch_number, switch_number + 1);
      else
        $display("FAIL switch 5 failed");
      finish_run();
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog: the run did not finish in %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    int target_line;
    int target_tick;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_idle();
    load_stimulus();

    #200.0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_cycles(16);
    phases_on = 1'b1;
    ticks_on = 1'b1;
    next_tick_edge = cycle + TICK_CYCLES;

    wait_tick(SWITCH_AFTER_TICKS);
    switch_in_symbol(1'b1, 0, "switch 1 to 7 MHz in mid-symbol");
    stop_on_failure(1);
    check_framing("switch 1");
    report_segment("switch 1");

    wait_tick(resync_tick + symbol_ticks(resync_line) + SWITCH_AFTER_TICKS);
    switch_in_symbol(1'b0, 1, "switch 2 to 8 MHz in mid-symbol");
    stop_on_failure(2);
    check_framing("switch 2");
    report_segment("switch 2");

    switch_after_reset(1'b1, 1'b1, 0, "switch 3 to 7 MHz after a core reset");
    stop_on_failure(3);
    check_start("switch 3");

    // Switch 4 meets the start of the symbol after the one that switch 3
    // stores, and the stored check of switch 3 follows its write.
    target_line = (resync_line + symbol_ticks(resync_line)) % stimulus_count;
    target_tick = resync_tick + symbol_ticks(resync_line) + 1;
    report_segment("switch 3");
    switch_on_start(1'b0, target_tick, target_line, OSC_B_PERIOD_NS, "switch 4 to 8 MHz on a symbol start");
    stop_on_failure(4);
    check_framing("switch 4");
    report_segment("switch 4");

    switch_after_reset(1'b1, 1'b0, 1, "switch 5 to 7 MHz after an APB reset");
    stop_on_failure(5);
    check_framing("switch 5");
    report_segment("switch 5");

    finish_run();
  end

endmodule

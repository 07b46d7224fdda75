// APB register file on pclk. ID and BANDWIDTH answer with no wait state.
// CANCELLER and STATUS live in the core, so an access to them loads the access
// fields, then raises access_request to ecr_config_sync and holds apb_pready
// low until the core's idle level falls. A request and its fields outlive an
// APB reset alone, so the core serves a cut access once and whole. A bandwidth
// change is a second four-phase request, and BUSY stays set until its idle
// level has fallen and risen again.
module ecr_apb_regs (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reset_both_n,
  input  logic        test_enable,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        on_osc_b,
  input  logic        core_reset_n,
  output logic        access_request,
  output logic        access_write,
  output logic        access_status,
  output logic        write_adapt,
  output logic [4:0]  write_step,
  input  logic        access_idle,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  output logic        switch_request,
  output logic        switch_plan,
  input  logic        switch_idle
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_BANDWIDTH = 12'h004;
  localparam logic [11:0] ADDRESS_CANCELLER = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] IDENTIFICATION = 32'h4543_5201;

  logic plan_in_use;
  logic core_running;
  logic access_idle_seen;
  logic switch_idle_seen;
  logic engaged;
  logic start;
  logic select_bandwidth;
  logic select_core;
  logic busy;
  logic bandwidth_write;
  logic core_wait;
  logic fields_loaded;
  logic access_owned;
  logic load_fields;
  logic raise_request;
  logic respond_local;
  logic respond_refused;
  logic respond_core;
  logic respond;
  logic fields_clock;
  logic read_clock;
  logic [31:0] local_read_data;
  logic [31:0] read_data;

  // These synchronizers have no reset, so they show the core's state in the
  // first pclk cycle after an APB reset.
  ecr_sync #(.WIDTH(4)) u_core_sync (
    .clock(clock),
    .reset_n(1'b1),
    .d({on_osc_b, core_reset_n, access_idle, switch_idle}),
    .q({plan_in_use, core_running, access_idle_seen, switch_idle_seen})
  );

  // A transfer starts in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of an APB reset.
  assign start = apb_psel & ~engaged;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engaged <= 1'b0;
    end else if (start) begin
      engaged <= 1'b1;
    end else if (apb_pready) begin
      engaged <= 1'b0;
    end
  end

  // Decode
  assign select_bandwidth = apb_paddr == ADDRESS_BANDWIDTH;
  assign select_core = (apb_paddr == ADDRESS_CANCELLER) | (apb_paddr == ADDRESS_STATUS);
  assign busy = switch_request | ~switch_idle_seen;
  assign bandwidth_write = start & select_bandwidth & apb_pwrite;

  always_comb begin
    local_read_data = 32'd0;
    if (apb_paddr == ADDRESS_ID) begin
      local_read_data = IDENTIFICATION;
    end
    if (select_bandwidth) begin
      local_read_data = {23'd0, busy, 7'd0, plan_in_use};
    end
  end

  // Responses
  assign respond_local = start & ~select_core;
  assign respond_refused = ~core_running & ((start & select_core) | (core_wait & ~access_owned));
  assign respond_core = access_owned & access_request & ~access_idle_seen;
  assign respond = respond_local | respond_refused | respond_core;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_pready <= 1'b1;
      apb_pslverr <= (bandwidth_write & busy) | respond_refused | (respond_core & access_error);
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  ecr_clock_gate u_read_gate (
    .clock(clock),
    .enable(respond),
    .test_enable(test_enable),
    .reset_n(reset_n),
    .gated_clock(read_clock)
  );

  // The core's error level enters one register alone, apb_pslverr, and the
  // read data port is forced to zero by it. Sampled into every data register,
  // a level that a core reset raises near the edge could split the word.
  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else if (respond_local) begin
      read_data <= local_read_data;
    end else if (respond_core) begin
      read_data <= access_read_data;
    end else begin
      read_data <= 32'd0;
    end
  end

  assign apb_prdata = apb_pslverr ? 32'd0 : read_data;

  // Core register access
  // The fields are loaded at least one cycle before the request rises, and
  // only while no request is up, so an APB reset at either edge leaves the
  // core a request with whole fields or none. A request left by an APB reset
  // still completes in the core, and access_owned keeps a new access from
  // taking its response. No request rises while the core is seen in reset,
  // where the access is refused instead.
  assign load_fields = (start | core_wait) & select_core & ~fields_loaded & ~access_request;
  assign raise_request = core_wait & fields_loaded & ~access_owned & ~access_request & access_idle_seen & core_running;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_wait <= 1'b0;
      fields_loaded <= 1'b0;
      access_owned <= 1'b0;
    end else if (respond_refused || respond_core) begin
      core_wait <= 1'b0;
      fields_loaded <= 1'b0;
      access_owned <= 1'b0;
    end else begin
      if (start && select_core) begin
        core_wait <= 1'b1;
      end
      if (load_fields) begin
        fields_loaded <= 1'b1;
      end
      if (raise_request) begin
        access_owned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_both_n) begin
    if (!reset_both_n) begin
      access_request <= 1'b0;
    end else if (access_request && !access_idle_seen) begin
      access_request <= 1'b0;
    end else if (raise_request) begin
      access_request <= 1'b1;
    end
  end

  ecr_clock_gate u_fields_gate (
    .clock(clock),
    .enable(load_fields),
    .test_enable(test_enable),
    .reset_n(reset_both_n),
    .gated_clock(fields_clock)
  );

  always_ff @(posedge fields_clock or negedge reset_both_n) begin
    if (!reset_both_n) begin
      access_write <= 1'b0;
      access_status <= 1'b0;
      write_adapt <= 1'b0;
      write_step <= 5'd0;
    end else begin
      access_write <= apb_pwrite;
      access_status <= apb_paddr == ADDRESS_STATUS;
      write_adapt <= apb_pwdata[0];
      write_step <= apb_pwdata[12:8];
    end
  end

  // Bandwidth change
  // A switch accepted over APB is kept through an APB reset alone, as the
  // core keeps its own state then. Its request therefore clears only while
  // both resets are asserted, like the switch's selection. A write loads it
  // only once the synchronized APB reset has released, because a transfer
  // whose setup phase falls in the last cycles of that reset is answered
  // later and must then see BUSY low.
  always_ff @(posedge clock or negedge reset_both_n) begin
    if (!reset_both_n) begin
      switch_request <= 1'b0;
      switch_plan <= 1'b0;
    end else if (switch_request && !switch_idle_seen) begin
      switch_request <= 1'b0;
    end else if (reset_n && bandwidth_write && !busy && apb_pwdata[0] != plan_in_use) begin
      switch_request <= 1'b1;
      switch_plan <= apb_pwdata[0];
    end
  end

endmodule

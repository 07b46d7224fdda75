// Receive framing. The rx port is registered and every sample goes to the
// canceller. The framer follows rx_sym_start, drops the guard and tags the
// 2,048 useful samples of each symbol with their buffer address; the residual
// that returns CANCEL_LATENCY cycles later is written with that tag. A symbol
// that lacks a few samples finishes from the next symbol's guard, whose own
// guard count runs from its start meanwhile. A symbol still being written when
// the next useful part begins is short: it is reported by symbol_short instead
// of symbol_stored, and the next symbol overwrites its buffer. A symbol that
// takes samples after a start ignored for a full playout queue is reported
// short as well, with symbol_merged.
module ecr_rx_framer #(
  parameter int CANCEL_LATENCY = 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        rx_valid,
  input  logic        rx_sym_start,
  input  logic [1:0]  rx_guard,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        framer_hold,
  input  logic        playout_full,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  input  logic        residual_valid,
  input  logic [13:0] residual_i,
  input  logic [13:0] residual_q,
  output logic        symbol_start,
  output logic [1:0]  symbol_guard,
  output logic        symbol_stored,
  output logic        symbol_short,
  output logic        symbol_merged,
  output logic        stored_buffer,
  output logic        fill_buffer,
  output logic        framed,
  output logic        rx_enable,
  output logic        rx_write,
  output logic [9:0]  rx_address,
  output logic [63:0] rx_write_data,
  output logic [63:0] rx_write_mask
);

  // One tag register carries a sample's address to its residual, which needs
  // the residual back before the next sample arrives 12 cycles later.
  if (CANCEL_LATENCY < 1 || CANCEL_LATENCY > 11) begin : g_latency_check
    $error("CANCEL_LATENCY must be 1 to 11");
  end

  localparam logic [10:0] LAST_USEFUL = 11'd2047;

  // Rx port registers

  logic        port_valid;
  logic        port_start;
  logic [1:0]  port_guard;
  logic        sample_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_guard <= '0;
    end else begin
      port_valid <= rx_valid;
      port_start <= rx_sym_start;
      port_guard <= rx_guard;
    end
  end

  ecr_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (rx_valid),
    .test_enable (test_enable),
    .reset_n(reset_n),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_i <= rx_i;
    sample_q <= rx_q;
  end

  assign sample_valid = port_valid;

  // Framing decision for each sample

  logic        guard_pending;
  logic [8:0]  guard_remaining;
  logic        writing;
  logic [10:0] useful_index;
  logic        writing_buffer;
  logic        next_buffer;

  logic        sample_event;
  logic        accept_start;
  logic        queue_ignored;
  logic        writing_merged;
  logic        begin_useful;
  logic        write_old;
  logic        old_complete;
  logic [8:0]  guard_length_less_one;

  // A start on the sample that begins the useful part is taken, since the
  // guard has been counted by then.
  assign sample_event = port_valid & !framer_hold;
  assign begin_useful = sample_event & guard_pending & guard_remaining == 9'd0;
  assign accept_start = sample_event & port_start & (!guard_pending | begin_useful) & !playout_full;
  assign queue_ignored = sample_event & port_start & (!guard_pending | begin_useful) & playout_full;
  assign write_old = sample_event & writing & !begin_useful;
  assign old_complete = write_old & useful_index == LAST_USEFUL;
  assign guard_length_less_one = 9'((10'd64 << port_guard) - 10'd1);

  // Framing state and the tag of the sample in the canceller

  logic        frame_clock;
  logic        tag_write;
  logic [10:0] tag_index;
  logic        tag_buffer;
  logic        tag_stored;
  logic        tag_short;
  logic        tag_merged;
  logic        tag_stored_buffer;

  ecr_clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (port_valid | residual_valid | framer_hold),
    .test_enable (test_enable),
    .reset_n(reset_n),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      framed <= 1'b0;
      guard_pending <= 1'b0;
      guard_remaining <= '0;
      writing <= 1'b0;
      useful_index <= '0;
      writing_buffer <= 1'b0;
      next_buffer <= 1'b0;
      symbol_guard <= '0;
      tag_write <= 1'b0;
      tag_index <= '0;
      tag_buffer <= 1'b0;
      tag_stored <= 1'b0;
      tag_short <= 1'b0;
      tag_merged <= 1'b0;
      tag_stored_buffer <= 1'b0;
      writing_merged <= 1'b0;
    end else if (framer_hold) begin
      framed <= 1'b0;
      guard_pending <= 1'b0;
      writing <= 1'b0;
      next_buffer <= 1'b0;
      tag_write <= 1'b0;
      tag_stored <= 1'b0;
      tag_short <= 1'b0;
      tag_merged <= 1'b0;
      writing_merged <= 1'b0;
    end else if (sample_event) begin
      if (accept_start) begin
        framed <= 1'b1;
        guard_pending <= 1'b1;
        guard_remaining <= guard_length_less_one;
        symbol_guard <= port_guard;
      end else if (begin_useful) begin
        guard_pending <= 1'b0;
      end else if (guard_pending) begin
        guard_remaining <= guard_remaining - 9'd1;
      end

      // The buffer of a short symbol is free, since the scheduler drops it
      if (begin_useful) begin
        writing <= 1'b1;
        useful_index <= 11'd1;
        if (!writing) begin
          writing_buffer <= next_buffer;
          next_buffer <= !next_buffer;
        end
      end else if (write_old) begin
        writing <= !old_complete;
        useful_index <= useful_index + 11'd1;
        if (old_complete & writing_merged) begin
          next_buffer <= writing_buffer;
        end
      end

      // A start ignored for a full queue brings samples that the symbol in
      // progress takes as its own. Taking one after the start's own sample
      // merges it, so a start on useful sample 2,047 leaves it complete. A
      // start in a guard is taken as a stray pulse.
      if (begin_useful) begin
        writing_merged <= queue_ignored;
      end else if (write_old & old_complete) begin
        writing_merged <= 1'b0;
      end else if (write_old & queue_ignored) begin
        writing_merged <= 1'b1;
      end

      // A symbol that is still writing when the next one's useful part
      // begins is stored short, so each start has its stored or short pulse.
      tag_write <= write_old | begin_useful;
      tag_index <= begin_useful ? 11'd0 : useful_index;
      tag_buffer <= begin_useful & !writing ? next_buffer : writing_buffer;
      tag_stored <= old_complete & !writing_merged;
      tag_short <= (begin_useful & writing) | (old_complete & writing_merged);
      tag_merged <= ((begin_useful & writing) | old_complete) & writing_merged;
      tag_stored_buffer <= writing_buffer;
    end else if (residual_valid) begin
      tag_write <= 1'b0;
      tag_stored <= 1'b0;
      tag_short <= 1'b0;
      tag_merged <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_start <= 1'b0;
    end else begin
      symbol_start <= accept_start;
    end
  end

  // Residual writes

  logic        write_clock;
  logic        write_request;
  logic        write_low;
  logic        write_high;
  logic [27:0] write_sample;

  assign write_request = residual_valid & tag_write & !framer_hold;

  ecr_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (residual_valid | rx_enable | framer_hold),
    .test_enable (test_enable),
    .reset_n(reset_n),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_enable <= 1'b0;
      rx_write <= 1'b0;
      rx_address <= '0;
      write_low <= 1'b0;
      write_high <= 1'b0;
      write_sample <= '0;
      symbol_stored <= 1'b0;
      symbol_short <= 1'b0;
      symbol_merged <= 1'b0;
      stored_buffer <= 1'b0;
      fill_buffer <= 1'b0;
    end else begin
      rx_enable <= write_request;
      rx_write <= write_request;
      rx_address <= write_request ? tag_index[9:0] : '0;
      write_low <= write_request & !tag_index[10];
      write_high <= write_request & tag_index[10];
      write_sample <= write_request ? {residual_q, residual_i} : '0;
      symbol_stored <= write_request & tag_stored;
      symbol_short <= write_request & tag_short;
      symbol_merged <= write_request & tag_merged;
      if (write_request & (tag_stored | tag_short)) begin
        stored_buffer <= tag_stored_buffer;
      end
      if (framer_hold) begin
        fill_buffer <= 1'b0;
      end else if (write_request) begin
        fill_buffer <= tag_buffer;
      end
    end
  end

  assign rx_write_data = {4'b0, write_sample, 4'b0, write_sample};
  assign rx_write_mask = {{32{write_high}}, {32{write_low}}};

endmodule

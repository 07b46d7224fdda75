// Symbol scheduler. Each symbol_start enters a playout queue with its due
// cycle and guard; the head leaves as playout_start when the free-running
// cycle count reaches its due cycle. Each symbol_stored starts a timeline that
// issues the pass starts at fixed offsets, gives the symbol the next transmit
// buffer and decides at the weights pass whether it is transmitted. A short
// symbol is dropped, so its entry keeps its transmit flag low. After a merged
// one, the next stored symbol clears the pilot history. A plan request
// aborts and flushes everything, mutes, holds the framer and loads the clock
// switch.
module ecr_scheduler (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        symbol_start,
  input  logic [1:0]  symbol_guard,
  input  logic        symbol_stored,
  input  logic        symbol_short,
  input  logic        symbol_merged,
  input  logic        stored_buffer,
  input  logic        history_complete,
  input  logic        pilot_locked,
  input  logic        fft_done,
  input  logic        pilots_done,
  input  logic        weights_done,
  input  logic        equalize_done,
  input  logic        ifft_done,
  input  logic        plan_request,
  input  logic        plan_requested,
  input  logic        plan_active,
  output logic        plan_select,
  output logic        plan_load,
  output logic        switch_done,
  output logic        fft_start,
  output logic        pilots_start,
  output logic        weights_start,
  output logic        equalize_start,
  output logic        ifft_start,
  output logic        abort,
  output logic        playout_full,
  output logic [1:0]  pilot_step,
  output logic        history_clear,
  output logic        process_rx_buffer,
  output logic        process_tx_buffer,
  output logic        playout_start,
  output logic        playout_buffer,
  output logic        playout_transmit,
  output logic [1:0]  playout_guard,
  output logic        mute,
  output logic        framer_hold,
  output logic [15:0] symbol_count
);

  // The framer reports a start one cycle after the port register, the queue
  // takes one cycle to raise playout_start, the remodulator loads the tx port
  // register four cycles later and the back end takes it at the next edge.
  // These seven cycles and this offset make the 67,200 cycles port to port.
  localparam logic [16:0] PLAYOUT_OFFSET = 17'd67193;

  localparam logic [14:0] PILOTS_OFFSET = 15'd12500;
  localparam logic [14:0] WEIGHTS_OFFSET = 15'd13800;
  localparam logic [14:0] EQUALIZE_OFFSET = 15'd19800;
  localparam logic [14:0] IFFT_OFFSET = 15'd21900;

  // Clock switch sequence

  logic switching;
  logic load_pending;
  logic flush;
  logic switch_complete;
  logic reset_seen;
  logic phase_lost;
  logic take_stored;

  assign flush = plan_request & !switching;
  assign switch_complete = switching & !load_pending & !plan_load & plan_active == plan_select;
  assign framer_hold = switching & plan_active != plan_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      switching <= 1'b0;
      load_pending <= 1'b0;
      plan_select <= 1'b0;
      plan_load <= 1'b0;
      switch_done <= 1'b0;
      abort <= 1'b0;
      mute <= 1'b0;
      history_clear <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= 1'b1;
      abort <= flush;
      history_clear <= flush | !reset_seen | (take_stored & phase_lost);
      plan_load <= load_pending;
      load_pending <= flush;
      switch_done <= switch_complete;
      if (flush) begin
        switching <= 1'b1;
        mute <= 1'b1;
        plan_select <= plan_requested;
      end else if (switch_complete) begin
        switching <= 1'b0;
        mute <= 1'b0;
      end
    end
  end

  // Playout queue

  // Eight entries cover every stream with a complete symbol after each short
  // one, which has at most six starts within PLAYOUT_OFFSET. The framer
  // ignores a start while the queue is full.
  logic [16:0] now;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored_pointer;
  logic        process_parity;
  logic [1:0]  dropped_count;
  logic        push;
  logic        pop;
  logic        take_short;
  logic        decide;
  logic [2:0]  processing_entry;

  logic [16:0] entry_due [8];
  logic [1:0]  entry_guard [8];
  logic        entry_buffer [8];
  logic        entry_transmit [8];

  assign playout_full = (write_pointer - read_pointer) == 4'd8;
  assign push = symbol_start & !switching & !flush & !playout_full;
  assign pop = read_pointer != write_pointer & entry_due[read_pointer[2:0]] == now;
  assign take_stored = symbol_stored & !switching & !flush & stored_pointer != write_pointer;
  assign take_short = symbol_short & !switching & !flush & stored_pointer != write_pointer;
  assign decide = weights_start;

  logic entry_clock;

  ecr_clock_gate u_entry_gate (
    .clock       (clock),
    .enable      (push | take_stored | decide),
    .test_enable (test_enable),
    .reset_n(reset_n),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (push) begin
      entry_due[write_pointer[2:0]] <= now + PLAYOUT_OFFSET;
      entry_guard[write_pointer[2:0]] <= symbol_guard;
      entry_transmit[write_pointer[2:0]] <= 1'b0;
    end
    if (take_stored) begin
      entry_buffer[stored_pointer[2:0]] <= process_parity;
    end
    if (decide) begin
      entry_transmit[processing_entry] <= history_complete;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      now <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored_pointer <= '0;
      process_parity <= 1'b0;
      dropped_count <= '0;
      phase_lost <= 1'b0;
      playout_start <= 1'b0;
      playout_buffer <= 1'b0;
      playout_transmit <= 1'b0;
      playout_guard <= '0;
    end else begin
      now <= now + 17'd1;
      playout_start <= pop & !flush;
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
        stored_pointer <= '0;
        process_parity <= 1'b0;
        dropped_count <= '0;
        phase_lost <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 4'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 4'd1;
          playout_buffer <= entry_buffer[read_pointer[2:0]];
          playout_transmit <= entry_transmit[read_pointer[2:0]];
          playout_guard <= entry_guard[read_pointer[2:0]];
        end
        // A symbol still unstored at its playout is skipped
        if (take_stored | take_short | (pop & stored_pointer == read_pointer)) begin
          stored_pointer <= stored_pointer + 4'd1;
        end
        // The starts ignored while a merged symbol was written are not
        // counted, so the symbol after it searches the pilot phase again.
        if (take_stored) begin
          process_parity <= !process_parity;
          dropped_count <= '0;
          phase_lost <= 1'b0;
        end else if (take_short) begin
          dropped_count <= dropped_count + 2'd1;
          phase_lost <= phase_lost | symbol_merged;
        end
      end
    end
  end

  // Pass timeline of the stored symbol

  logic        timeline_active;
  logic [14:0] timeline_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timeline_active <= 1'b0;
      timeline_count <= '0;
      processing_entry <= '0;
      pilot_step <= 2'd1;
      process_rx_buffer <= 1'b0;
      process_tx_buffer <= 1'b0;
      fft_start <= 1'b0;
      pilots_start <= 1'b0;
      weights_start <= 1'b0;
      equalize_start <= 1'b0;
      ifft_start <= 1'b0;
      symbol_count <= '0;
    end else if (flush) begin
      timeline_active <= 1'b0;
      timeline_count <= '0;
      fft_start <= 1'b0;
      pilots_start <= 1'b0;
      weights_start <= 1'b0;
      equalize_start <= 1'b0;
      ifft_start <= 1'b0;
    end else begin
      fft_start <= take_stored;
      pilots_start <= timeline_active & timeline_count == PILOTS_OFFSET - 15'd1;
      weights_start <= timeline_active & timeline_count == WEIGHTS_OFFSET - 15'd1;
      equalize_start <= timeline_active & timeline_count == EQUALIZE_OFFSET - 15'd1;
      ifft_start <= timeline_active & timeline_count == IFFT_OFFSET - 15'd1;
      if ((symbol_stored | symbol_short) & !switching) begin
        symbol_count <= symbol_count + 16'd1;
      end
      // Complete symbols are stored at least 24,576 cycles apart, so a
      // timeline always ends before the next one starts.
      if (take_stored) begin
        timeline_active <= 1'b1;
        timeline_count <= '0;
        processing_entry <= stored_pointer[2:0];
        pilot_step <= dropped_count + 2'd1;
        process_rx_buffer <= stored_buffer;
      end else if (timeline_active) begin
        timeline_active <= timeline_count != IFFT_OFFSET - 15'd1;
        timeline_count <= timeline_count + 15'd1;
      end
      // The inverse transform of the previous symbol still uses the old
      // transmit buffer until this symbol's equalization starts.
      if (timeline_active & timeline_count == EQUALIZE_OFFSET - 15'd1) begin
        process_tx_buffer <= entry_buffer[processing_entry];
      end
    end
  end

endmodule

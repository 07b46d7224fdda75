// Pilot pass of the channel estimator. A first sweep reads the 569 pilot
// positions from the receive buffer, strips the PRBS sign, reduces each bin to
// one of eight phase points and correlates it with the previous position of
// the same grid, giving one correlation per candidate scattered-pilot phase.
// The largest one is checked against the tracked phase, advanced by one for
// each symbol since the last pass, dropped ones included, and a second sweep
// writes the sign-stripped estimate as the newest of the chosen phase's
// positions, moving the old newest estimate to previous.
module ecr_pilot_pass (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        abort,
  input  logic        history_clear,
  input  logic [1:0]  pilot_step,
  output logic        done,
  output logic        pilot_locked,
  output logic [1:0]  pilot_phase,
  output logic [3:0]  updated_once,
  output logic [3:0]  updated_twice,
  output logic        rx_enable,
  output logic [9:0]  rx_address,
  input  logic [63:0] rx_read_data,
  output logic        pilot_enable,
  output logic        pilot_write,
  output logic [9:0]  pilot_address,
  output logic [63:0] pilot_write_data,
  input  logic [63:0] pilot_read_data
);

  localparam logic [9:0]  LAST_POSITION = 10'd568;
  // six cycles past the last read, for the read pipeline to drain
  localparam logic [9:0]  SWEEP_END = 10'd574;
  localparam logic [10:0] FIRST_BIN = 11'd1196;

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    DECIDE,
    UPDATE
  } state_t;

  state_t      state;
  logic [9:0]  position;
  logic [10:0] bin;
  logic [10:0] prbs;
  logic [2:0]  decide_step;

  // tracked phase and history validity
  logic        mismatch;
  logic [1:0]  update_phase;
  logic        keep_previous;
  logic [1:0]  next_phase;
  logic        next_locked;
  logic        next_mismatch;
  logic        reacquire;
  logic        update_history_next;

  function automatic logic [10:0] prbs_advance(input logic [10:0] value);
    logic [10:0] result;
    result = value;
    for (int n = 0; n < 3; n++) begin
      result = {result[0] ^ result[2], result[10:1]};
    end
    return result;
  endfunction

  // sweep control
  logic       in_range;
  logic       issue;
  logic [9:0] bin_word;

  assign in_range = position <= LAST_POSITION;
  assign issue = in_range && ((state == SCAN) || ((state == UPDATE) && (position[1:0] == update_phase)));
  assign bin_word = bin[10:1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      position <= '0;
      bin <= FIRST_BIN;
      prbs <= '1;
      decide_step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SCAN;
              position <= '0;
              bin <= FIRST_BIN;
              prbs <= '1;
            end
          end
          SCAN: begin
            position <= position + 10'd1;
            bin <= bin + 11'd3;
            prbs <= prbs_advance(prbs);
            if (position == SWEEP_END) begin
              state <= DECIDE;
              decide_step <= '0;
            end
          end
          DECIDE: begin
            decide_step <= decide_step + 3'd1;
            if (decide_step == 3'd4) begin
              position <= '0;
              bin <= FIRST_BIN;
              prbs <= '1;
              if (update_history_next) begin
                state <= UPDATE;
              end else begin
                state <= IDLE;
                done <= 1'b1;
              end
            end
          end
          default: begin
            position <= position + 10'd1;
            bin <= bin + 11'd3;
            prbs <= prbs_advance(prbs);
            if (position == SWEEP_END) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // read pipeline, stage n aligned with cycle c + 1 + n of the issue
  logic [4:0] stage_valid;
  logic [2:0] stage_half;
  logic [3:0] stage_sign;
  logic [1:0] stage_grid [5];
  logic [4:0] stage_first;
  logic [9:0] stage_position [4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else if (abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  always_ff @(posedge clock) begin
    stage_half <= {stage_half[1:0], bin[0]};
    stage_sign <= {stage_sign[2:0], prbs[0]};
    stage_first <= {stage_first[3:0], position < 10'd4};
    stage_grid[0] <= position[1:0];
    stage_position[0] <= position;
    for (int n = 1; n < 5; n++) begin
      stage_grid[n] <= stage_grid[n-1];
    end
    for (int n = 1; n < 4; n++) begin
      stage_position[n] <= stage_position[n-1];
    end
  end

  // bin register
  logic signed [13:0] bin_i;
  logic signed [13:0] bin_q;

  always_ff @(posedge clock) begin
    if (stage_valid[2]) begin
      if (stage_half[2]) begin
        bin_i <= rx_read_data[45:32];
        bin_q <= rx_read_data[59:46];
      end else begin
        bin_i <= rx_read_data[13:0];
        bin_q <= rx_read_data[27:14];
      end
    end
  end

  // phase point
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic        point_near_real;
  logic        point_negative_i;
  logic        point_negative_q;

  assign magnitude_i = bin_i[13] ? 15'(-16'(bin_i)) : 15'(bin_i);
  assign magnitude_q = bin_q[13] ? 15'(-16'(bin_q)) : 15'(bin_q);

  always_ff @(posedge clock) begin
    point_near_real <= magnitude_i >= magnitude_q;
    point_negative_i <= bin_i[13] ^ stage_sign[3];
    point_negative_q <= bin_q[13] ^ stage_sign[3];
  end

  // grid correlation
  logic [2:0]         previous_point [4];
  logic signed [3:0]  current_i;
  logic signed [3:0]  current_q;
  logic signed [3:0]  previous_i;
  logic signed [3:0]  previous_q;
  logic signed [7:0]  term_re;
  logic signed [7:0]  term_im;
  logic signed [11:0] correlation_re [4];
  logic signed [11:0] correlation_im [4];
  logic               accumulate;
  logic [2:0]         stored_point;

  function automatic logic signed [3:0] point_value(input logic negative, input logic near);
    logic signed [3:0] magnitude;
    magnitude = near ? 4'sd2 : 4'sd1;
    return negative ? -magnitude : magnitude;
  endfunction

  assign stored_point = previous_point[stage_grid[4]];
  assign current_i = point_value(point_negative_i, point_near_real);
  assign current_q = point_value(point_negative_q, !point_near_real);
  assign previous_i = point_value(stored_point[1], stored_point[0]);
  assign previous_q = point_value(stored_point[2], !stored_point[0]);
  assign term_re = previous_i * current_i + previous_q * current_q;
  assign term_im = previous_q * current_i - previous_i * current_q;
  assign accumulate = stage_valid[4] && (state == SCAN);

  always_ff @(posedge clock) begin
    if (state == IDLE) begin
      for (int g = 0; g < 4; g++) begin
        correlation_re[g] <= '0;
        correlation_im[g] <= '0;
      end
    end else if (accumulate) begin
      previous_point[stage_grid[4]] <= {point_negative_q, point_negative_i, point_near_real};
      if (!stage_first[4]) begin
        correlation_re[stage_grid[4]] <= correlation_re[stage_grid[4]] + 12'(term_re);
        correlation_im[stage_grid[4]] <= correlation_im[stage_grid[4]] + 12'(term_im);
      end
    end
  end

  // decision, one grid a cycle, max plus half min as magnitude
  logic [11:0] score;
  logic [11:0] best_score;
  logic [1:0]  detected;

  function automatic logic [11:0] approximate_magnitude(input logic signed [11:0] re, input logic signed [11:0] im);
    logic [11:0] a;
    logic [11:0] b;
    a = re[11] ? 12'(-re) : 12'(re);
    b = im[11] ? 12'(-im) : 12'(im);
    return (a >= b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  assign score = approximate_magnitude(correlation_re[decide_step[1:0]], correlation_im[decide_step[1:0]]);

  always_ff @(posedge clock) begin
    if ((state == DECIDE) && !decide_step[2]) begin
      if ((decide_step == 3'd0) || (score > best_score)) begin
        best_score <= score;
        detected <= decide_step[1:0];
      end
    end
  end

  // tracking
  logic [1:0] expected;

  assign expected = pilot_phase + pilot_step;

  always_comb begin
    next_phase = detected;
    next_locked = 1'b1;
    next_mismatch = 1'b0;
    update_history_next = 1'b1;
    reacquire = 1'b0;
    if ((pilot_locked || mismatch) && (detected != expected)) begin
      if (mismatch) begin
        reacquire = 1'b1;
      end else begin
        next_phase = expected;
        next_locked = 1'b0;
        next_mismatch = 1'b1;
        update_history_next = 1'b0;
      end
    end
  end

  logic       commit_locked;
  logic       commit_mismatch;
  logic [1:0] commit_phase;
  logic       commit_reacquire;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_locked <= 1'b0;
      commit_mismatch <= 1'b0;
      commit_phase <= '0;
      commit_reacquire <= 1'b0;
      update_phase <= '0;
      keep_previous <= 1'b0;
    end else if ((state == DECIDE) && (decide_step == 3'd4)) begin
      commit_locked <= next_locked;
      commit_mismatch <= next_mismatch;
      commit_phase <= next_phase;
      commit_reacquire <= reacquire;
      update_phase <= next_phase;
      keep_previous <= !reacquire && updated_once[next_phase];
    end
  end

  // committed state
  logic       finish;
  logic [3:0] base_once;
  logic [3:0] base_twice;
  logic [3:0] phase_bit;

  assign finish = !abort && (((state == UPDATE) && (position == SWEEP_END))
                  || ((state == DECIDE) && (decide_step == 3'd4) && !update_history_next));
  assign base_once = commit_reacquire ? 4'd0 : updated_once;
  assign base_twice = commit_reacquire ? 4'd0 : updated_twice;
  assign phase_bit = 4'd1 << update_phase;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_locked <= 1'b0;
      pilot_phase <= '0;
      mismatch <= 1'b0;
      updated_once <= '0;
      updated_twice <= '0;
    end else if (history_clear) begin
      pilot_locked <= 1'b0;
      pilot_phase <= '0;
      mismatch <= 1'b0;
      updated_once <= '0;
      updated_twice <= '0;
    end else if (finish) begin
      if (state == UPDATE) begin
        pilot_locked <= commit_locked;
        pilot_phase <= commit_phase;
        mismatch <= commit_mismatch;
        updated_once <= base_once | phase_bit;
        updated_twice <= (base_twice & ~phase_bit) | (base_once & phase_bit);
      end else begin
        pilot_locked <= next_locked;
        pilot_phase <= next_phase;
        mismatch <= next_mismatch;
      end
    end
  end

  // Estimate from x = Y xor sign. Even positions take 3x + 3 sign, which is
  // exactly 3 sign Y = 4H. Odd positions take 2x + x/8 + 2 sign, about 4H
  // divided by sqrt(2), so that the weights pass rotates them by odd
  // multiples of 45 degrees without a 1/sqrt(2) multiplier.
  function automatic logic signed [15:0] estimate(input logic signed [13:0] part, input logic sign, input logic odd);
    logic signed [13:0] flipped;
    flipped = part ^ {14{sign}};
    return (16'(flipped) <<< 1) + (odd ? 16'(flipped >>> 3) : 16'(flipped)) + (odd ? {14'd0, sign, 1'b0} : {14'd0, sign, sign});
  endfunction

  logic signed [15:0] newest_i;
  logic signed [15:0] newest_q;
  logic [31:0]        previous_word;
  logic               write_now;

  assign newest_i = estimate(bin_i, stage_sign[3], stage_position[3][0]);
  assign newest_q = estimate(bin_q, stage_sign[3], stage_position[3][0]);
  assign previous_word = keep_previous ? pilot_read_data[31:0] : 32'd0;
  assign write_now = stage_valid[3] && (state == UPDATE);

  // memory requests
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_enable <= 1'b0;
      rx_address <= '0;
      pilot_enable <= 1'b0;
      pilot_write <= 1'b0;
      pilot_address <= '0;
      pilot_write_data <= '0;
    end else begin
      rx_enable <= issue && !abort;
      rx_address <= (issue && !abort) ? {bin_word[1:0], bin_word[3:2], bin_word[5:4], bin_word[7:6], bin_word[9:8]} : 10'd0;
      pilot_enable <= 1'b0;
      pilot_write <= 1'b0;
      pilot_address <= '0;
      pilot_write_data <= '0;
      if (!abort && (state == UPDATE)) begin
        if (write_now) begin
          pilot_enable <= 1'b1;
          pilot_write <= 1'b1;
          pilot_address <= stage_position[3];
          pilot_write_data <= {previous_word, newest_q, newest_i};
        end else if (stage_valid[0]) begin
          pilot_enable <= 1'b1;
          pilot_address <= stage_position[0];
        end
      end
    end
  end

endmodule

// Alignment sequencer. It takes START and tap writes from cfg, wakes the tx
// clock, flushes both capture FIFOs, arms orx and then tx, and waits for both
// buffers to fill. It then seeds the delay from the trigger lag and runs fit
// passes, starting each one as soon as the solver returns its delay, and ends
// with the output pass at the final gain. Results and the end of the
// alignment go back to cfg as levels that stay up until cfg acknowledges them.
module align_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // cfg requests
  input  logic         start_request,
  output logic         start_ack,
  input  logic         tap_request,
  output logic         tap_ack,
  input  logic [5:0]   tap_phase,
  input  logic [255:0] tap_data,

  // cfg settings
  input  logic [3:0]   config_iterations,
  input  logic         config_force_all,
  input  logic [11:0]  config_orx_offset,
  input  logic [31:0]  config_delay_init,
  input  logic [17:0]  config_gain_threshold,
  input  logic [11:0]  config_used_floor,
  input  logic [31:0]  config_pivot_floor,

  // reports to cfg
  output logic         running,
  output logic         report_valid,
  output logic         report_end,
  input  logic         report_ack,
  output logic [31:0]  result_delay,
  output logic [17:0]  result_gain_i,
  output logic [17:0]  result_gain_q,
  output logic [11:0]  result_used,
  output logic         result_solved,
  output logic [3:0]   result_iterations,
  output logic         result_converged,
  output logic         result_error,
  output logic [1:0]   result_error_code,
  output logic [15:0]  result_trigger_lag,
  output logic [31:0]  result_capture_cycles,
  output logic [31:0]  result_align_cycles,
  output logic [31:0]  result_pass_cycles,

  // root gate
  output logic         busy,

  // capture
  output logic         tx_wake,
  input  logic         tx_running,
  output logic         capture_flush,
  input  logic         tx_flushed,
  input  logic         obs_flushed,
  output logic         orx_arm,
  output logic [11:0]  orx_arm_offset,
  input  logic         orx_ack,
  output logic         tx_arm,
  input  logic         tx_ack,
  input  logic         tx_full,
  input  logic         obs_full,
  input  logic         tx_aborted,
  input  logic         obs_aborted,
  input  logic [15:0]  trigger_lag,

  // datapath
  output logic         tap_wr_en,
  output logic [5:0]   tap_wr_phase,
  output logic [255:0] tap_wr_data,
  output logic         pass_start,
  output logic         pass_output,
  output logic [19:0]  pass_phase,
  input  logic         pass_first_read,
  input  logic         fit_done,
  input  logic         output_done,
  input  logic [11:0]  used_count,
  output logic [17:0]  out_gain_i,
  output logic [17:0]  out_gain_q,

  // solver
  output logic         solve_start,
  output logic [31:0]  delay_used,
  output logic [17:0]  gain_used_i,
  output logic [17:0]  gain_used_q,
  output logic [17:0]  gain_threshold,
  output logic [11:0]  used_floor,
  output logic [31:0]  pivot_floor,
  input  logic         delay_valid,
  input  logic [31:0]  delay_new,
  input  logic         phase_settled,
  input  logic         solve_done,
  input  logic [17:0]  gain_new_i,
  input  logic [17:0]  gain_new_q,
  input  logic         converged,
  input  logic         solve_error,
  input  logic [1:0]   error_code
);

  typedef enum logic [3:0] {
    IDLE,
    WAKE,
    FLUSH,
    ARM_ORX,
    ARM_TX,
    CAPTURE,
    DISARM,
    SEED,
    FIRST_PASS,
    FIT_PASS,
    FIT_SOLVE,
    FIT_WAIT,
    OUTPUT,
    STOP,
    ENDING
  } state_t;

  localparam logic signed [33:0] DELAY_LIMIT = 34'sd268435456;

  state_t state_q;
  logic [1:0] settle_q;

  // settings copied at START
  logic [3:0]  iterations_q;
  logic        force_all_q;
  logic [11:0] orx_offset_q;
  logic [31:0] delay_init_q;
  logic [17:0] gain_threshold_q;
  logic [11:0] used_floor_q;
  logic [31:0] pivot_floor_q;

  // handshakes
  logic start_ack_q;
  logic tap_ack_q;
  logic tap_wr_en_q;
  logic tx_wake_q;
  logic flush_q;
  logic orx_arm_q;
  logic tx_arm_q;

  // fit state
  logic signed [31:0] delay_q;
  logic signed [33:0] seed_q;
  logic signed [33:0] seed_sum;
  logic signed [31:0] seed_clamped;
  logic [19:0] pass_phase_q;
  logic        pass_output_q;
  logic        pass_start_q;
  logic        solve_start_q;
  logic        solve_busy_q;
  logic        fit_ready_q;
  logic [3:0]  pass_count_q;
  logic [17:0] gain_i_q;
  logic [17:0] gain_q_q;
  logic [11:0] used_pending_q;
  logic [11:0] used_q;
  logic        solved_q;
  logic        converged_q;
  logic        error_q;
  logic [1:0]  error_code_q;
  logic [15:0] lag_q;
  logic [19:0] delay_phase;
  logic [19:0] new_phase;
  logic        more_passes;
  logic        take_start;
  logic        take_tap;
  logic        aborted;
  logic        solve_finished;
  logic        solve_failed;

  // counters
  logic [31:0] capture_cycles_q;
  logic [31:0] align_cycles_q;
  logic        align_counting_q;
  logic        align_started_q;
  logic [31:0] pass_length_q;
  logic        pass_timing_q;
  logic [31:0] pass_cycles_q;
  logic        pass_end;
  logic [31:0] capture_next;
  logic [31:0] align_next;
  logic [31:0] pass_length_next;
  logic [31:0] unused_longest_difference;
  logic        not_longer;

  // reports
  logic report_valid_q;
  logic report_end_q;
  logic update_pending_q;
  logic channel_idle;
  logic raise_end;
  logic raise_update;

  // Tap phase from a delay, (d + 512) >> 10 in 20 bits, taken as
  // (d[29:9] + 1) >> 1 through prefix incrementers
  logic [20:0] delay_rounded;
  logic [20:0] new_rounded;

  solver_increment #(
    .WIDTH(21)
  ) u_delay_phase (
    .value(delay_q[29:9]),
    .sum(delay_rounded)
  );

  solver_increment #(
    .WIDTH(21)
  ) u_new_phase (
    .value(delay_new[29:9]),
    .sum(new_rounded)
  );

  assign delay_phase = delay_rounded[20:1];
  assign new_phase = new_rounded[20:1];
  assign more_passes = pass_count_q < iterations_q;

  // Requests from cfg
  assign take_start = (state_q == IDLE) && start_request && !start_ack_q;
  assign take_tap = (state_q == IDLE) && tap_request && !tap_ack_q && !take_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack_q <= 1'b0;
      tap_ack_q <= 1'b0;
      tap_wr_en_q <= 1'b0;
    end else begin
      if (take_start) begin
        start_ack_q <= 1'b1;
      end else if (!start_request) begin
        start_ack_q <= 1'b0;
      end
      if (take_tap) begin
        tap_ack_q <= 1'b1;
      end else if (!tap_request) begin
        tap_ack_q <= 1'b0;
      end
      tap_wr_en_q <= take_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      iterations_q <= (config_iterations == 4'd0 || config_iterations > 4'd8) ? 4'd8 : config_iterations;
      force_all_q <= config_force_all;
      orx_offset_q <= config_orx_offset;
      delay_init_q <= config_delay_init;
      gain_threshold_q <= config_gain_threshold;
      used_floor_q <= config_used_floor;
      pivot_floor_q <= config_pivot_floor;
    end
  end

  // Starting delay
  // DELAY_INIT + (lag - 3) * 65536, with the lag and the -3 joined in carry-save
  // form ahead of a prefix adder on bits 33:16
  localparam logic [17:0] MINUS_THREE = 18'h3fffd;

  logic [17:0] seed_high;
  logic [17:0] seed_lag;
  logic [17:0] seed_partial;
  logic [17:0] seed_carries;
  logic [17:0] seed_upper;
  logic        unused_seed_carry;

  assign seed_high = {{2{delay_init_q[31]}}, delay_init_q[31:16]};
  assign seed_lag = {2'b00, lag_q};
  assign seed_partial = seed_high ^ seed_lag ^ MINUS_THREE;
  assign seed_carries = {((seed_high[16:0] & seed_lag[16:0]) | (seed_high[16:0] & MINUS_THREE[16:0]) | (seed_lag[16:0] & MINUS_THREE[16:0])), 1'b0};

  solver_adder #(
    .WIDTH(18)
  ) u_seed (
    .a(seed_partial),
    .b(seed_carries),
    .carry_in(1'b0),
    .sum(seed_upper),
    .carry_out(unused_seed_carry)
  );

  assign seed_sum = {seed_upper, delay_init_q[15:0]};
  assign seed_clamped = (seed_q > DELAY_LIMIT) ? 32'(DELAY_LIMIT) : ((seed_q < -DELAY_LIMIT) ? 32'(-DELAY_LIMIT) : 32'(seed_q));

  always_ff @(posedge clk) begin
    seed_q <= seed_sum;
  end

  // Solve results
  assign solve_finished = solve_done && solve_busy_q;
  assign solve_failed = solve_finished && solve_error;
  assign aborted = tx_aborted || obs_aborted;

  // Main sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      settle_q <= '0;
      tx_wake_q <= 1'b0;
      flush_q <= 1'b0;
      orx_arm_q <= 1'b0;
      tx_arm_q <= 1'b0;
      pass_start_q <= 1'b0;
      pass_output_q <= 1'b0;
      solve_start_q <= 1'b0;
      solve_busy_q <= 1'b0;
      fit_ready_q <= 1'b0;
      pass_count_q <= '0;
      solved_q <= 1'b0;
      converged_q <= 1'b0;
      error_q <= 1'b0;
      error_code_q <= '0;
      update_pending_q <= 1'b0;
    end else begin
      pass_start_q <= 1'b0;
      solve_start_q <= 1'b0;

      if (raise_update) begin
        update_pending_q <= 1'b0;
      end

      // Solve ends, under a pass or while waiting for it
      if (solve_finished) begin
        solve_busy_q <= 1'b0;
        solved_q <= 1'b1;
        if (solve_error) begin
          error_q <= 1'b1;
          error_code_q <= error_code;
        end else begin
          converged_q <= converged;
          update_pending_q <= 1'b1;
        end
      end

      case (state_q)
        IDLE: begin
          if (take_start) begin
            state_q <= WAKE;
            settle_q <= '0;
            tx_wake_q <= 1'b1;
            flush_q <= 1'b1;
            pass_count_q <= '0;
            solved_q <= 1'b0;
            converged_q <= 1'b0;
            error_q <= 1'b0;
            error_code_q <= '0;
          end
        end

        // Every core synchronizer may hold a stale value from before the
        // core gate closed, so WAKE lasts at least three cycles and aborts
        // are looked at only from ARM_ORX on.
        WAKE: begin
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else if (tx_running && tx_flushed && obs_flushed) begin
            state_q <= FLUSH;
            flush_q <= 1'b0;
          end
        end

        // An aborted capture, or a reset that one side saw while the other
        // side's clock was gated, can leave samples or unequal pointers in
        // a FIFO. Both sides are therefore emptied before every capture.
        FLUSH: begin
          if (!tx_flushed && !obs_flushed) begin
            state_q <= ARM_ORX;
            orx_arm_q <= 1'b1;
          end
        end

        ARM_ORX: begin
          if (aborted) begin
            state_q <= DISARM;
            orx_arm_q <= 1'b0;
            error_q <= 1'b1;
            error_code_q <= 2'd3;
          end else if (orx_ack) begin
            state_q <= ARM_TX;
            tx_arm_q <= 1'b1;
          end
        end

        ARM_TX: begin
          if (aborted) begin
            state_q <= DISARM;
            orx_arm_q <= 1'b0;
            tx_arm_q <= 1'b0;
            error_q <= 1'b1;
            error_code_q <= 2'd3;
          end else if (tx_ack) begin
            state_q <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (aborted) begin
            state_q <= DISARM;
            orx_arm_q <= 1'b0;
            tx_arm_q <= 1'b0;
            error_q <= 1'b1;
            error_code_q <= 2'd3;
          end else if (tx_full && obs_full) begin
            state_q <= DISARM;
            orx_arm_q <= 1'b0;
            tx_arm_q <= 1'b0;
          end
        end

        // tx keeps its clock until its acknowledge has fallen
        DISARM: begin
          if (!orx_ack && !tx_ack) begin
            tx_wake_q <= 1'b0;
            state_q <= error_q ? STOP : SEED;
          end
        end

        // DELAY shows the starting delay until a solve is accepted.
        SEED: begin
          update_pending_q <= 1'b1;
          state_q <= FIRST_PASS;
        end

        FIRST_PASS: begin
          pass_start_q <= 1'b1;
          pass_output_q <= 1'b0;
          pass_count_q <= pass_count_q + 4'd1;
          fit_ready_q <= 1'b0;
          state_q <= FIT_PASS;
        end

        // A pass may run under the gain update of the previous solve.
        FIT_PASS: begin
          if (solve_failed) begin
            state_q <= STOP;
          end else if ((fit_done || fit_ready_q) && !(solve_busy_q && !solve_finished)) begin
            fit_ready_q <= 1'b0;
            solve_start_q <= 1'b1;
            solve_busy_q <= 1'b1;
            state_q <= FIT_SOLVE;
          end else if (fit_done) begin
            fit_ready_q <= 1'b1;
          end
        end

        // The next pass needs only the delay. Without FORCE_ALL a settled
        // phase may mean convergence, so that case waits for the gain.
        FIT_SOLVE: begin
          if (solve_failed) begin
            state_q <= STOP;
          end else if (delay_valid) begin
            if (more_passes && (force_all_q || !phase_settled)) begin
              pass_start_q <= 1'b1;
              pass_output_q <= 1'b0;
              pass_count_q <= pass_count_q + 4'd1;
              fit_ready_q <= 1'b0;
              state_q <= FIT_PASS;
            end else begin
              state_q <= FIT_WAIT;
            end
          end
        end

        FIT_WAIT: begin
          if (solve_failed) begin
            state_q <= STOP;
          end else if (solve_finished) begin
            pass_start_q <= 1'b1;
            fit_ready_q <= 1'b0;
            if (more_passes && !(converged && !force_all_q)) begin
              pass_output_q <= 1'b0;
              pass_count_q <= pass_count_q + 4'd1;
              state_q <= FIT_PASS;
            end else begin
              pass_output_q <= 1'b1;
              state_q <= OUTPUT;
            end
          end
        end

        OUTPUT: begin
          if (output_done) begin
            state_q <= STOP;
          end
        end

        STOP: begin
          if (raise_end) begin
            state_q <= ENDING;
          end
        end

        ENDING: begin
          if (channel_idle) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Results and pass settings. Each is loaded at START or before anything
  // reads it, so they take no reset, which keeps them off the core reset
  // tree.
  always_ff @(posedge clk) begin
    if (solve_finished) begin
      used_q <= used_pending_q;
      if (!solve_error) begin
        gain_i_q <= gain_new_i;
        gain_q_q <= gain_new_q;
      end
    end

    case (state_q)
      IDLE: begin
        if (take_start) begin
          gain_i_q <= '0;
          gain_q_q <= '0;
          used_q <= '0;
          lag_q <= '0;
        end
      end
      CAPTURE: begin
        if (!aborted && tx_full && obs_full) begin
          lag_q <= trigger_lag;
        end
      end
      SEED: begin
        delay_q <= seed_clamped;
      end
      FIRST_PASS: begin
        pass_phase_q <= delay_phase;
      end
      FIT_PASS: begin
        if (!solve_failed && (fit_done || fit_ready_q) && !(solve_busy_q && !solve_finished)) begin
          used_pending_q <= used_count;
        end
      end
      FIT_SOLVE: begin
        if (!solve_failed && delay_valid) begin
          delay_q <= delay_new;
          if (more_passes && (force_all_q || !phase_settled)) begin
            pass_phase_q <= new_phase;
          end
        end
      end
      FIT_WAIT: begin
        if (!solve_failed && solve_finished) begin
          pass_phase_q <= delay_phase;
        end
      end
      default: begin
      end
    endcase
  end

  // Performance counters
  // A plain + maps to a ripple chain that misses the core period at 32 bits,
  // so the increments and the compare use the solver's prefix units.
  // pass_length_q runs one ahead of the cycles counted so far, which is the
  // length of the pass if it ends in this cycle.
  solver_increment #(
    .WIDTH(32)
  ) u_capture_increment (
    .value(capture_cycles_q),
    .sum(capture_next)
  );

  solver_increment #(
    .WIDTH(32)
  ) u_align_increment (
    .value(align_cycles_q),
    .sum(align_next)
  );

  solver_increment #(
    .WIDTH(32)
  ) u_pass_increment (
    .value(pass_length_q),
    .sum(pass_length_next)
  );

  solver_adder #(
    .WIDTH(32)
  ) u_longest (
    .a(pass_cycles_q),
    .b(~pass_length_q),
    .carry_in(1'b1),
    .sum(unused_longest_difference),
    .carry_out(not_longer)
  );

  assign pass_end = pass_timing_q && (fit_done || output_done);

  always_ff @(posedge clk) begin
    if (!rst_n || take_start) begin
      align_counting_q <= 1'b0;
      align_started_q <= 1'b0;
      pass_timing_q <= 1'b0;
    end else begin
      if (pass_first_read && !align_started_q) begin
        align_started_q <= 1'b1;
        align_counting_q <= 1'b1;
      end else if (align_counting_q && (output_done || state_q == STOP)) begin
        align_counting_q <= 1'b0;
      end

      if (pass_first_read) begin
        pass_timing_q <= 1'b1;
      end else if (pass_end) begin
        pass_timing_q <= 1'b0;
      end
    end
  end

  // The counts are cleared at START and reported only after it, so they
  // take no reset.
  always_ff @(posedge clk) begin
    if (take_start) begin
      capture_cycles_q <= '0;
      align_cycles_q <= '0;
      pass_length_q <= '0;
      pass_cycles_q <= '0;
    end else begin
      if ((state_q == ARM_ORX || state_q == ARM_TX || state_q == CAPTURE) && !(tx_full && obs_full)) begin
        capture_cycles_q <= capture_next;
      end

      if (pass_first_read && !align_started_q) begin
        align_cycles_q <= 32'd1;
      end else if (align_counting_q) begin
        align_cycles_q <= align_next;
      end

      if (pass_first_read) begin
        pass_length_q <= 32'd2;
      end else if (pass_end) begin
        if (!not_longer) begin
          pass_cycles_q <= pass_length_q;
        end
      end else if (pass_timing_q) begin
        pass_length_q <= pass_length_next;
      end
    end
  end

  // Report channel
  // A report stays up until cfg acknowledges it, and a new one waits for the
  // acknowledge to fall, so cfg takes each exactly once.
  assign channel_idle = !report_valid_q && !report_ack;

  assign raise_end = channel_idle && (state_q == STOP) && !tx_running && !update_pending_q;
  assign raise_update = channel_idle && update_pending_q && (state_q != ENDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid_q <= 1'b0;
      report_end_q <= 1'b0;
    end else if (report_valid_q) begin
      if (report_ack) begin
        report_valid_q <= 1'b0;
      end
    end else if (raise_end || raise_update) begin
      report_valid_q <= 1'b1;
      report_end_q <= raise_end;
    end
  end

  // Outputs
  assign start_ack = start_ack_q;
  assign tap_ack = tap_ack_q;
  assign running = (state_q != IDLE) && (state_q != ENDING);
  assign busy = (state_q != IDLE) || start_ack_q || tap_ack_q || tap_wr_en_q || report_valid_q || update_pending_q;
  assign report_valid = report_valid_q;
  assign report_end = report_end_q;

  assign result_delay = delay_q;
  assign result_gain_i = gain_i_q;
  assign result_gain_q = gain_q_q;
  assign result_used = used_q;
  assign result_solved = solved_q;
  assign result_iterations = pass_count_q;
  assign result_converged = converged_q;
  assign result_error = error_q;
  assign result_error_code = error_code_q;
  assign result_trigger_lag = lag_q;
  assign result_capture_cycles = capture_cycles_q;
  assign result_align_cycles = align_cycles_q;
  assign result_pass_cycles = pass_cycles_q;

  assign tx_wake = tx_wake_q;
  assign capture_flush = flush_q;
  assign orx_arm = orx_arm_q;
  assign orx_arm_offset = orx_offset_q;
  assign tx_arm = tx_arm_q;

  assign tap_wr_en = tap_wr_en_q;
  assign tap_wr_phase = tap_phase;
  assign tap_wr_data = tap_data;
  assign pass_start = pass_start_q;
  assign pass_output = pass_output_q;
  assign pass_phase = pass_phase_q;
  assign out_gain_i = gain_i_q;
  assign out_gain_q = gain_q_q;

  assign solve_start = solve_start_q;
  assign delay_used = {{2{pass_phase_q[19]}}, pass_phase_q, 10'd0};
  assign gain_used_i = gain_i_q;
  assign gain_used_q = gain_q_q;
  assign gain_threshold = gain_threshold_q;
  assign used_floor = used_floor_q;
  assign pivot_floor = pivot_floor_q;

endmodule

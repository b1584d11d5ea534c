// ============================================================================
// capture_channel.sv : converter capture FIFO and alignment
// ============================================================================

module capture_channel #(
  parameter int WINDOW_LOG2  = 10,
  parameter int PERSISTENCE  = 4
) (
  // converter data clock
  input  logic        adc_clk,
  input  logic        rst_adc,
  input  logic [6:0]  rise,
  input  logic [6:0]  fall,

  // sample clock and its quadrature copy
  input  logic        sample_clk,
  input  logic        sample_clk_90,
  input  logic        rst_capture,

  // sample_clk settings and controls
  input  logic [3:0]  latency_target,
  input  logic        phase_wrap,
  input  logic        clock_good,
  input  logic        invalidate,
  input  logic        realign,
  input  logic        pattern_check,
  input  logic [13:0] pattern,

  // sample_clk stream
  output logic [13:0] sample,
  output logic        good,

  // sample_clk status
  output logic        aligned,
  output logic        pattern_error,
  output logic        path_falling,
  output logic        marginal,
  output logic        wrap_crossed,
  output logic [4:0]  pointer_difference,
  output logic [WINDOW_LOG2:0] phase_count_0,
  output logic [WINDOW_LOG2:0] phase_count_90,
  output logic [7:0]  slip_count,
  output logic [7:0]  jitter_count,
  output logic [7:0]  switch_count
);

  function automatic logic [4:0] to_gray(input logic [4:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] g);
    logic [4:0] b;
    b[4] = g[4];
    for (int i = 3; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // ==========================================================================
  // Resets from both sides
  // ==========================================================================

  logic capture_reset_in_adc;
  logic adc_reset_in_sample;
  logic rst_write;
  logic rst_read;

  shell_reset_sync u_capture_reset_sync (
    .clk      (adc_clk),
    .reset_in (rst_capture),
    .rst      (capture_reset_in_adc)
  );

  shell_reset_sync u_adc_reset_sync (
    .clk      (sample_clk),
    .reset_in (rst_adc),
    .rst      (adc_reset_in_sample)
  );

  assign rst_write = rst_adc | capture_reset_in_adc;
  assign rst_read  = rst_capture | adc_reset_in_sample;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Pair k carries bit 2k on the rising edge and bit 2k+1 on the falling edge.
  logic [13:0] code;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [13:0] memory [16];

  always_ff @(posedge adc_clk) begin
    for (int k = 0; k < 7; k++) begin
      code[2*k]   <= rise[k];
      code[2*k+1] <= fall[k];
    end
  end

  always_ff @(posedge adc_clk) begin
    if (rst_write) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge adc_clk) begin
    memory[write_pointer[3:0]] <= code;
  end

  // ==========================================================================
  // Pointer synchronizers
  // ==========================================================================

  // The rising path resolves at sample_clk rising edges and the falling path
  // half a cycle earlier. Each is exact while the write pointer changes at
  // least a quarter cycle away from its own sampling edge.
  (* async_reg = "true" *) logic [4:0] rise_meta, rise_stable;
  (* async_reg = "true" *) logic [4:0] fall_meta;
  (* async_reg = "true" *) logic [4:0] fall_retimed, fall_stable;

  always_ff @(posedge sample_clk) begin
    rise_meta    <= write_gray;
    rise_stable  <= rise_meta;
    fall_retimed <= fall_meta;
    fall_stable  <= fall_retimed;
  end

  always_ff @(negedge sample_clk) begin
    fall_meta <= write_gray;
  end

  // quadrature copy, measurement only
  (* async_reg = "true" *) logic [4:0] quad_rise_meta, quad_rise_stable;
  (* async_reg = "true" *) logic [4:0] quad_fall_meta;
  (* async_reg = "true" *) logic [4:0] quad_fall_retimed, quad_fall_stable;
  logic quad_bit;

  always_ff @(posedge sample_clk_90) begin
    quad_rise_meta    <= write_gray;
    quad_rise_stable  <= quad_rise_meta;
    quad_fall_retimed <= quad_fall_meta;
    quad_fall_stable  <= quad_fall_retimed;
    quad_bit          <= to_binary(quad_rise_stable) != to_binary(quad_fall_stable);
  end

  always_ff @(negedge sample_clk_90) begin
    quad_fall_meta <= write_gray;
  end

  logic quad_bit_seen;

  shell_sync u_quad_sync (
    .clk (sample_clk),
    .rst (rst_read),
    .d   (quad_bit),
    .q   (quad_bit_seen)
  );

  // ==========================================================================
  // Phase tracking
  // ==========================================================================

  // The gray to binary conversion is registered to keep it out of the
  // pointer compare, so both paths see the pointer one cycle later.
  logic [4:0] rise_value;
  logic [4:0] fall_value;
  logic [4:0] rise_previous;
  logic [4:0] fall_previous;
  logic       half_bit;
  logic       stalled;

  always_ff @(posedge sample_clk) begin
    rise_value <= to_binary(rise_stable);
    fall_value <= to_binary(fall_stable);
  end

  assign half_bit = rise_value != fall_value;
  assign stalled  = rise_value == rise_previous && fall_value == fall_previous;

  logic [WINDOW_LOG2-1:0] window_count;
  logic [WINDOW_LOG2:0]   half_count;
  logic [WINDOW_LOG2:0]   quad_count;
  logic                   window_stalled;
  logic                   window_end;
  logic                   window_valid;
  logic                   quad_major;
  logic                   quad_solid;
  logic                   last_stalled;

  localparam logic [WINDOW_LOG2:0] WINDOW_FULL = 1 << WINDOW_LOG2;
  localparam logic [WINDOW_LOG2:0] WINDOW_HALF = 1 << (WINDOW_LOG2 - 1);
  localparam logic [WINDOW_LOG2:0] SOLID_MARGIN = 1 << (WINDOW_LOG2 - 5);

  assign quad_major = phase_count_90 >= WINDOW_HALF;
  assign quad_solid = phase_count_90 <= SOLID_MARGIN || phase_count_90 >= WINDOW_FULL - SOLID_MARGIN;
  assign window_end = &window_count;

  always_ff @(posedge sample_clk) begin
    if (rst_read) begin
      rise_previous  <= '0;
      fall_previous  <= '0;
      window_count   <= '0;
      half_count     <= '0;
      quad_count     <= '0;
      window_stalled <= 1'b0;
      window_valid   <= 1'b0;
      phase_count_0  <= '0;
      phase_count_90 <= '0;
      last_stalled   <= 1'b1;
    end else begin
      rise_previous <= rise_value;
      fall_previous <= fall_value;
      window_count  <= window_count + 1'b1;
      if (window_end) begin
        phase_count_0  <= half_count + half_bit;
        phase_count_90 <= quad_count + quad_bit_seen;
        last_stalled   <= window_stalled | stalled;
        window_valid   <= 1'b1;
        half_count     <= '0;
        quad_count     <= '0;
        window_stalled <= 1'b0;
      end else begin
        half_count     <= half_count + half_bit;
        quad_count     <= quad_count + quad_bit_seen;
        window_stalled <= window_stalled | stalled;
      end
    end
  end

  // ==========================================================================
  // Read pointer and slip detection
  // ==========================================================================

  // The quadrature bit is 0 while the write pointer changes between a
  // quarter and three quarters of a cycle after the sample_clk edge. The
  // rising path is used there and the falling path elsewhere. The falling
  // path sees the pointer half a cycle earlier, so its distance is one less,
  // plus one when the wrap is placed at three quarters of a cycle.
  logic [4:0] falling_target;
  logic [4:0] rising_target;

  assign rising_target  = {1'b0, latency_target};
  assign falling_target = {1'b0, latency_target} - 5'd1 + {4'd0, phase_wrap};

  typedef enum logic [1:0] {WAIT_CLOCK, WAIT_WINDOW, SETTLE, RUN} align_state_t;

  align_state_t         state;
  logic [4:0]           read_pointer;
  logic [4:0]           expected;
  logic [4:0]           monitored;
  logic [4:0]           other_difference;
  logic [$clog2(PERSISTENCE+1)-1:0] deviation_run;
  logic                 slip;
  logic                 switched;
  logic [1:0]           clean_windows;

  // Both differences are registered and carry +1 for the cycle they lag
  // the read pointer, so the path in use reads exactly the target.
  assign monitored = path_falling ? fall_value : rise_value;

  always_ff @(posedge sample_clk) begin
    pointer_difference <= monitored - read_pointer + 5'd1;
    other_difference   <= (path_falling ? rise_value : fall_value) - read_pointer + 5'd1;
  end

  logic       deviation;
  logic       deviation_far;
  logic [4:0] deviation_amount;

  assign deviation_amount = pointer_difference - expected;
  assign deviation        = deviation_amount != 5'd0;
  assign deviation_far    = deviation_amount != 5'd1 && deviation_amount != 5'd31;

  logic realign_seen;
  logic realign_previous;

  always_ff @(posedge sample_clk) begin
    if (rst_read) realign_previous <= 1'b0;
    else          realign_previous <= realign;
  end

  assign realign_seen = realign & ~realign_previous;

  always_ff @(posedge sample_clk) begin
    slip <= 1'b0;
    if (rst_read) begin
      state         <= WAIT_CLOCK;
      read_pointer  <= '0;
      expected      <= '0;
      path_falling  <= 1'b0;
      aligned       <= 1'b0;
      deviation_run <= '0;
      switched      <= 1'b0;
      clean_windows <= '0;
      slip_count    <= '0;
      jitter_count  <= '0;
      switch_count  <= '0;
      marginal      <= 1'b0;
      wrap_crossed  <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 1'b1;

      case (state)
        WAIT_CLOCK: begin
          aligned       <= 1'b0;
          clean_windows <= '0;
          if (clock_good) state <= WAIT_WINDOW;
        end

        // The window running at entry may hold the fault, so it is dropped.
        // The next one is measured and the one after must run clean, so the
        // phase used was counted wholly after the fault.
        WAIT_WINDOW: begin
          aligned <= 1'b0;
          if (window_end && clean_windows != 2'd2)
            clean_windows <= window_stalled || stalled ? 2'd1 : clean_windows + 2'd1;
          if (!clock_good) begin
            state <= WAIT_CLOCK;
          end else if (window_end && clean_windows == 2'd2 && window_valid && !last_stalled
                       && !window_stalled && !stalled) begin
            path_falling  <= quad_major;
            wrap_crossed  <= 1'b0;
            if (quad_major) begin
              read_pointer <= fall_value - falling_target + 5'd2;
              expected     <= falling_target;
            end else begin
              read_pointer <= rise_value - rising_target + 5'd2;
              expected     <= rising_target;
            end
            deviation_run <= '0;
            state         <= SETTLE;
          end
        end

        // one cycle for the registered difference to see the new pointer
        SETTLE: state <= RUN;

        default: begin
          aligned <= 1'b1;

          // A one-entry change that lasts, or any larger change, is a slip.
          // The cycle after a path switch still compares the old path.
          switched <= 1'b0;
          if (switched) begin
            deviation_run <= '0;
          end else if (deviation) begin
            deviation_run <= deviation_run + 1'b1;
            if (deviation_far || deviation_run == PERSISTENCE[$bits(deviation_run)-1:0] - 1'b1) begin
              slip       <= 1'b1;
              slip_count <= slip_count + 1'b1;
              state      <= WAIT_CLOCK;
            end
          end else begin
            if (deviation_run != '0) jitter_count <= jitter_count + 1'b1;
            deviation_run <= '0;
          end

          // Slow drift moves the monitor to the path whose sampling edge is
          // farther away. The read pointer stays, so the switch is hitless.
          marginal <= window_valid && (quad_major != path_falling);
          if (window_end && window_valid && quad_solid && quad_major != path_falling
              && !deviation && deviation_run == '0) begin
            path_falling <= quad_major;
            expected     <= other_difference;
            switched     <= 1'b1;
            switch_count <= switch_count + 1'b1;
            if (other_difference != (quad_major ? falling_target : rising_target))
              wrap_crossed <= 1'b1;
          end

          if (!clock_good || realign_seen) state <= WAIT_CLOCK;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data and invalid marking
  // ==========================================================================

  // The delay line lets a slip confirmed after PERSISTENCE cycles, plus two
  // pipeline cycles, clear the samples from the first cycle of the change.
  localparam int LINE = PERSISTENCE + 3;

  logic [13:0] read_code;
  logic        read_good;
  logic [13:0] line_code [LINE];
  logic        line_good [LINE];

  always_ff @(posedge sample_clk) begin
    read_code <= memory[read_pointer[3:0]];
    read_good <= state == RUN && !invalidate;
  end

  always_ff @(posedge sample_clk) begin
    if (rst_read) begin
      for (int i = 0; i < LINE; i++) begin
        line_code[i] <= '0;
        line_good[i] <= 1'b0;
      end
    end else begin
      line_code[0] <= read_code;
      line_good[0] <= read_good && !slip && !invalidate;
      for (int i = 1; i < LINE; i++) begin
        line_code[i] <= line_code[i-1];
        line_good[i] <= line_good[i-1] && !slip && !invalidate;
      end
    end
  end

  assign sample = {~line_code[LINE-1][13], line_code[LINE-1][12:0]};
  assign good   = line_good[LINE-1];

  // ==========================================================================
  // Test pattern check
  // ==========================================================================

  logic check_previous;

  always_ff @(posedge sample_clk) begin
    if (rst_read) begin
      pattern_error  <= 1'b0;
      check_previous <= 1'b0;
    end else begin
      check_previous <= pattern_check;
      if (pattern_check && !check_previous)
        pattern_error <= 1'b0;
      else if (pattern_check && (state != RUN || read_code != pattern))
        pattern_error <= 1'b1;
    end
  end

endmodule

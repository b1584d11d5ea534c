// ============================================================================
// clock_monitor.sv : frequency window and stall check of one clock
// ============================================================================

module clock_monitor #(
  parameter int WINDOW_LOG2  = 14,
  parameter int STALL_CYCLES = 4
) (
  input  logic        monitored_clk,

  input  logic        ctrl_clk,
  input  logic        rst_ctrl,
  input  logic [17:0] expected_count,
  input  logic [11:0] tolerance,
  output logic [17:0] measured_count,
  output logic        good,
  output logic        stalled,
  output logic [7:0]  loss_count
);

  // ==========================================================================
  // Monitored clock
  // ==========================================================================

  // Free running with no reset, so the count keeps moving while the domain
  // behind this clock is held in reset.
  logic [3:0] count      = '0;
  logic [3:0] count_gray = '0;

  always_ff @(posedge monitored_clk) begin
    count      <= count + 1'b1;
    count_gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
  end

  // ==========================================================================
  // ctrl_clk
  // ==========================================================================

  logic [3:0] gray_seen;
  logic [3:0] binary;
  logic [3:0] previous;
  logic [3:0] step;

  shell_sync #(.WIDTH(4)) u_count_sync (
    .clk (ctrl_clk),
    .rst (rst_ctrl),
    .d   (count_gray),
    .q   (gray_seen)
  );

  assign binary = {gray_seen[3], ^gray_seen[3:2], ^gray_seen[3:1], ^gray_seen[3:0]};

  assign step = binary - previous;

  logic [WINDOW_LOG2-1:0]     window;
  logic [17:0]                total;
  logic [$clog2(STALL_CYCLES+1)-1:0] idle_cycles;
  logic                       window_good;
  logic                       in_range;
  logic                       stall_now;

  assign stall_now = step == '0 && idle_cycles == STALL_CYCLES[$bits(idle_cycles)-1:0];

  assign in_range = total + {14'd0, step} >= expected_count - {6'd0, tolerance}
                 && total + {14'd0, step} <= expected_count + {6'd0, tolerance};

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      previous       <= '0;
      window         <= '0;
      total          <= '0;
      measured_count <= '0;
      idle_cycles    <= '0;
      stalled        <= 1'b1;
      window_good    <= 1'b0;
      good           <= 1'b0;
      loss_count     <= '0;
    end else begin
      previous <= binary;
      window   <= window + 1'b1;

      if (step == '0) begin
        if (stall_now) stalled <= 1'b1;
        else           idle_cycles <= idle_cycles + 1'b1;
      end else begin
        idle_cycles <= '0;
        stalled     <= 1'b0;
      end

      if (&window) begin
        measured_count <= total + {14'd0, step};
        total          <= '0;
        window_good    <= in_range;
        // two windows in range before the clock counts as good again
        good           <= in_range && window_good && !stalled;
      end else begin
        total <= total + {14'd0, step};
      end

      if (stall_now) begin
        good        <= 1'b0;
        window_good <= 1'b0;
      end

      if (good && (stall_now || (&window && !in_range)))
        loss_count <= loss_count + 1'b1;
    end
  end

endmodule

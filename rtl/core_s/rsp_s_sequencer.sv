// ============================================================================
// rsp_s_sequencer.sv : spectral engine contexts, programme and dispatch
// ============================================================================

module rsp_s_sequencer #(
  parameter int CONTEXTS    = 8,
  parameter int WRITE_DELAY = 109,
  parameter bit PROBE_FIRST = 1'b1
) (
  input  logic                clk,
  input  logic                rst,

  // gate start
  input  logic                start,
  input  logic [3:0]          tag,
  input  logic                bank,
  input  logic                header_bank,
  input  logic [5:0]          length_m1,
  input  logic [67:0]         peaks,
  input  logic [351:0]        settings,
  output logic [6:0]          header_read_address,
  input  logic [33:0]         header_read_data,

  // phase differences of every context, {context, pulse}
  input  logic [8:0]          difference_address,
  output logic [15:0]         difference_data,

  // lane
  output logic                lane_issue_valid,
  input  logic                lane_issue_ready,
  output logic [2:0]          lane_context,
  output logic [1:0]          lane_kind,
  output logic                lane_inverse,
  output logic                lane_trip,
  output logic [5:0]          lane_length_m1,
  output logic [3:0]          lane_a_bank,
  output logic signed [5:0]   lane_a_shift,
  output logic [63:0]         lane_a_mask,
  output logic                lane_a_live,
  output logic                lane_a_zero,
  output logic [3:0]          lane_b_bank,
  output logic signed [5:0]   lane_b_shift,
  output logic                lane_b_zero,
  output logic [6:0]          lane_a_align,
  output logic [6:0]          lane_b_align,
  output logic [63:0]         lane_out_mask,
  output logic                lane_write_on,
  output logic [3:0]          lane_write_bank,
  output logic                lane_power_on,
  output logic [1:0]          lane_power_row,
  output logic                lane_dot_on,
  output logic [3:0]          lane_dot_bank,
  output logic signed [5:0]   lane_dot_shift,
  output logic                lane_final_on,
  output logic                lane_final_trip,
  output logic [63:0]         lane_final_keep,
  output logic [47:0]         lane_final_noise_h,
  output logic [47:0]         lane_final_noise_v,
  output logic [3:0]          lane_tag,
  input  logic                lane_done,
  input  logic [2:0]          lane_done_context,
  input  logic [4:0]          lane_done_length,
  input  logic signed [47:0]  lane_done_dot_h,
  input  logic signed [47:0]  lane_done_dot_v,

  // vector unit
  output logic                vector_issue_valid,
  input  logic                vector_issue_ready,
  output logic [2:0]          vector_context,
  output logic [1:0]          vector_kind,
  output logic                vector_trip,
  output logic                vector_gate_bank,
  output logic [1:0]          vector_window,
  output logic [5:0]          vector_length_m1,
  output logic [4:0]          vector_window_shift,
  output logic [3:0]          vector_a_bank,
  output logic signed [5:0]   vector_a_shift,
  output logic                vector_a_zero,
  output logic [3:0]          vector_b_bank,
  output logic signed [5:0]   vector_b_shift,
  output logic [17:0]         vector_scale_h,
  output logic [17:0]         vector_scale_v,
  output logic [6:0]          vector_row_align_h,
  output logic [6:0]          vector_row_align_v,
  output logic                vector_b_zero,
  output logic [6:0]          vector_a_align,
  output logic [6:0]          vector_b_align,
  output logic                vector_subtract,
  output logic [63:0]         vector_mask,
  output logic                vector_dot_on,
  output logic [3:0]          vector_write_bank,
  input  logic                vector_done,
  input  logic [2:0]          vector_done_context,
  input  logic [4:0]          vector_done_length,
  input  logic signed [47:0]  vector_done_dot_h,
  input  logic signed [47:0]  vector_done_dot_v,
  input  logic [23:0]         vector_done_energy_q16,
  input  logic [23:0]         vector_done_lag_q16,

  // ratio unit
  output logic                ratio_start,
  output logic signed [47:0]  ratio_numerator_h,
  output logic signed [47:0]  ratio_numerator_v,
  output logic signed [9:0]   ratio_numerator_exponent,
  output logic signed [47:0]  ratio_denominator_h,
  output logic signed [47:0]  ratio_denominator_v,
  output logic signed [9:0]   ratio_denominator_exponent,
  input  logic                ratio_done,
  input  logic [17:0]         ratio_q_h,
  input  logic [17:0]         ratio_q_v,
  input  logic signed [9:0]   ratio_x_h,
  input  logic signed [9:0]   ratio_x_v,

  // decision unit
  output logic                task_valid,
  input  logic                task_ready,
  output logic [2:0]          task_context,
  output logic [2:0]          task_kind,
  output logic [351:0]        task_settings,
  output logic [7:0]          task_exponent,
  output logic [7:0]          task_exponent_2,
  output logic [23:0]         task_energy_q16,
  output logic                task_trip,
  input  logic                decision_done,
  input  logic [2:0]          decision_done_context,
  output logic [2:0]          view_context,
  input  logic [1:0]          view_window,
  input  logic                view_trip_a,
  input  logic [63:0]         view_early,
  input  logic [63:0]         view_notch_1,
  input  logic [63:0]         view_notch_2,
  input  logic [63:0]         view_band_1,
  input  logic [63:0]         view_band_2,
  input  logic [63:0]         view_region_a,
  input  logic [63:0]         view_region_b,
  input  logic [63:0]         view_keep_1,
  input  logic [63:0]         view_keep_2,
  input  logic [47:0]         view_noise_h,
  input  logic [47:0]         view_noise_v,

  // gate results
  output logic                done,
  output logic [3:0]          done_tag,
  output logic                overrun,
  output logic [1:0]          window_code,
  output logic                first_trip,
  output logic [63:0]         notch_1,
  output logic [63:0]         notch_2,
  output logic [63:0]         band_1,
  output logic [63:0]         band_2,
  output logic [63:0]         region_1,
  output logic [63:0]         region_2,
  output logic [47:0]         noise_h_1,
  output logic [47:0]         noise_v_1,
  output logic [47:0]         noise_h_2,
  output logic [47:0]         noise_v_2,
  output logic [7:0]          exponent_1,
  output logic [7:0]          exponent_2,
  output logic [23:0]         energy_q16,
  output logic [23:0]         lag_q16
);

  localparam int C      = CONTEXTS;
  localparam int BANKS  = 11;
  localparam int AHEAD  = 12;                 // select to issue register, and a turn
  localparam int READ_HOLD  = 66;
  localparam int DOT_LEFT   = WRITE_DELAY + 56;  // the lane reads P with its output
  localparam int DOT_OPEN   = 129;               // a read of P ends before the dot reads
  localparam int WRITE_HOLD = WRITE_DELAY + 64;

  // ==========================================================================
  // Banks, steps and units
  // ==========================================================================

  localparam logic [3:0] S1 = 4'd0, S2 = 4'd1, F1 = 4'd2, F2 = 4'd3, TA = 4'd4, TB = 4'd5;
  localparam logic [3:0] CB = 4'd6, RB = 4'd7, PB = 4'd8, QB = 4'd9, XB = 4'd10;

  // banks that each unit writes
  localparam logic [BANKS-1:0] LANE_FILLS   = 11'b01011111100;
  localparam logic [BANKS-1:0] VECTOR_FILLS = 11'b10110000011;

  // step codes are the step numbers of the programme, with two more
  localparam logic [5:0] STEP_FIRST  = 6'd1;
  localparam logic [5:0] STEP_END    = 6'd38;
  localparam logic [5:0] STEP_UPDATE = 6'd39;   // vector update of step 30

  localparam logic [1:0] UNIT_LANE = 2'd0, UNIT_VECTOR = 2'd1, UNIT_RATIO = 2'd2, UNIT_DECIDE = 2'd3;

  localparam logic [1:0] LANE_PLAIN = 2'd0, LANE_ROTATE = 2'd1, LANE_CLEAN = 2'd2, LANE_REST = 2'd3;
  localparam logic [1:0] VECTOR_WINDOW = 2'd0, VECTOR_UPDATE = 2'd1, VECTOR_COPY = 2'd2,
                         VECTOR_PEAK = 2'd3;
  localparam logic [2:0] TASK_PROBE = 3'd0, TASK_TRIP_A = 3'd1, TASK_TRIP_B = 3'd2, TASK_BAND_A = 3'd3,
                         TASK_FINAL = 3'd4;

  localparam logic [1:0] MASK_ALL = 2'd0, MASK_EARLY = 2'd1, MASK_REGION_B_FIRST = 2'd2,
                         MASK_REGION_A = 2'd3;
  localparam logic [1:0] OUT_ALL = 2'd0, OUT_REGION_A = 2'd1, OUT_REGION_B = 2'd2;

  localparam logic [1:0] WINDOW_BLACKMAN = 2'd2;

  typedef struct packed {
    logic       unit_on;
    logic [1:0] unit;
    logic [1:0] kind;
    logic       inverse;
    logic       trip_b;           // rotation into trip B's frame, else trip A's
    logic       trip_fixed;       // trip from the step, not from trip A
    logic       trip_value;
    logic       a_on;
    logic [3:0] a_bank;
    logic       a_top16;
    logic       a_masked;
    logic       b_on;
    logic [3:0] b_bank;
    logic       b_top16;
    logic       dot_on;
    logic       write_on;
    logic [3:0] write_bank;
    logic       power_on;
    logic [1:0] power_row;
    logic [1:0] a_mask;
    logic [1:0] out_mask;
    logic       a_live;
    logic       final_on;
    logic       final_b;
    logic       merge;
    logic       subtract;
    logic       beta;
    logic [2:0] task_kind;
  } recipe_t;

  // trip-dependent banks, resolved with trip A
  localparam logic [3:0] SA = 4'd12, SB = 4'd13, FA = 4'd14;

  function automatic recipe_t recipe_of(input logic [5:0] step);
    recipe_t r;
    r = '0;
    r.unit_on = 1'b1;
    case (step)
      6'd1, 6'd2, 6'd6, 6'd7: begin
        r.unit = UNIT_VECTOR; r.kind = VECTOR_WINDOW; r.write_on = 1'b1;
        r.write_bank = (step == 6'd1 || step == 6'd6) ? S1 : S2;
        r.trip_fixed = 1'b1; r.trip_value = step == 6'd2 || step == 6'd7;
      end
      6'd3, 6'd8: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.a_on = 1'b1; r.a_bank = S1;
        r.write_on = 1'b1; r.write_bank = F1; r.power_on = 1'b1; r.power_row = 2'd0;
      end
      6'd4, 6'd9: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.a_on = 1'b1; r.a_bank = S2;
        r.write_on = 1'b1; r.write_bank = F2; r.power_on = 1'b1; r.power_row = 2'd1;
      end
      6'd5:  begin r.unit = UNIT_DECIDE; r.task_kind = TASK_PROBE; end
      6'd10: begin r.unit = UNIT_DECIDE; r.task_kind = TASK_TRIP_A; end
      6'd11: begin r.unit = UNIT_VECTOR; r.kind = VECTOR_PEAK; r.a_on = 1'b1; r.a_bank = FA; r.a_mask = MASK_EARLY; end
      6'd12: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = FA;
        r.a_masked = 1'b1; r.a_mask = MASK_EARLY; r.write_on = 1'b1; r.write_bank = TA;
      end
      6'd13: begin
        r.unit = UNIT_LANE; r.kind = LANE_CLEAN; r.merge = 1'b1; r.trip_b = 1'b1;
        r.a_on = 1'b1; r.a_bank = SB; r.b_on = 1'b1; r.b_bank = TA; r.b_top16 = 1'b1;
        r.write_on = 1'b1; r.write_bank = CB; r.power_on = 1'b1; r.power_row = 2'd2;
      end
      6'd14: begin r.unit = UNIT_DECIDE; r.task_kind = TASK_TRIP_B; end
      6'd15: begin
        r.unit = UNIT_VECTOR; r.kind = VECTOR_PEAK; r.a_on = 1'b1; r.a_bank = CB; r.a_mask = MASK_REGION_B_FIRST;
      end
      6'd16: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = CB;
        r.a_masked = 1'b1; r.a_mask = MASK_REGION_B_FIRST; r.write_on = 1'b1; r.write_bank = TA;
      end
      6'd17: begin
        r.unit = UNIT_LANE; r.kind = LANE_CLEAN; r.merge = 1'b1;
        r.a_on = 1'b1; r.a_bank = SA; r.b_on = 1'b1; r.b_bank = TA; r.b_top16 = 1'b1;
        r.power_on = 1'b1; r.power_row = 2'd3;
      end
      6'd18: begin r.unit = UNIT_DECIDE; r.task_kind = TASK_BAND_A; end
      6'd19: begin r.unit = UNIT_VECTOR; r.kind = VECTOR_PEAK; r.a_on = 1'b1; r.a_bank = FA; r.a_mask = MASK_REGION_A; end
      6'd20: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = FA;
        r.a_masked = 1'b1; r.a_mask = MASK_REGION_A; r.write_on = 1'b1; r.write_bank = TA;
      end
      6'd21: begin
        r.unit = UNIT_LANE; r.kind = LANE_REST; r.merge = 1'b1; r.trip_b = 1'b1;
        r.a_on = 1'b1; r.a_bank = SA; r.a_top16 = 1'b1; r.b_on = 1'b1; r.b_bank = TA; r.b_top16 = 1'b1;
        r.out_mask = OUT_REGION_B; r.write_on = 1'b1; r.write_bank = RB;
      end
      6'd22: begin
        r.unit = UNIT_VECTOR; r.kind = VECTOR_COPY; r.a_on = 1'b1; r.a_bank = RB;
        r.dot_on = 1'b1; r.write_on = 1'b1; r.write_bank = PB;
      end
      6'd23: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = PB;
        r.write_on = 1'b1; r.write_bank = TA;
      end
      6'd24: begin
        r.unit = UNIT_LANE; r.kind = LANE_ROTATE; r.b_on = 1'b1; r.b_bank = TA; r.b_top16 = 1'b1;
        r.out_mask = OUT_REGION_A; r.write_on = 1'b1; r.write_bank = TB;
      end
      6'd25: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = TB;
        r.write_on = 1'b1; r.write_bank = TB;
      end
      6'd26: begin
        r.unit = UNIT_LANE; r.kind = LANE_CLEAN; r.merge = 1'b1; r.trip_b = 1'b1;
        r.a_on = 1'b1; r.a_bank = TA; r.a_live = 1'b1; r.b_on = 1'b1; r.b_bank = TB; r.b_top16 = 1'b1;
        r.out_mask = OUT_REGION_B; r.dot_on = 1'b1; r.write_on = 1'b1; r.write_bank = QB;
      end
      6'd27: begin r.unit = UNIT_RATIO; end
      6'd28: begin
        r.unit = UNIT_VECTOR; r.kind = VECTOR_UPDATE; r.merge = 1'b1; r.a_on = 1'b1; r.a_bank = XB;
        r.b_on = 1'b1; r.b_bank = PB; r.write_on = 1'b1; r.write_bank = XB;
      end
      6'd29: begin
        r.unit = UNIT_VECTOR; r.kind = VECTOR_UPDATE; r.merge = 1'b1; r.subtract = 1'b1; r.a_on = 1'b1;
        r.a_bank = RB; r.b_on = 1'b1; r.b_bank = QB; r.dot_on = 1'b1; r.write_on = 1'b1; r.write_bank = RB;
      end
      6'd30: begin r.unit = UNIT_RATIO; r.beta = 1'b1; end
      STEP_UPDATE: begin
        r.unit = UNIT_VECTOR; r.kind = VECTOR_UPDATE; r.merge = 1'b1; r.a_on = 1'b1; r.a_bank = RB;
        r.b_on = 1'b1; r.b_bank = PB; r.write_on = 1'b1; r.write_bank = PB;
      end
      6'd31: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = XB;
        r.write_on = 1'b1; r.write_bank = TA;
      end
      // the final tasks take the exponent of the clean pass that follows
      6'd32, 6'd36: begin
        r.unit = UNIT_DECIDE; r.task_kind = TASK_FINAL; r.merge = 1'b1; r.final_b = step == 6'd36;
        r.a_bank = step == 6'd36 ? SB : SA; r.b_bank = TA; r.b_top16 = 1'b1;
      end
      6'd33, 6'd37: begin
        r.unit = UNIT_LANE; r.kind = LANE_CLEAN; r.merge = 1'b1; r.trip_b = step == 6'd37;
        r.a_on = 1'b1; r.a_bank = step == 6'd37 ? SB : SA; r.b_on = 1'b1; r.b_bank = TA; r.b_top16 = 1'b1;
        r.write_on = step == 6'd33; r.write_bank = CB; r.final_on = 1'b1; r.final_b = step == 6'd37;
      end
      6'd34: begin r.unit = UNIT_VECTOR; r.kind = VECTOR_PEAK; r.a_on = 1'b1; r.a_bank = CB; r.a_mask = MASK_REGION_A; end
      6'd35: begin
        r.unit = UNIT_LANE; r.kind = LANE_PLAIN; r.inverse = 1'b1; r.a_on = 1'b1; r.a_bank = CB;
        r.a_masked = 1'b1; r.a_mask = MASK_REGION_A; r.write_on = 1'b1; r.write_bank = TA;
      end
      default: r.unit_on = 1'b0;
    endcase
    return r;
  endfunction

  // what the select needs of a context's next step
  typedef struct packed {
    logic             unit_on;
    logic [1:0]       unit;
    logic             barrier;
    logic             window;
    logic             update;
    logic [BANKS-1:0] reads;
  } step_t;

  // Steps that wait for every earlier step of their context. The others
  // wait only until the slots they read are written.
  function automatic logic barrier_of(input logic [5:0] step);
    case (step)
      6'd5, 6'd6, 6'd10, 6'd11, 6'd12, 6'd14, 6'd15, 6'd16, 6'd18, 6'd19, 6'd20, 6'd27, 6'd29,
      6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, STEP_END: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [BANKS-1:0] reads_of(input logic [5:0] step);
    logic [BANKS-1:0] m;
    m = '0;
    case (step)
      6'd3, 6'd8:               m[S1] = 1'b1;
      6'd4, 6'd9:               m[S2] = 1'b1;
      6'd13, 6'd17, 6'd21:      begin m[S1] = 1'b1; m[S2] = 1'b1; m[TA] = 1'b1; end
      6'd22:                    m[RB] = 1'b1;
      6'd23:                    m[PB] = 1'b1;
      6'd24:                    m[TA] = 1'b1;
      6'd25:                    m[TB] = 1'b1;
      6'd26:                    begin m[TA] = 1'b1; m[TB] = 1'b1; m[PB] = 1'b1; end
      6'd28:                    begin m[XB] = 1'b1; m[PB] = 1'b1; end
      6'd30:                    m[RB] = 1'b1;
      STEP_UPDATE:              begin m[RB] = 1'b1; m[PB] = 1'b1; end
      6'd31:                    m[XB] = 1'b1;
      default:                  m = '0;
    endcase
    return m;
  endfunction

  // The residual is updated before the solution, so beta is formed while the
  // solution's update runs. Step 28 reads P before the update of step 30
  // writes it, because the vector unit takes them in this order.
  function automatic logic [5:0] next_of(input logic [5:0] step);
    case (step)
      6'd27:       return 6'd29;
      6'd29:       return 6'd28;
      6'd28:       return 6'd30;
      6'd30:       return STEP_UPDATE;
      STEP_UPDATE: return 6'd23;
      default:     return step + 6'd1;
    endcase
  endfunction

  function automatic logic window_step(input logic [5:0] step);
    return step == 6'd1 || step == 6'd2 || step == 6'd6 || step == 6'd7 ||
           (PROBE_FIRST && (step == 6'd3 || step == 6'd4 || step == 6'd5));
  endfunction

  function automatic step_t step_of(input logic [5:0] step);
    /* verilator lint_off UNUSEDSIGNAL */
    recipe_t r;
    /* verilator lint_on UNUSEDSIGNAL */
    step_t   s;
    r         = recipe_of(step);
    s.unit_on = r.unit_on;
    s.unit    = r.unit;
    s.barrier = barrier_of(step);
    s.window  = window_step(step);
    s.update  = step == STEP_UPDATE;
    s.reads   = reads_of(step);
    return s;
  endfunction

  // normalization shift to a t-bit bound, t = 17 or 16
  // one subtraction, because the shift is formed after the bank select
  function automatic logic signed [5:0] shift_of(input logic [4:0] length, input logic top16);
    logic signed [5:0] bound;
    bound = top16 ? 6'sd16 : 6'sd17;
    return length <= 5'd1 ? bound - 6'sd1 : bound - $signed({1'b0, length});
  endfunction

  function automatic logic [6:0] clamp_align(input logic signed [11:0] value);
    if (value < 0)     return '0;
    if (value > 127)   return 7'd127;
    return value[6:0];
  endfunction

  function automatic logic [4:0] window_shift_of(input logic [16:0] peak);
    logic [4:0] length;
    length = 5'd1;
    for (int i = 1; i < 17; i++) if (peak[i]) length = 5'(i + 1);
    return 5'd17 - length;
  endfunction

  // ==========================================================================
  // Context records
  // ==========================================================================

  logic [C-1:0]        active, in_flight;
  logic [3:0]          gate_tag [C];
  logic [5:0]          gate_length_m1 [C];
  logic                gate_bank [C];
  // The settings are read only for a decision task, once, so they sit in
  // block RAM. The copy of the iteration count serves stage 1.
  (* ram_style = "block", no_rw_check *) logic [351:0] gate_settings [C];
  logic [2:0]          gate_iterations [C];
  logic [4:0]          window_shift [C][2];
  logic [5:0]          pc [C];
  step_t               next_step [C];              // decoded with pc
  logic [2:0]          iteration [C];
  logic                ran [C];
  logic [1:0]          lane_count [C];
  logic [1:0]          vector_count [C];
  logic                ratio_busy [C];
  logic                decide_busy [C];
  logic [BANKS-1:0]    pending [C];
  logic signed [7:0]   exp_of_bank [BANKS];
  logic [4:0]          length_lane [BANKS], length_vector [BANKS];
  logic [C-1:0]        ta_cleared, x_cleared, r_by_vector;
  logic signed [7:0]   exp_of_row [4];
  logic [4:0]          mask_length [C];
  logic [23:0]         window_energy [C], window_lag [C];
  logic signed [9:0]   rr_exp [C], other_exp [C];
  logic [95:0]         dot_latest, dot_earlier, dot_lane;
  logic                rr_positive [C], other_positive [C];
  logic [17:0]         scale_q_h [C], scale_q_v [C];
  logic signed [9:0]   scale_x_h [C], scale_x_v [C];
  logic signed [7:0]   final_exp [2];              // trip 1, trip 2
  logic [95:0]         final_noise [2];
  logic [C-1:0]        final_task_trip, trip_of_a;

  // age: older[i][j] when context i started before context j
  logic [C-1:0]        older [C];

  // ==========================================================================
  // Start: context, window shifts and the dwell's phase differences
  // ==========================================================================

  logic          start_1;
  logic [3:0]    start_tag;
  logic          start_bank, start_header_bank;
  logic [5:0]    start_length_m1;
  logic [16:0]   start_peak [2];
  logic          allocate;
  logic [2:0]    allocate_context, free_context;
  logic [C-1:0]  free_mask;
  logic [4:0]    start_shift [2];

  always_comb begin
    free_mask = ~active;
    free_context = '0;
    for (int c = C - 1; c >= 0; c--) if (free_mask[c]) free_context = 3'(c);
  end

  // the context is chosen a cycle before it is written
  always_ff @(posedge clk) begin
    allocate         <= start_1 && free_mask != '0 && !rst;
    allocate_context <= free_context;
    start_shift[0]   <= window_shift_of(start_peak[0]);
    start_shift[1]   <= window_shift_of(start_peak[1]);
  end

  always_ff @(posedge clk) begin
    start_1 <= start && !rst;
    if (start) begin
      start_tag         <= tag;
      start_bank        <= bank;
      start_header_bank <= header_bank;
      start_length_m1   <= length_m1;
      start_peak[0]     <= peaks[16:0] > peaks[33:17] ? peaks[16:0] : peaks[33:17];
      start_peak[1]     <= peaks[50:34] > peaks[67:51] ? peaks[50:34] : peaks[67:51];
    end
    overrun <= start_1 && free_mask == '0 && !rst;
  end

  // difference table copy, header data two cycles after the address
  logic        copy_on;
  logic [2:0]  copy_context;
  logic [6:0]  copy_count;
  logic        copy_write_1, copy_write_2;
  logic [8:0]  copy_address_1, copy_address_2;
  logic [15:0] difference_table [512];
  logic [15:0] difference_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_read_address <= '0;
      copy_on      <= 1'b0;
      copy_write_1 <= 1'b0;
      copy_write_2 <= 1'b0;
    end else begin
      if (allocate) begin
        copy_on      <= 1'b1;
        copy_context <= allocate_context;
        copy_count   <= '0;
        header_read_address <= {start_header_bank, 6'd0};
      end else if (copy_on) begin
        copy_count <= copy_count + 7'd1;
        header_read_address <= {header_read_address[6], 6'(copy_count + 7'd1)};
        if (copy_count == 7'd63) copy_on <= 1'b0;
      end
      copy_write_1   <= copy_on;
      copy_address_1 <= {copy_context, copy_count[5:0]};
      copy_write_2   <= copy_write_1;
      copy_address_2 <= copy_address_1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_write_2) difference_table[copy_address_2] <= header_read_data[15:0];
    difference_1    <= difference_table[difference_address];
    difference_data <= difference_1;
  end

  // ==========================================================================
  // Candidates, registered, and select: oldest gate first, window passes ahead
  // ==========================================================================

  logic [3:0]   reserved;             // unit has a step on its way
  logic [3:0]   unit_free;
  logic [6:0]   lane_left, vector_left;
  logic         ratio_running, decide_running;
  logic [C-1:0] candidate [4];        // per unit, the end of a gate with the decision unit
  logic [C-1:0] ready_unit_on, last_chosen;
  logic [C-1:0] ahead [C];            // ahead[j][c]: context j goes before context c
  logic [3:0]   phase;
  logic [C-1:0] usable, chosen;
  logic         select, select_unit_on;
  logic [2:0]   select_context;

  assign unit_free = {!decide_running, !ratio_running, vector_left <= 7'(AHEAD), lane_left <= 7'(AHEAD)};

  // One unit a cycle may select, in turn, so a reservation is in place before
  // the unit's next turn. A candidate is one cycle old, so the context chosen
  // in the cycle before is taken out again here.
  always_ff @(posedge clk) begin
    for (int c = 0; c < C; c++) begin
      step_t      s;
      logic       idle, clear, unit_ok, ready;
      logic [1:0] unit;
      s       = next_step[c];
      idle    = lane_count[c] == '0 && vector_count[c] == '0 && !ratio_busy[c] && !decide_busy[c];
      clear   = (pending[c] & s.reads) == '0;
      unit_ok = !s.unit_on || (!reserved[s.unit] && unit_free[s.unit]);
      ready   = !rst && active[c] && !in_flight[c] && unit_ok &&
                (s.barrier ? idle : clear && !(s.update && ratio_busy[c]));
      unit    = s.unit_on ? s.unit : UNIT_DECIDE;
      for (int u = 0; u < 4; u++) candidate[u][c] <= ready && unit == 2'(u);
      ready_unit_on[c] <= s.unit_on;
      for (int j = 0; j < C; j++)
        ahead[j][c] <= next_step[j].window != s.window ? next_step[j].window : older[j][c];
    end
    last_chosen <= rst ? '0 : chosen;
    phase       <= rst ? 4'b0001 : {phase[2:0], phase[3]};
  end

  always_comb begin
    usable = '0;
    for (int u = 0; u < 4; u++) if (phase[u]) usable = candidate[u];
    usable = usable & ~last_chosen;
    for (int c = 0; c < C; c++) chosen[c] = usable[c] && (usable & ahead_column(3'(c))) == '0;
    select         = usable != '0;
    // The end of a gate is selected in the decision unit's turn but has no
    // unit. The reservation follows the chosen context alone, because a gate
    // end chosen beside a ready decision task would hold that unit for good.
    select_unit_on = (chosen & ready_unit_on) != '0;
    select_context = '0;
    for (int c = 0; c < C; c++) if (chosen[c]) select_context = 3'(c);
  end

  function automatic logic [C-1:0] ahead_column(input logic [2:0] c);
    logic [C-1:0] column;
    for (int j = 0; j < C; j++) column[j] = ahead[j][c];
    return column;
  endfunction

  // ==========================================================================
  // Issue pipeline, stages 0 to 5 and the commit
  // ==========================================================================

  logic               p0_valid, p1_valid, p2_valid, p3_valid, p4_valid, p4b_valid, p5_valid;
  logic [2:0]         p0_context, p1_context, p2_context, p3_context, p4_context, p4b_context, p5_context;
  logic [5:0]         p1_step, p2_step, p3_step, p4_step, p4b_step, p5_step;

  // stage 1: the context's own record
  logic [2:0]         p1_iteration;
  logic               p1_ran, p1_rr_positive;
  logic [2:0]         p1_cg;
  logic [4:0]         p1_length [BANKS];
  logic [4:0]         p1_mask_length;
  logic [4:0]         p1_window_shift [2];
  logic [3:0]         p1_a_select;

  // stage 2: decisions and the resolved step
  recipe_t            p2_r;
  logic               p2_trip_a, p2_trip;
  logic [1:0]         p2_window;
  logic [63:0]        p2_a_mask, p2_out_mask, p2_keep;
  logic               p2_region_b_any;
  // Gate ends are at least a lane pass apart, so the masks of the one in the
  // pipeline are held here for its done rather than carried through it.
  logic [63:0]        end_notch_1, end_notch_2, end_band_1, end_band_2, end_keep_1, end_keep_2;
  logic [3:0]         p2_a_bank, p2_b_bank;
  logic [2:0]         p2_iteration, p2_cg;
  logic               p2_ran, p2_rr_positive;
  logic signed [7:0]  p2_exp [BANKS];
  logic [4:0]         p2_length [BANKS];
  logic [4:0]         p2_mask_length;
  logic [17:0]        p2_q_h, p2_q_v;
  logic signed [9:0]  p2_x_h, p2_x_v;
  logic [4:0]         p2_window_shift [2];

  // stage 3: operands
  recipe_t            p3_r;
  logic               p3_trip_a, p3_trip;
  logic [1:0]         p3_window;
  logic [63:0]        p3_a_mask, p3_out_mask, p3_keep;
  logic [3:0]         p3_a_bank, p3_b_bank;
  logic signed [5:0]  p3_a_shift, p3_b_shift, p3_p_shift;
  logic signed [7:0]  p3_a_exp, p3_b_exp, p3_p_exp;
  logic               p3_a_zero, p3_b_zero;
  logic [17:0]        p3_q_h, p3_q_v;
  logic signed [9:0]  p3_x_h, p3_x_v, p3_top;
  logic               p3_continue, p3_skip, p3_ran;
  logic [2:0]         p3_iteration;
  logic [4:0]         p3_window_shift;

  // stage 4: normalized exponents
  recipe_t            p4_r;
  logic               p4_trip_a, p4_trip;
  logic [1:0]         p4_window;
  logic [63:0]        p4_a_mask, p4_out_mask, p4_keep;
  logic [3:0]         p4_a_bank, p4_b_bank;
  logic signed [5:0]  p4_a_shift, p4_b_shift, p4_p_shift;
  logic signed [11:0] p4_a_exp, p4_b_exp, p4_p_exp, p4_top, p4_plain_offset;
  logic               p4_a_zero, p4_b_zero;
  logic [17:0]        p4_q_h, p4_q_v;
  logic [6:0]         p4_row_align_h, p4_row_align_v;
  logic               p4_continue, p4_skip, p4_ran;
  logic [2:0]         p4_iteration;
  logic [4:0]         p4_window_shift;

  // stage 4b: exponent of the scaled block, plain transform
  recipe_t            p4b_r;
  logic               p4b_trip_a, p4b_trip;
  logic [1:0]         p4b_window;
  logic [63:0]        p4b_a_mask, p4b_out_mask, p4b_keep;
  logic [3:0]         p4b_a_bank, p4b_b_bank;
  logic signed [5:0]  p4b_a_shift, p4b_b_shift, p4b_p_shift;
  logic signed [11:0] p4b_a_exp, p4b_b_exp, p4b_p_exp, p4b_plain_exp;
  logic               p4b_a_zero, p4b_b_zero;
  logic [17:0]        p4b_q_h, p4b_q_v;
  logic [6:0]         p4b_row_align_h, p4b_row_align_v;
  logic               p4b_continue, p4b_skip, p4b_ran;
  logic [2:0]         p4b_iteration;
  logic [4:0]         p4b_window_shift;

  // stage 5: merge exponent
  /* verilator lint_off UNUSEDSIGNAL */
  recipe_t            p5_r;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               p5_trip_a, p5_trip;
  logic [1:0]         p5_window;
  logic [63:0]        p5_a_mask, p5_out_mask, p5_keep;
  logic [3:0]         p5_a_bank, p5_b_bank;
  logic signed [5:0]  p5_a_shift, p5_b_shift, p5_p_shift;
  logic signed [11:0] p5_a_exp, p5_b_exp, p5_p_exp, p5_plain_exp, p5_a_next, p5_b_next, p5_out_exp;
  logic signed [11:0] p5_a_less, p5_b_less;      // how far each operand lies below the other
  logic               p5_a_larger;
  logic               p5_issue;
  logic [5:0]         p5_next;
  logic               p5_a_zero, p5_b_zero;
  logic [17:0]        p5_q_h, p5_q_v;
  logic [6:0]         p5_row_align_h, p5_row_align_v;
  logic               p5_ran;
  logic [2:0]         p5_iteration;
  logic [4:0]         p5_window_shift;

  function automatic logic [3:0] resolve(input logic [3:0] bank_code, input logic trip_a);
    case (bank_code)
      SA:      return trip_a ? S2 : S1;
      SB:      return trip_a ? S1 : S2;
      FA:      return trip_a ? F2 : F1;
      default: return bank_code;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst)         view_context <= '0;
    else if (select) view_context <= select_context;
  end

  always_ff @(posedge clk) begin
    // stage 0, the decision unit takes view_context
    p0_valid   <= select && !rst;
    p0_context <= select_context;

    // stage 1
    p1_valid   <= p0_valid && !rst;
    p1_context <= p0_context;
    p1_step    <= pc[p0_context];
    p1_iteration   <= iteration[p0_context];
    p1_ran         <= ran[p0_context];
    p1_rr_positive <= rr_positive[p0_context];
    p1_cg          <= gate_iterations[p0_context];
    for (int b = 0; b < BANKS; b++) begin
      p1_length[b] <= b == int'(TA) ? (ta_cleared[p0_context] ? '0 : length_lane[b]) :
                      b == int'(XB) ? (x_cleared[p0_context] ? '0 : length_vector[b]) :
                      b == int'(RB) ? (r_by_vector[p0_context] ? length_vector[b] : length_lane[b]) :
                      LANE_FILLS[b] ? length_lane[b] : length_vector[b];
    end
    p1_mask_length <= mask_length[p0_context];
    p1_window_shift <= window_shift[p0_context];

    // The a-mask select of the step is decoded here, one-hot by MASK_*, so
    // that the view records from block RAM meet a plain AND-OR in stage 2.
    p1_a_select <= 4'b1 << recipe_of(pc[p0_context]).a_mask;

    // stage 2, the decisions of p1_context arrive in this cycle
    begin
      recipe_t r;
      r = recipe_of(p1_step);
      p2_valid   <= p1_valid && !rst;
      p2_context <= p1_context;
      p2_step    <= p1_step;
      p2_r       <= r;
      p2_trip_a  <= view_trip_a;
      p2_trip    <= r.trip_fixed ? r.trip_value : (view_trip_a ^ r.trip_b);
      p2_window  <= view_window;
      p2_a_bank  <= resolve(r.a_bank, view_trip_a);
      p2_b_bank  <= resolve(r.b_bank, view_trip_a);
      // masks chosen as they arrive, so only those of the step are carried
      p2_a_mask <= {64{p1_a_select[MASK_ALL]}} |
                   {64{p1_a_select[MASK_EARLY]}} & view_early |
                   {64{p1_a_select[MASK_REGION_A]}} & view_region_a |
                   {64{p1_a_select[MASK_REGION_B_FIRST] &&  view_trip_a}} & (view_notch_1 | view_band_1) |
                   {64{p1_a_select[MASK_REGION_B_FIRST] && !view_trip_a}} & (view_notch_2 | view_band_2);
      case (r.out_mask)
        OUT_REGION_A: p2_out_mask <= view_region_a;
        OUT_REGION_B: p2_out_mask <= view_region_b;
        OUT_ALL:      p2_out_mask <= '1;
        default:      p2_out_mask <= '1;
      endcase
      p2_keep         <= view_trip_a ^ r.final_b ? view_keep_2 : view_keep_1;
      p2_region_b_any <= view_region_b != '0;
      if (p1_valid && p1_step == STEP_END) begin
        end_notch_1 <= view_notch_1;
        end_notch_2 <= view_notch_2;
        end_band_1  <= view_band_1;
        end_band_2  <= view_band_2;
        end_keep_1  <= view_keep_1;
        end_keep_2  <= view_keep_2;
      end
      p2_iteration   <= p1_iteration;
      p2_ran         <= p1_ran;
      p2_rr_positive <= p1_rr_positive;
      p2_cg          <= p1_cg;
      // Only the commit of a context writes its exponents and only its ratio
      // its scales, and neither can happen while one of its steps is in the
      // pipeline, so these are read a stage later.
      p2_exp         <= exp_of_bank;
      p2_length      <= p1_length;
      p2_mask_length <= p1_mask_length;
      p2_q_h <= scale_q_h[p1_context];
      p2_q_v <= scale_q_v[p1_context];
      p2_x_h <= scale_x_h[p1_context];
      p2_x_v <= scale_x_v[p1_context];
      p2_window_shift <= p1_window_shift;
    end

    // stage 3, the lengths of the operands are selected before their shifts
    begin
      logic       a_zero, b_zero;
      logic       q_zero_h, q_zero_v;
      logic [4:0] a_length, b_length;
      a_length = p2_r.a_masked ? p2_mask_length : p2_length[p2_a_bank];
      b_length = p2_length[p2_b_bank];
      a_zero   = a_length == '0;
      b_zero   = b_length == '0;
      q_zero_h = p2_q_h == '0;
      q_zero_v = p2_q_v == '0;
      p3_valid   <= p2_valid && !rst;
      p3_context <= p2_context;
      p3_step    <= p2_step;
      p3_r       <= p2_r;
      p3_trip_a  <= p2_trip_a;
      p3_trip    <= p2_trip;
      p3_window  <= p2_window;
      p3_a_bank  <= p2_a_bank;
      p3_b_bank  <= p2_b_bank;
      p3_a_shift <= shift_of(a_length, p2_r.a_top16 && !p2_r.a_masked);
      p3_b_shift <= shift_of(b_length, p2_r.b_top16);
      p3_p_shift <= shift_of(p2_length[PB], 1'b0);
      p3_a_exp   <= p2_exp[p2_a_bank];
      p3_b_exp   <= p2_exp[p2_b_bank];
      p3_p_exp   <= p2_exp[PB];
      p3_a_zero  <= a_zero;
      p3_b_zero  <= b_zero || (p2_r.kind == VECTOR_UPDATE && p2_r.unit == UNIT_VECTOR &&
                                      q_zero_h && q_zero_v);
      p3_a_mask  <= p2_a_mask;
      p3_out_mask <= p2_out_mask;
      p3_keep    <= p2_keep;
      p3_q_h     <= q_zero_h ? '0 : p2_q_h;
      p3_q_v     <= q_zero_v ? '0 : p2_q_v;
      p3_x_h     <= p2_x_h;
      p3_x_v     <= p2_x_v;
      p3_top     <= q_zero_h ? p2_x_v : q_zero_v ? p2_x_h : (p2_x_h > p2_x_v ? p2_x_h : p2_x_v);
      p3_continue <= p2_iteration < p2_cg && p2_region_b_any && p2_rr_positive;
      p3_skip     <= p2_step == 6'd6 && p2_window == WINDOW_BLACKMAN;
      p3_ran      <= p2_ran;
      p3_iteration <= p2_iteration;
      p3_window_shift <= p2_window_shift[p2_trip];
    end

    // stage 4
    begin
      logic signed [11:0] a_exp, b_exp;
      a_exp = 12'(p3_a_exp) - 12'(p3_a_shift);
      b_exp = 12'(p3_b_exp) - 12'(p3_b_shift);
      p4_valid   <= p3_valid && !rst;
      p4_context <= p3_context;
      p4_step    <= p3_step;
      p4_r       <= p3_r;
      p4_trip_a  <= p3_trip_a;
      p4_trip    <= p3_trip;
      p4_window  <= p3_window;
      p4_a_mask  <= p3_a_mask;
      p4_out_mask <= p3_out_mask;
      p4_keep    <= p3_keep;
      p4_a_bank  <= p3_a_bank;
      p4_b_bank  <= p3_b_bank;
      p4_a_shift <= p3_a_shift;
      p4_b_shift <= p3_b_shift;
      p4_p_shift <= p3_p_shift;
      p4_a_exp   <= a_exp;
      p4_b_exp   <= b_exp;
      p4_top     <= 12'(p3_top) + 12'sd18;
      p4_p_exp   <= 12'(p3_p_exp) - 12'(p3_p_shift);
      // A zero block is normalized twice on its way into a plain transform,
      // each time by 16, as the model does.
      p4_plain_offset <= p3_r.inverse ? (p3_a_zero ? -12'sd12 : 12'sd4) : (p3_a_zero ? -12'sd16 : 12'sd0);
      p4_a_zero  <= p3_a_zero;
      p4_b_zero  <= p3_b_zero;
      p4_q_h     <= p3_q_h;
      p4_q_v     <= p3_q_v;
      p4_row_align_h <= p3_q_h == '0 ? '0 : clamp_align(12'(p3_top) - 12'(p3_x_h));
      p4_row_align_v <= p3_q_v == '0 ? '0 : clamp_align(12'(p3_top) - 12'(p3_x_v));
      p4_continue <= p3_continue;
      p4_skip     <= p3_skip;
      p4_ran      <= p3_ran;
      p4_iteration <= p3_iteration;
      p4_window_shift <= p3_window_shift;
    end

    // stage 4b, the scaled block of an update sits 18 + top above the normalized b
    begin
      p4b_valid   <= p4_valid && !rst;
      p4b_context <= p4_context;
      p4b_step <= p4_step;
      p4b_r <= p4_r;
      p4b_trip_a <= p4_trip_a;
      p4b_trip <= p4_trip;
      p4b_window <= p4_window;
      p4b_a_mask <= p4_a_mask;
      p4b_out_mask <= p4_out_mask;
      p4b_keep <= p4_keep;
      p4b_a_bank <= p4_a_bank;
      p4b_b_bank <= p4_b_bank;
      p4b_a_shift <= p4_a_shift;
      p4b_b_shift <= p4_b_shift;
      p4b_p_shift <= p4_p_shift;
      p4b_a_zero <= p4_a_zero;
      p4b_b_zero <= p4_b_zero;
      p4b_q_h <= p4_q_h;
      p4b_q_v <= p4_q_v;
      p4b_row_align_h <= p4_row_align_h;
      p4b_row_align_v <= p4_row_align_v;
      p4b_continue <= p4_continue;
      p4b_skip <= p4_skip;
      p4b_ran <= p4_ran;
      p4b_iteration <= p4_iteration;
      p4b_window_shift <= p4_window_shift;
      p4b_a_exp     <= p4_a_exp;
      p4b_b_exp     <= (p4_r.unit == UNIT_VECTOR && p4_r.kind == VECTOR_UPDATE) ? p4_b_exp + p4_top : p4_b_exp;
      p4b_p_exp     <= p4_p_exp;
      p4b_plain_exp <= p4_a_exp + p4_plain_offset;
    end

    // stage 5
    begin
      p5_valid   <= p4b_valid && !rst;
      p5_context <= p4b_context;
      p5_step    <= p4b_step;
      p5_r       <= p4b_r;
      p5_trip_a  <= p4b_trip_a;
      p5_trip    <= p4b_trip;
      p5_window  <= p4b_window;
      p5_a_mask  <= p4b_a_mask;
      p5_out_mask <= p4b_out_mask;
      p5_keep    <= p4b_keep;
      p5_a_bank  <= p4b_a_bank;
      p5_b_bank  <= p4b_b_bank;
      p5_a_shift <= p4b_a_shift;
      p5_b_shift <= p4b_b_shift;
      p5_p_shift <= p4b_p_shift;
      p5_a_exp   <= p4b_a_exp;
      p5_b_exp   <= p4b_b_exp;
      p5_p_exp   <= p4b_p_exp;
      p5_plain_exp <= p4b_plain_exp;
      // branches: window not Blackman, iterations, step 31 only after an iteration
      if (p4b_step == 6'd6 && p4b_skip) begin
        p5_issue <= 1'b0;
        p5_next  <= 6'd10;
      end else if (p4b_step == 6'd23 && !p4b_continue) begin
        p5_issue <= 1'b0;
        p5_next  <= p4b_ran ? 6'd31 : 6'd32;
      end else begin
        p5_issue <= p4b_r.unit_on;
        p5_next  <= next_of(p4b_step);
      end
      p5_a_larger <= p4b_a_exp >= p4b_b_exp;
      p5_a_next   <= p4b_a_exp + 12'sd1;
      p5_b_next   <= p4b_b_exp + 12'sd1;
      p5_a_less   <= p4b_b_exp - p4b_a_exp;
      p5_b_less   <= p4b_a_exp - p4b_b_exp;
      p5_a_zero  <= p4b_a_zero;
      p5_b_zero  <= p4b_b_zero;
      p5_q_h     <= p4b_q_h;
      p5_q_v     <= p4b_q_v;
      p5_row_align_h <= p4b_row_align_h;
      p5_row_align_v <= p4b_row_align_v;
      p5_ran      <= p4b_ran;
      p5_iteration <= p4b_iteration;
      p5_window_shift <= p4b_window_shift;
    end
  end

  // ==========================================================================
  // Commit: unit register, context update
  // ==========================================================================

  logic        commit, commit_issue;
  logic [2:0]  commit_context;
  logic [5:0]  commit_next;
  logic        commit_end;
  logic        merge_only;
  logic [6:0]  a_align, b_align;

  assign commit         = p5_valid;
  assign commit_context = p5_context;
  assign commit_end     = p5_step == STEP_END;
  assign merge_only     = p5_a_zero || p5_b_zero;
  assign a_align        = merge_only ? '0 : p5_a_larger ? 7'd1 : align_after(p5_a_less);
  assign b_align        = merge_only ? '0 : p5_a_larger ? align_after(p5_b_less) : 7'd1;

  // alignment to one above the larger exponent
  function automatic logic [6:0] align_after(input logic signed [11:0] below);
    return below > 12'sd126 ? 7'd127 : below[6:0] + 7'd1;
  endfunction

  always_comb begin
    if (p5_r.unit == UNIT_VECTOR && p5_r.kind == VECTOR_WINDOW)
      p5_out_exp = -$signed(12'(p5_window_shift));
    else if (p5_r.merge)
      p5_out_exp = p5_b_zero ? p5_a_exp : p5_a_zero ? p5_b_exp : p5_a_larger ? p5_a_next : p5_b_next;
    else if (p5_r.unit == UNIT_LANE && p5_r.kind == LANE_PLAIN)
      p5_out_exp = p5_plain_exp;
    else if (p5_r.unit == UNIT_LANE && p5_r.kind == LANE_ROTATE)
      p5_out_exp = p5_b_exp;
    else
      p5_out_exp = p5_a_exp;
  end

  assign commit_issue = p5_issue;
  assign commit_next  = p5_next;

  // unit registers
  logic             lane_held, vector_held, decide_held;
  logic [BANKS-1:0] lane_reads, vector_reads;
  logic             lane_load, lane_held_next, dot_busy_next;
  logic [BANKS-1:0] commit_reads, lane_reads_next, read_busy_next;
  logic             vector_load, vector_held_next;
  logic [BANKS-1:0] vector_reads_next, vector_writes_next;
  logic [2:0]       decide_kind;

  logic             lane_take, vector_take, task_take;
  logic [BANKS-1:0] read_busy, write_busy, write_busy_next, read_held, write_held;
  logic [7:0]       dot_left, dot_older;
  logic             dot_busy;
  logic             dot_left_above, dot_left_open, dot_older_above;

  // lane fifo, passes complete in order
  logic [2:0]  lane_fifo_context [4];
  logic [5:0]  lane_fifo_step [4];
  logic        lane_fifo_write_on [4];
  logic [3:0]  lane_fifo_bank [4];
  logic [1:0]  lane_fifo_in, lane_fifo_out;
  logic [2:0]  vector_fifo_context [4];
  logic [5:0]  vector_fifo_step [4];
  logic [1:0]  vector_fifo_in, vector_fifo_out;
  logic [5:0]  lane_step, vector_step;
  logic [2:0]  ratio_context;
  logic [BANKS-1:0] vector_writes;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_held   <= 1'b0;
      vector_held <= 1'b0;
      decide_held <= 1'b0;
      ratio_start <= 1'b0;
    end else begin
      ratio_start <= 1'b0;
      if (lane_take)   lane_held   <= 1'b0;
      if (vector_take) vector_held <= 1'b0;
      if (task_take)   decide_held <= 1'b0;

      if (commit && commit_issue) begin
        case (p5_r.unit)
          UNIT_LANE: begin
            lane_held          <= 1'b1;
            lane_step          <= p5_step;
            lane_context       <= p5_context;
            lane_kind          <= p5_r.kind;
            lane_inverse       <= p5_r.inverse;
            lane_trip          <= p5_trip;
            lane_length_m1     <= gate_length_m1[p5_context];
            lane_a_bank        <= p5_a_bank;
            lane_a_shift       <= p5_a_shift;
            lane_a_mask        <= p5_a_mask;
            lane_a_live        <= p5_r.a_live;
            lane_a_zero        <= p5_r.merge && p5_a_zero;
            lane_b_bank        <= p5_b_bank;
            lane_b_shift       <= p5_b_shift;
            lane_b_zero        <= p5_r.merge && p5_b_zero;
            lane_a_align       <= p5_r.merge ? a_align : '0;
            lane_b_align       <= p5_r.merge ? b_align : '0;
            lane_out_mask      <= p5_out_mask;
            lane_write_on      <= p5_r.write_on;
            lane_write_bank    <= p5_r.write_bank;
            lane_power_on      <= p5_r.power_on;
            lane_power_row     <= p5_r.power_row;
            lane_dot_on        <= p5_r.dot_on;
            lane_dot_bank      <= PB;
            lane_dot_shift     <= p5_p_shift;
            lane_final_on      <= p5_r.final_on;
            lane_final_trip    <= p5_trip;
            lane_final_keep    <= p5_keep;
            {lane_final_noise_h, lane_final_noise_v} <= final_noise[trip_of_a[p5_context] ^ p5_r.final_b];
            lane_tag           <= gate_tag[p5_context];
            lane_reads         <= commit_reads;
          end
          UNIT_VECTOR: begin
            vector_held         <= 1'b1;
            vector_step         <= p5_step;
            vector_context      <= p5_context;
            vector_kind         <= p5_r.kind;
            vector_trip         <= p5_trip;
            vector_gate_bank    <= gate_bank[p5_context];
            vector_window       <= (p5_step == 6'd1 || p5_step == 6'd2) ? WINDOW_BLACKMAN : p5_window;
            vector_length_m1    <= gate_length_m1[p5_context];
            vector_window_shift <= p5_window_shift;
            vector_a_bank       <= p5_a_bank;
            vector_a_shift      <= p5_r.kind == VECTOR_PEAK ? 6'sd0 : p5_a_shift;
            vector_a_zero       <= p5_r.merge && p5_a_zero;
            vector_b_bank       <= p5_b_bank;
            vector_b_shift      <= p5_b_shift;
            vector_scale_h      <= p5_q_h;
            vector_scale_v      <= p5_q_v;
            vector_row_align_h  <= p5_row_align_h;
            vector_row_align_v  <= p5_row_align_v;
            vector_b_zero       <= p5_r.merge && p5_b_zero;
            vector_a_align      <= p5_r.merge ? a_align : '0;
            vector_b_align      <= p5_r.merge ? b_align : '0;
            vector_subtract     <= p5_r.subtract;
            vector_mask         <= p5_a_mask;
            vector_dot_on       <= p5_r.dot_on;
            vector_write_bank   <= p5_r.write_bank;
            vector_writes       <= p5_r.write_on ? BANKS'(1) << p5_r.write_bank : '0;
            vector_reads        <= ((p5_r.a_on ? BANKS'(1) << p5_a_bank : '0) |
                                    (p5_r.b_on ? BANKS'(1) << p5_b_bank : '0));
          end
          UNIT_RATIO: begin
            ratio_start   <= 1'b1;
            ratio_context <= p5_context;
            if (p5_r.beta) begin
              {ratio_numerator_h, ratio_numerator_v}     <= dot_latest;
              ratio_numerator_exponent                   <= other_exp[p5_context];
              {ratio_denominator_h, ratio_denominator_v} <= dot_earlier;
              ratio_denominator_exponent                 <= rr_exp[p5_context];
            end else begin
              {ratio_numerator_h, ratio_numerator_v}     <= dot_latest;
              ratio_numerator_exponent                   <= rr_exp[p5_context];
              {ratio_denominator_h, ratio_denominator_v} <= dot_lane;
              ratio_denominator_exponent                 <= other_exp[p5_context];
            end
          end
          default: begin
            decide_held     <= 1'b1;
            decide_kind     <= p5_r.task_kind;
            task_context    <= p5_context;
            task_kind       <= p5_r.task_kind;
            task_energy_q16 <= window_energy[p5_context];
            task_trip       <= p5_trip_a ^ p5_r.final_b;
            case (p5_r.task_kind)
              TASK_PROBE:  {task_exponent, task_exponent_2} <= {exp_of_row[0], exp_of_row[1]};
              TASK_TRIP_A: {task_exponent, task_exponent_2} <= p5_trip_a ? {exp_of_row[1], exp_of_row[0]}
                                                                         : {exp_of_row[0], exp_of_row[1]};
              TASK_TRIP_B: {task_exponent, task_exponent_2} <= {exp_of_row[2], 8'd0};
              TASK_BAND_A: {task_exponent, task_exponent_2} <= {exp_of_row[3], 8'd0};
              default:     {task_exponent, task_exponent_2} <= {p5_out_exp[7:0], 8'd0};
            endcase
          end
        endcase
      end
    end
  end

  assign task_valid = decide_held;

  // the settings leave the block RAM's read register with the task
  always_ff @(posedge clk) begin
    if (!rst && allocate) gate_settings[allocate_context] <= settings;
    if (!rst && commit && commit_issue && p5_r.unit == UNIT_DECIDE) task_settings <= gate_settings[p5_context];
  end
  assign task_take  = task_valid && task_ready;

  // A step in a register waits for its banks. A vector pass also waits
  // while the lane register holds a pass that reads one of its banks, and
  // while a lane pass writing its bank may still be writing. The lane reads
  // P for its dot product from WRITE_DELAY - 8 to WRITE_DELAY + 55 cycles
  // after the take, so a read of P waits unless it ends before that.
  // The lane's take forms its first read address in the same cycle, and the
  // vector unit's take feeds the lane's bank flags, so both issue valids
  // leave a register. They are formed from the next state of the unit
  // registers and of the bank flags.
  assign commit_reads    = (p5_r.a_on ? BANKS'(1) << p5_a_bank : '0) | (p5_r.b_on ? BANKS'(1) << p5_b_bank : '0);
  assign lane_load       = commit && commit_issue && p5_r.unit == UNIT_LANE;
  assign lane_held_next  = !rst && (lane_load || (lane_held && !lane_take));
  assign lane_reads_next = lane_load ? commit_reads : lane_reads;

  assign vector_load         = commit && commit_issue && p5_r.unit == UNIT_VECTOR;
  assign vector_held_next    = !rst && (vector_load || (vector_held && !vector_take));
  assign vector_reads_next   = vector_load ? commit_reads : vector_reads;
  assign vector_writes_next  = vector_load ? (p5_r.write_on ? BANKS'(1) << p5_r.write_bank : '0) : vector_writes;

  always_ff @(posedge clk) begin
    lane_issue_valid   <= lane_held_next && (lane_reads_next & read_busy_next) == '0 &&
                          !(lane_reads_next[PB] && dot_busy_next);
    vector_issue_valid <= vector_held_next && (vector_reads_next & read_busy_next) == '0 &&
                          !(vector_reads_next[PB] && dot_busy_next) &&
                          !(lane_held_next && (lane_reads_next & vector_reads_next) != '0) &&
                          (vector_writes_next & write_busy_next) == '0;
  end
  assign lane_take   = lane_issue_valid && lane_issue_ready;
  assign vector_take = vector_issue_valid && vector_issue_ready;

  // ==========================================================================
  // Unit and bank occupancy
  // ==========================================================================

  // A bank is held by the recent takes that read or write it. The lane and
  // the vector unit take at most once in TAKE_GAP cycles, so a few records
  // of their last takes, each with the cycles its hold has left, cover
  // every hold.
  localparam int TAKE_GAP      = 64;
  localparam int READ_RECORDS  = (READ_HOLD + TAKE_GAP - 1) / TAKE_GAP;
  localparam int WRITE_RECORDS = (WRITE_HOLD + TAKE_GAP - 1) / TAKE_GAP;

  logic [BANKS-1:0] lane_read_set [READ_RECORDS], vector_read_set [READ_RECORDS];
  logic [BANKS-1:0] lane_write_set [WRITE_RECORDS];
  logic [6:0]       lane_read_left [READ_RECORDS], vector_read_left [READ_RECORDS];
  logic [7:0]       lane_write_left [WRITE_RECORDS];

  // the busy flags are registered with the records, as they will read
  always_comb begin
    read_held  = '0;
    write_held = '0;
    for (int i = 0; i < READ_RECORDS; i++) begin
      if (lane_read_left[i] > 7'd1)   read_held |= lane_read_set[i];
      if (vector_read_left[i] > 7'd1) read_held |= vector_read_set[i];
    end
    for (int i = 0; i < WRITE_RECORDS; i++)
      if (lane_write_left[i] > 8'd1) write_held |= lane_write_set[i];
    read_busy_next  = (lane_take ? lane_reads : '0) | (vector_take ? vector_reads : '0) | read_held;
    write_busy_next = (lane_take && lane_write_on ? BANKS'(1) << lane_write_bank : '0) | write_held;
    if (lane_take && lane_dot_on)
      dot_busy_next = dot_left_above || DOT_LEFT <= DOT_OPEN;
    else
      dot_busy_next = dot_left_open || dot_older_above;
  end

  // The compares of the dot counters are registered with them, one count
  // ahead, to keep them off the path from the take to lane_issue_valid.
  localparam logic [7:0] DOT_START = 8'(DOT_LEFT);
  localparam logic       DOT_START_ABOVE = DOT_START > 8'd1;
  localparam logic       DOT_START_OPEN  = DOT_START > 8'd1 && DOT_START - 8'd1 <= 8'(DOT_OPEN);


  always_ff @(posedge clk) begin
    if (rst) begin
      reserved       <= '0;
      lane_left      <= '0;
      vector_left    <= '0;
      ratio_running  <= 1'b0;
      decide_running <= 1'b0;
      for (int i = 0; i < READ_RECORDS; i++) begin
        lane_read_left[i]   <= '0;
        vector_read_left[i] <= '0;
      end
      for (int i = 0; i < WRITE_RECORDS; i++) lane_write_left[i] <= '0;
      dot_left   <= '0;
      dot_older  <= '0;
      dot_left_above  <= 1'b0;
      dot_left_open   <= 1'b0;
      dot_older_above <= 1'b0;
      read_busy  <= '0;
      write_busy <= '0;
      dot_busy   <= 1'b0;
    end else begin
      if (select_unit_on) reserved <= reserved | phase;
      if (lane_take)   reserved[UNIT_LANE]   <= 1'b0;
      if (vector_take) reserved[UNIT_VECTOR] <= 1'b0;
      if (task_take)   reserved[UNIT_DECIDE] <= 1'b0;
      if (ratio_start) reserved[UNIT_RATIO]  <= 1'b0;
      if (commit && p5_r.unit_on && !commit_issue) reserved[p5_r.unit] <= 1'b0;

      lane_left   <= lane_take ? 7'd64 : lane_left - 7'(lane_left != '0);
      vector_left <= vector_take ? 7'd64 : vector_left - 7'(vector_left != '0);
      if (ratio_start)        ratio_running <= 1'b1;
      else if (ratio_done)    ratio_running <= 1'b0;
      if (task_take)          decide_running <= 1'b1;
      else if (decision_done) decide_running <= 1'b0;

      read_busy  <= read_busy_next;
      write_busy <= write_busy_next;

      // records age every cycle and move down at a take of their unit
      for (int i = 0; i < READ_RECORDS; i++) begin
        lane_read_left[i]   <= lane_read_left[i] - 7'(lane_read_left[i] != '0);
        vector_read_left[i] <= vector_read_left[i] - 7'(vector_read_left[i] != '0);
      end
      for (int i = 0; i < WRITE_RECORDS; i++)
        lane_write_left[i] <= lane_write_left[i] - 8'(lane_write_left[i] != '0);
      if (lane_take) begin
        for (int i = 1; i < READ_RECORDS; i++) begin
          lane_read_set[i]  <= lane_read_set[i - 1];
          lane_read_left[i] <= lane_read_left[i - 1] - 7'(lane_read_left[i - 1] != '0);
        end
        for (int i = 1; i < WRITE_RECORDS; i++) begin
          lane_write_set[i]  <= lane_write_set[i - 1];
          lane_write_left[i] <= lane_write_left[i - 1] - 8'(lane_write_left[i - 1] != '0);
        end
        lane_read_set[0]   <= lane_reads;
        lane_read_left[0]  <= 7'(READ_HOLD);
        lane_write_set[0]  <= lane_write_on ? BANKS'(1) << lane_write_bank : '0;
        lane_write_left[0] <= 8'(WRITE_HOLD);
      end
      if (vector_take) begin
        for (int i = 1; i < READ_RECORDS; i++) begin
          vector_read_set[i]  <= vector_read_set[i - 1];
          vector_read_left[i] <= vector_read_left[i - 1] - 7'(vector_read_left[i - 1] != '0);
        end
        vector_read_set[0]  <= vector_reads;
        vector_read_left[0] <= 7'(READ_HOLD);
      end
      // A new dot product leaves the reads of the one before still to come,
      // so those are counted on their own and close P until they end.
      dot_busy <= dot_busy_next;
      if (lane_take && lane_dot_on) begin
        dot_left        <= DOT_START;
        dot_older       <= dot_left > 8'd1 ? dot_left - 8'd1 : '0;
        dot_left_above  <= DOT_START_ABOVE;
        dot_left_open   <= DOT_START_OPEN;
        dot_older_above <= dot_left > 8'd2;
      end else begin
        if (dot_left != '0)  dot_left  <= dot_left - 8'd1;
        if (dot_older != '0) dot_older <= dot_older - 8'd1;
        dot_left_above  <= dot_left > 8'd2;
        dot_left_open   <= dot_left > 8'd2 && dot_left - 8'd2 <= 8'(DOT_OPEN);
        dot_older_above <= dot_older > 8'd2;
      end
    end
  end


`ifndef SYNTHESIS
  // vector issue valid against its expression in the unit and bank registers
  always_ff @(posedge clk)
    if (!rst && vector_issue_valid !== (vector_held && (vector_reads & read_busy) == '0 &&
                                        !(vector_reads[PB] && dot_busy) &&
                                        !(lane_held && (lane_reads & vector_reads) != '0) &&
                                        (vector_writes & write_busy) == '0))
      $error("vector issue valid %b disagrees with the unit and bank registers", vector_issue_valid);

  // stage 2 a-mask against the choice by the step's recipe
  logic [63:0] p2_a_mask_recipe;

  always_ff @(posedge clk)
    case (recipe_of(p1_step).a_mask)
      MASK_EARLY:          p2_a_mask_recipe <= view_early;
      MASK_REGION_B_FIRST: p2_a_mask_recipe <= view_trip_a ? (view_notch_1 | view_band_1) : (view_notch_2 | view_band_2);
      MASK_REGION_A:       p2_a_mask_recipe <= view_region_a;
      MASK_ALL:            p2_a_mask_recipe <= '1;
    endcase

  always_ff @(posedge clk)
    if (!rst && p2_valid && p2_a_mask !== p2_a_mask_recipe)
      $error("stage 2 a-mask %h of step %0d differs from its recipe's %h", p2_a_mask, p2_step, p2_a_mask_recipe);

  // dot flags against the counters
  always_ff @(posedge clk)
    if (!rst && (dot_left_above !== (dot_left > 8'd1) ||
                 dot_left_open !== (dot_left > 8'd1 && dot_left - 8'd1 <= 8'(DOT_OPEN)) ||
                 dot_older_above !== (dot_older > 8'd1)))
      $error("dot flags %b%b%b disagree with dot_left %0d and dot_older %0d",
             dot_left_above, dot_left_open, dot_older_above, dot_left, dot_older);

  // reservation watchdog
  // A reservation ends within 8 cycles of its select, in the unit register
  // or, for the ratio unit and a skipped step, at the commit.
  logic [3:0] holding;
  logic [4:0] reserved_idle [4];
  string      unit_name [4] = '{"lane", "vector", "ratio", "decision"};

  assign holding = {decide_held, 1'b0, vector_held, lane_held};

  // the settings RAM has no collision logic
  always_ff @(posedge clk)
    if (!rst && allocate && commit && commit_issue && p5_r.unit == UNIT_DECIDE && allocate_context == p5_context)
      $error("settings of context %0d written in the cycle they are read", allocate_context);

  // The settings are copied at the allocation, two cycles after the start,
  // so they must still hold the start's value then.
  logic [351:0] settings_at_start;

  always_ff @(posedge clk) begin
    if (start) settings_at_start <= settings;
    if (!rst && allocate && settings !== settings_at_start)
      $error("settings changed between the start and the allocation of context %0d", allocate_context);
  end

  // the bank records rely on the gap between two takes of a unit
  always_ff @(posedge clk) begin
    if (!rst && lane_take && lane_left > 7'd1)
      $error("lane taken %0d cycles after its last take", 65 - int'(lane_left));
    if (!rst && vector_take && vector_left > 7'd1)
      $error("vector unit taken %0d cycles after its last take", 65 - int'(vector_left));
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      reserved_idle[u] <= rst || !reserved[u] || holding[u] ? '0 : reserved_idle[u] + 5'd1;
      if (reserved_idle[u] == 5'd16) begin
        for (int c = 0; c < C; c++)
          if (active[c] && recipe_of(pc[c]).unit_on && recipe_of(pc[c]).unit == 2'(u))
            $display("sequencer: context %0d (tag %0d) waits at step %0d for the %s unit", c, gate_tag[c], pc[c],
                     unit_name[u]);
        $error("%s unit reserved for 16 cycles with no step on its way", unit_name[u]);
      end
    end
  end
`endif

  // completion order
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_fifo_in    <= '0;
      lane_fifo_out   <= '0;
      vector_fifo_in  <= '0;
      vector_fifo_out <= '0;
    end else begin
      if (lane_take) begin
        lane_fifo_context[lane_fifo_in]  <= lane_context;
        lane_fifo_step[lane_fifo_in]     <= lane_step;
        lane_fifo_write_on[lane_fifo_in] <= lane_write_on;
        lane_fifo_bank[lane_fifo_in]     <= lane_write_bank;
        lane_fifo_in <= lane_fifo_in + 2'd1;
      end
      if (lane_done) lane_fifo_out <= lane_fifo_out + 2'd1;
      if (vector_take) begin
        vector_fifo_context[vector_fifo_in] <= vector_context;
        vector_fifo_step[vector_fifo_in]    <= vector_step;
        vector_fifo_in <= vector_fifo_in + 2'd1;
      end
      if (vector_done) vector_fifo_out <= vector_fifo_out + 2'd1;
    end
  end

  // ==========================================================================
  // Context records: start, commit and completions
  // ==========================================================================

  logic [2:0]  lane_done_slot, vector_done_slot;
  logic [5:0]  lane_done_step, vector_done_step;
  logic        lane_done_write;
  logic [3:0]  lane_done_bank;
  logic               dot_later;
  logic [2:0]         dot_context;
  logic signed [11:0] dot_base, dot_out;

  assign lane_done_slot   = lane_fifo_context[lane_fifo_out];
  assign lane_done_step   = lane_fifo_step[lane_fifo_out];
  assign lane_done_write  = lane_fifo_write_on[lane_fifo_out];
  assign lane_done_bank   = lane_fifo_bank[lane_fifo_out];
  assign vector_done_slot = vector_fifo_context[vector_fifo_out];
  assign vector_done_step = vector_fifo_step[vector_fifo_out];

  // Completions are registered once before they reach the context records.
  logic               lane_end, vector_end, ratio_end, decision_end;
  logic [2:0]         lane_end_slot, vector_end_slot, ratio_end_slot, decision_end_slot;
  logic [5:0]         lane_end_step, vector_end_step;
  logic               lane_end_write, lane_end_positive, vector_end_positive, decision_end_final;
  logic [3:0]         lane_end_bank;
  logic [4:0]         lane_end_length, vector_end_length;
  logic signed [47:0] lane_end_dot_h, lane_end_dot_v, vector_end_dot_h, vector_end_dot_v;
  logic [23:0]        vector_end_energy, vector_end_lag;
  logic [17:0]        ratio_end_q_h, ratio_end_q_v;
  logic signed [9:0]  ratio_end_x_h, ratio_end_x_v;
  logic [47:0]        decision_end_noise_h, decision_end_noise_v;

  always_ff @(posedge clk) begin
    lane_end             <= lane_done && !rst;
    lane_end_slot        <= lane_done_slot;
    lane_end_step        <= lane_done_step;
    lane_end_write       <= lane_done_write;
    lane_end_bank        <= lane_done_bank;
    lane_end_length      <= lane_done_length;
    lane_end_dot_h       <= lane_done_dot_h;
    lane_end_dot_v       <= lane_done_dot_v;
    lane_end_positive    <= lane_done_dot_h > 0 || lane_done_dot_v > 0;
    vector_end           <= vector_done && !rst;
    vector_end_slot      <= vector_done_slot;
    vector_end_step      <= vector_done_step;
    vector_end_length    <= vector_done_length;
    vector_end_dot_h     <= vector_done_dot_h;
    vector_end_dot_v     <= vector_done_dot_v;
    vector_end_positive  <= vector_done_dot_h > 0 || vector_done_dot_v > 0;
    vector_end_energy    <= vector_done_energy_q16;
    vector_end_lag       <= vector_done_lag_q16;
    ratio_end            <= ratio_done && !rst;
    ratio_end_slot       <= ratio_context;
    ratio_end_q_h        <= ratio_q_h;
    ratio_end_q_v        <= ratio_q_v;
    ratio_end_x_h        <= ratio_x_h;
    ratio_end_x_v        <= ratio_x_v;
    decision_end         <= decision_done && !rst;
    decision_end_slot    <= decision_done_context;
    decision_end_final   <= decide_kind == TASK_FINAL;
    decision_end_noise_h <= view_noise_h;
    decision_end_noise_v <= view_noise_v;
  end

  // the exponent of <P, Q> is formed a cycle after the issue of step 26
  always_ff @(posedge clk) begin
    dot_later   <= !rst && commit && commit_issue && p5_step == 6'd26;
    dot_context <= commit_context;
    dot_base    <= p5_p_exp;
    dot_out     <= p5_out_exp;
  end

  // ==========================================================================
  // Exponent and final tables
  // ==========================================================================

  // Every record below is written by the commit or by one completion, one
  // word at a time, so each has a table of its own in distributed RAM. The
  // exponent of X is cleared at the issue of step 22 and that of TA at a
  // skipped step 23.
  for (genvar b = 0; b < BANKS; b++) begin : g_exp
    logic signed [7:0] exps [C];
    logic              cleared, written;
    assign cleared = (b == int'(XB) && p5_step == 6'd22) ||
                     (b == int'(TA) && p5_step == 6'd23 && !commit_issue && !p5_ran);
    assign written = commit_issue && p5_r.write_on && p5_r.write_bank == 4'(b);
    always_ff @(posedge clk)
      if (!rst && commit && (written || cleared)) exps[commit_context] <= cleared ? '0 : p5_out_exp[7:0];
    assign exp_of_bank[b] = exps[p1_context];
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic signed [7:0] exps [C];
    always_ff @(posedge clk)
      if (!rst && commit && commit_issue && p5_r.power_on && p5_r.power_row == 2'(row))
        exps[commit_context] <= p5_out_exp[7:0];
    assign exp_of_row[row] = exps[p5_context];
  end

  // The final records are kept by trip, not as A and B, so the gate's end
  // reads them without a swap. Trip A no longer changes after BAND_A, and
  // the lane finds A's record through the trip of A at step 32. The noise
  // sits in block RAM and is read in stage 5 for the commit, because no
  // FINAL task of a context runs while one of its steps is in the pipeline.
  for (genvar trip = 0; trip < 2; trip++) begin : g_final
    logic signed [7:0] exps [C];
    (* ram_style = "block", no_rw_check *) logic [95:0] noises [C];
    logic [95:0]       noise;
    always_ff @(posedge clk) begin
      if (!rst && commit && (p5_step == 6'd32 || p5_step == 6'd36) && (p5_trip_a ^ p5_r.final_b) == 1'(trip))
        exps[commit_context] <= p5_out_exp[7:0];
      if (!rst && decision_end && decision_end_final && final_task_trip[decision_end_slot] == 1'(trip))
        noises[decision_end_slot] <= {decision_end_noise_h, decision_end_noise_v};
      noise <= noises[p4b_context];
    end
    assign final_exp[trip]   = exps[p5_context];
    assign final_noise[trip] = noise;
  end

  // ==========================================================================
  // Slot lengths
  // ==========================================================================

  // Each bank keeps the lengths of its slots in a table of its own, written
  // by the unit that fills the bank, so the tables sit in distributed RAM.
  // R is filled by both units and has a table for each, with a flag naming
  // the later writer. The issue of step 22 clears the length of X and a
  // skipped step 23 that of TA, by a flag that the next write takes back.
  logic [BANKS-1:0] vector_end_fills;

  always_comb begin
    vector_end_fills = '0;
    case (vector_end_step)
      6'd1, 6'd6:         vector_end_fills[S1] = 1'b1;
      6'd2, 6'd7:         vector_end_fills[S2] = 1'b1;
      6'd22, STEP_UPDATE: vector_end_fills[PB] = 1'b1;
      6'd28:              vector_end_fills[XB] = 1'b1;
      6'd29:              vector_end_fills[RB] = 1'b1;
      default: ;
    endcase
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_length
    if (LANE_FILLS[b]) begin : g_lane
      logic [4:0] lengths [C];
      always_ff @(posedge clk)
        if (!rst && lane_end && lane_end_write && lane_end_bank == 4'(b)) lengths[lane_end_slot] <= lane_end_length;
      assign length_lane[b] = lengths[p0_context];
    end else begin : g_no_lane
      assign length_lane[b] = '0;
    end
    if (VECTOR_FILLS[b]) begin : g_vector
      logic [4:0] lengths [C];
      always_ff @(posedge clk)
        if (!rst && vector_end && vector_end_fills[b]) lengths[vector_end_slot] <= vector_end_length;
      assign length_vector[b] = lengths[p0_context];
    end else begin : g_no_vector
      assign length_vector[b] = '0;
    end
  end

  // the flags keep the order of the record updates: lane, vector, commit
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (lane_end && lane_end_write && lane_end_bank == TA) ta_cleared[lane_end_slot] <= 1'b0;
      if (lane_end && lane_end_write && lane_end_bank == RB) r_by_vector[lane_end_slot] <= 1'b0;
      if (vector_end && vector_end_fills[XB]) x_cleared[vector_end_slot] <= 1'b0;
      if (vector_end && vector_end_fills[RB]) r_by_vector[vector_end_slot] <= 1'b1;
      if (commit && p5_step == 6'd22) x_cleared[commit_context] <= 1'b1;
      if (commit && p5_step == 6'd23 && !commit_issue && !p5_ran) ta_cleared[commit_context] <= 1'b1;
    end
  end

  // ==========================================================================
  // Dot products of the separation
  // ==========================================================================

  // The lane's <P, Q> of step 26 has a table of its own. The vector unit's
  // <R, R> of steps 22 and 29 go to two rows a context in turn, so the
  // latest is rr before step 29 and the other operand of beta after it, and
  // the earlier row is rr of beta. Each table then has one writer and sits
  // in block RAM, read in stage 5 for the commit of a ratio. Step 27 waits
  // for every earlier step and step 30 for the R of step 29, so no dot of
  // the context is written meanwhile.
  (* ram_style = "block", no_rw_check *) logic [95:0] lane_dot [C];
  (* ram_style = "block", no_rw_check *) logic [95:0] vector_dot [2 * C];
  logic [C-1:0] dot_row;                      // row of the next vector dot

  always_ff @(posedge clk) begin
    if (lane_end && lane_end_step == 6'd26) lane_dot[lane_end_slot] <= {lane_end_dot_h, lane_end_dot_v};
    if (vector_end && (vector_end_step == 6'd22 || vector_end_step == 6'd29))
      vector_dot[{vector_end_slot, dot_row[vector_end_slot]}] <= {vector_end_dot_h, vector_end_dot_v};
    dot_latest  <= vector_dot[{p4b_context, !dot_row[p4b_context]}];
    dot_earlier <= vector_dot[{p4b_context, dot_row[p4b_context]}];
    dot_lane    <= lane_dot[p4b_context];
  end

  always_ff @(posedge clk) begin
    if (rst)
      dot_row <= '0;
    else if (vector_end && (vector_end_step == 6'd22 || vector_end_step == 6'd29))
      dot_row[vector_end_slot] <= !dot_row[vector_end_slot];
  end

`ifndef SYNTHESIS
  // The block RAMs are read in stage 4b and taken at the commit. A ratio
  // takes the latest vector dot with the earlier one (beta) or with the
  // lane's, and a vector dot is written over the earlier row. The lane
  // takes one trip's final noise for a final pass, the gate's end both.
  logic       dot_lane_hit, dot_earlier_hit;
  logic [1:0] noise_hit;

  always_ff @(posedge clk) begin
    dot_lane_hit    <= lane_end && lane_end_step == 6'd26 && lane_end_slot == p4b_context;
    dot_earlier_hit <= vector_end && (vector_end_step == 6'd22 || vector_end_step == 6'd29) &&
                       vector_end_slot == p4b_context;
    for (int trip = 0; trip < 2; trip++)
      noise_hit[trip] <= decision_end && decision_end_final && final_task_trip[decision_end_slot] == 1'(trip) &&
                         decision_end_slot == p4b_context;

    if (!rst && commit && commit_issue && p5_r.unit == UNIT_RATIO && (p5_r.beta ? dot_earlier_hit : dot_lane_hit))
      $error("dot product of context %0d written in the cycle its ratio reads it", p5_context);
    if (!rst && commit && ((commit_issue && p5_r.unit == UNIT_LANE && p5_r.final_on &&
                            noise_hit[trip_of_a[p5_context] ^ p5_r.final_b]) || (commit_end && noise_hit != '0)))
      $error("final noise of context %0d written in the cycle its step reads it", p5_context);
  end
`endif

  // the completion fifos name the context, so the units' own context fields go unused
  logic unused_done_context;
  assign unused_done_context = ^{lane_done_context, vector_done_context, header_read_data[33:16]};

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= '0;
      in_flight <= '0;
      for (int c = 0; c < C; c++) begin
        lane_count[c]   <= '0;
        vector_count[c] <= '0;
        ratio_busy[c]   <= 1'b0;
        decide_busy[c]  <= 1'b0;
        pending[c]      <= '0;
        older[c]        <= '0;
      end
    end else begin
      in_flight <= in_flight | chosen;

      // new gate
      if (allocate) begin
        active[allocate_context]         <= 1'b1;
        gate_tag[allocate_context]       <= start_tag;
        gate_length_m1[allocate_context] <= start_length_m1;
        gate_bank[allocate_context]      <= start_bank;
        gate_iterations[allocate_context] <= settings[4 * 32 + 16 +: 3];
        window_shift[allocate_context]   <= start_shift;
        pc[allocate_context]             <= STEP_FIRST;
        next_step[allocate_context]      <= step_of(STEP_FIRST);
        pending[allocate_context]        <= '0;
        for (int j = 0; j < C; j++) begin
          older[j][allocate_context] <= 3'(j) != allocate_context;
          older[allocate_context][j] <= 1'b0;
        end
      end

      // completions
      if (lane_end) begin
        if (lane_end_write) begin
          pending[lane_end_slot][lane_end_bank]     <= 1'b0;
        end
        if (lane_end_step == 6'd26) begin
          other_positive[lane_end_slot] <= lane_end_positive;
        end
      end
      if (vector_end) begin
        case (vector_end_step)
          6'd1, 6'd6: begin
            pending[vector_end_slot][S1]     <= 1'b0;
            window_energy[vector_end_slot]   <= vector_end_energy;
            window_lag[vector_end_slot]      <= vector_end_lag;
          end
          6'd2, 6'd7: begin
            pending[vector_end_slot][S2]     <= 1'b0;
          end
          6'd22: begin
            pending[vector_end_slot][PB]     <= 1'b0;
            rr_positive[vector_end_slot]     <= vector_end_positive;
          end
          6'd28: begin
            pending[vector_end_slot][XB]     <= 1'b0;
          end
          6'd29: begin
            pending[vector_end_slot][RB]     <= 1'b0;
            other_positive[vector_end_slot]  <= vector_end_positive;
          end
          STEP_UPDATE: begin
            pending[vector_end_slot][PB]     <= 1'b0;
          end
          default: mask_length[vector_end_slot] <= vector_end_length;
        endcase
      end
      if (ratio_end) begin
        scale_q_h[ratio_end_slot] <= ratio_end_q_h;
        scale_q_v[ratio_end_slot] <= ratio_end_q_v;
        scale_x_h[ratio_end_slot] <= ratio_end_x_h;
        scale_x_v[ratio_end_slot] <= ratio_end_x_v;
        ratio_busy[ratio_end_slot] <= 1'b0;
      end
      if (decision_end) begin
        decide_busy[decision_end_slot] <= 1'b0;
      end

      if (dot_later) other_exp[dot_context] <= 10'(dot_base + dot_out);

      // issue
      if (commit) begin
        in_flight[commit_context] <= 1'b0;
        pc[commit_context]        <= commit_next;
        next_step[commit_context] <= step_of(commit_next);
        if (commit_issue) begin
          if (p5_r.write_on) pending[commit_context][p5_r.write_bank] <= 1'b1;
          case (p5_r.unit)
            UNIT_RATIO:  ratio_busy[commit_context]  <= 1'b1;
            UNIT_DECIDE: decide_busy[commit_context] <= 1'b1;
            default: ;
          endcase
        end
        case (p5_step)
          6'd22: begin
            rr_exp[commit_context]              <= 10'(p5_out_exp <<< 1);
            iteration[commit_context]           <= '0;
            ran[commit_context]                 <= 1'b0;
          end
          6'd23: begin
            if (commit_issue) begin
              iteration[commit_context] <= p5_iteration + 3'd1;
              ran[commit_context]       <= 1'b1;
            end
          end
          6'd29: other_exp[commit_context] <= 10'(p5_out_exp <<< 1);
          6'd30: begin
            rr_exp[commit_context]      <= other_exp[commit_context];
            rr_positive[commit_context] <= other_positive[commit_context];
          end
          6'd32, 6'd36: begin
            final_task_trip[commit_context] <= p5_trip_a ^ p5_r.final_b;
            if (!p5_r.final_b) trip_of_a[commit_context] <= p5_trip_a;
          end
          STEP_END: active[commit_context] <= 1'b0;
          default: ;
        endcase
      end

      // unit counts, taken passes and completions
      for (int c = 0; c < C; c++) begin
        lane_count[c]   <= lane_count[c] + 2'(commit && commit_issue && p5_r.unit == UNIT_LANE && commit_context == 3'(c))
                                         - 2'(lane_end && lane_end_slot == 3'(c));
        vector_count[c] <= vector_count[c] + 2'(commit && commit_issue && p5_r.unit == UNIT_VECTOR && commit_context == 3'(c))
                                           - 2'(vector_end && vector_end_slot == 3'(c));
      end
    end
  end

  // ==========================================================================
  // Gate results
  // ==========================================================================

  always_ff @(posedge clk) begin
    done <= !rst && commit && commit_end;
    if (commit && commit_end) begin
      done_tag    <= gate_tag[commit_context];
      window_code <= p5_window;
      first_trip  <= p5_trip_a;
      notch_1     <= end_notch_1;
      notch_2     <= end_notch_2;
      band_1      <= end_band_1;
      band_2      <= end_band_2;
      region_1    <= end_keep_1;
      region_2    <= end_keep_2;
      {noise_h_1, noise_v_1} <= final_noise[0];
      {noise_h_2, noise_v_2} <= final_noise[1];
      exponent_1  <= final_exp[0];
      exponent_2  <= final_exp[1];
      energy_q16  <= window_energy[commit_context];
      lag_q16     <= window_lag[commit_context];
    end
  end

endmodule

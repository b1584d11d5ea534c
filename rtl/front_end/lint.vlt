// ============================================================================
// lint.vlt : Verilator waivers of the front end
// ============================================================================

`verilator_config

// Round-half-up shifts keep the bits above the rounding point only, and the
// guard bits above the saturation range are read by the saturation alone.
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_sincos.sv" -match "*_rounded'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_sincos.sv" -match "*'offset_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_mixer.sv" -match "*'rounded_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_lowpass.sv" -match "*'acc_round_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_lowpass.sv" -match "*'half_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_matched_filter.sv" -match "*'acc_round_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_recoherence.sv" -match "*'rounded_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_recoherence.sv" -match "*'angle_gap'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_cordic.sv" -match "*'z_round'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_cordic.sv" -match "*_fine_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_afc.sv" -match "*'average_rounded'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_afc.sv" -match "*'difference_shifted'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_afc.sv" -match "*'product_rounded'*"

// The elapsed count is positive under the settings rules, so its sign bit
// is not needed by the serial product.
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_afc.sv" -match "*'elapsed'*"

// The two phase bits below the 18-bit step offset do not reach the sine.
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_sincos.sv" -match "*'phase_r'*"

// The converters take only their part of the settings copy of a pulse.
lint_off -rule UNUSEDSIGNAL -file "*rtl/front_end/rsp_front_end.sv" -match "*'pulse'*"

// H and V leave their low-pass outputs open and B its gate outputs.
lint_off -rule PINCONNECTEMPTY -file "*rtl/front_end/rsp_front_end.sv"

// The low-pass loader and the coefficient write repeat start from their
// configuration value and have no reset, so that a reset neither reloads
// the taps nor drops a write that was accepted before it.
lint_off -rule PROCASSINIT -file "*rtl/front_end/rsp_lowpass.sv" -match "*'load*"
lint_off -rule PROCASSINIT -file "*rtl/front_end/rsp_front_end.sv" -match "*'*_write'*"
lint_off -rule PROCASSINIT -file "*rtl/front_end/rsp_front_end.sv" -match "*'write_valid'*"

// The shared package holds the sizes of every area, and the front end uses
// only some of them.
lint_off -rule UNUSEDPARAM -file "*rtl/common/rsp_pkg.sv"

// Each unit linted as its own top uses only its own package constants.
lint_off -rule UNUSEDPARAM -file "*rtl/front_end/rsp_fe_pkg.sv"

# Out-of-context run: whole front end (rsp_front_end)

## Setup

The front end (three down-converters, burst analyzer, AFC, recoherence) is
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq 133 --seed 1`. The target is `make ooc-fe-front-end`, which
checks the report for at least 133 MHz, at most 84 MULT18X18D and 24 EBR.

## Results

The last run, on the RTL of commit 2b37e3e, passed at 143.1 MHz with 15,948
TRELLIS_COMB, 24,783 TRELLIS_FF, 236 TRELLIS_RAMW, 15 DP16KD and 76
MULT18X18D placed. The runs are listed below, one row per commit of the
RTL.

| RTL (commit) | LUT4 | CCU2C | DPR16X4 | FF     | EBR | MULT18X18D | Fmax (MHz) |
|--------------|------|-------|---------|--------|-----|------------|------------|
| 907facf      | 7229 | 3442  | 236     | 21,154 | 15  | 76         | 115.7 fail |
| 5f159e0      | 7230 | 3441  | 236     | 23,787 | 15  | 76         | 133.1 pass |
| f26c319      | 7207 | 3477  | 236     | 24,838 | 15  | 76         | 135.0 pass |
| 96d898d      | 7412 | 3033  | 236     | 24,838 | 15  | 76         | 106.5 fail |
| ec44b5f      | 7523 | 3069  | 236     | 30,004 | 15  | 76         | 117.2 fail |
| 48ef7bd      | 7386 | 3033  | 236     | 24,782 | 15  | 76         | 141.6 pass |
| 2b37e3e      | 7408 | 3033  | 236     | 24,783 | 15  | 76         | 143.1 pass |

The B channel has no matched filter after synthesis, because nothing reads
its gates, so the front end holds 24 + 24 + 20 multipliers in the
converters, 2 in the burst analyzer and 6 in the recoherence.

## First run, 115.7 MHz

The first run failed. Its critical path was a low-pass product, with the
register after the multiplier placed 48 tiles away from the DSP.

```
Info:   clk-to-q  0.40  0.40 Source ddc_v.lowpass.folded_i[0]_TRELLIS_FF_Q_43.Q
Info:    routing  1.57  1.96 Net ddc_v.lowpass.folded_i[0][37] (105,57) -> (118,58)
Info:      logic  3.07  5.03 Source ddc_v.lowpass.g_lane[2].lane_tap_MULT18X18D_B9_1.P3
Info:    routing  3.61  8.64 Net ddc_v.lowpass.g_lane[2].lane_tap_MULT18X18D_B9_1_P9[3] (118,58) -> (70,59)
ERROR: Max frequency for clock 'sample_clk': 115.70 MHz (FAIL at 133.00 MHz)
```

Yosys maps `*` to a MULT18X18D without its internal registers, so the
3.07 ns of the multiplier and the routing on both sides share one cycle.
With 68 multipliers of three channels spread over the DSP rows, the placer
put the product register near the adder tree rather than near the DSP.
Every product now passes through a second register, whose only load is the
first, so the first can sit at the DSP. The latencies grew by one cycle in
the sine generator, the mixer, the low-pass and the matched filter, and the
RTL document and the self-checks were moved to match.

## Second run, 133.1 MHz

The second run passed with 0.01 ns to spare. Its critical path had moved to
the input side of a multiplier, a coefficient register that fed the I and Q
multipliers of one lane.

```
Info:   clk-to-q  0.40  0.40 Source ddc_b.lowpass.g_lane[5].lane_tap_TRELLIS_FF_Q_11.Q
Info:    routing  2.81  3.20 Net ddc_b.lowpass.tap[49] (69,59) -> (31,58)
Info:      logic  3.07  6.27 Source ddc_b.lowpass.g_lane[5].lane_tap_MULT18X18D_B9.P32
Info:    routing  1.24  7.51 Net ddc_b.lowpass.g_lane[5].lane_tap_MULT18X18D_B9_P9[32] (31,58) -> (31,59)
Info: Max frequency for clock 'sample_clk': 133.10 MHz (PASS at 133.00 MHz)
```

Every operand that fed two multipliers now has one register per
multiplier. Yosys merges identical registers even where the variable
carries `keep`, so the copies sit in their own `always_ff` blocks marked
`(* keep *)`, which yosys honours for the cells of a process.

## Third run, 135.0 MHz

With one operand register per multiplier the run passed at 135.0 MHz, and
no multiplier was on the critical path any more. The path was the halving
of the low-pass output into the matched-filter input: a 19-bit add and
then the 17-bit saturation, which compared the sign-extended 48-bit value
against both limits on carry chains.

```
Info:   clk-to-q  0.40  0.40 Source ddc_v.lowpass.sat_i_TRELLIS_FF_Q_1.Q
Info:    routing  1.30  1.70 Net ddc_v.lowpass.sat_i[1] (56,48) -> (58,43)
Info:      logic  0.35  2.05 Source ddc_v.lowpass.half_i_CCU2C_S1$CCU2_COMB1.FCO
Info:    routing  1.33  3.77 Net ddc_v.lowpass.half_i_CCU2C_S1_COUT_CCU2C_CIN_S1[3] (58,43) -> (59,49)
Info: Max frequency for clock 'sample_clk': 135.01 MHz (PASS at 133.00 MHz)
```

The saturation functions now find the limits from the bits above the
result (all equal to the sign, and the most negative code), which is LUT
logic without a carry chain. A boundary testbench (`tb_fe_saturate.sv`)
checks both functions on either side of every limit.

## Fourth run, 106.5 MHz

The saturation change alone made the run fail at 106.5 MHz, which shows
how much the static placer varies between nearly equal netlists. The path
was again a multiplier, now with both hops long: the tap register of the
matched filter 82 tiles from its DSP and the product register 34 tiles on
the other side.

```
Info:   clk-to-q  0.40  0.40 Source ddc_v.matched.tap_q[0]_TRELLIS_FF_Q_19.Q
Info:    routing  3.89  4.29 Net ddc_v.matched.tap_i[0][19] (5,57) -> (87,58)
Info:      logic  3.07  7.36 Source ddc_v.matched.folded_q[0]_MULT18X18D_A9.P7
Info:    routing  2.03  9.39 Net ddc_v.matched.folded_q[0]_MULT18X18D_A9_P9[7] (87,58) -> (53,59)
ERROR: Max frequency for clock 'sample_clk': 106.54 MHz (FAIL at 133.00 MHz)
```

The analytic placer spreads the registers of a chain evenly between its
ends, so one register on each side of a DSP leaves half of the distance to
the source in one hop. Every multiplier is now an instance of `rsp_mult`,
with two registers on each operand and two after the product. The hops next
to the DSP then carry a third of the distance or less. This adds two cycles
to every multiplier path, and the RTL document and the self-checks were
moved to match.

## Fifth run, 117.2 MHz

Two fabric registers on each side of every multiplier did not help. The
critical path was a low-pass multiplier whose output register, with a
single load, was placed 74 tiles from the DSP.

```
Info:   clk-to-q  0.40  0.40 Source ddc_h.lowpass.g_product[7].i_mult.a_dsp_TRELLIS_FF_Q_13.Q
Info:    routing  1.69  2.08 Net ddc_h.lowpass.g_product[7].i_mult.a_dsp[13] (87,59) -> (105,58)
Info:      logic  3.07  5.15 Source ddc_h.lowpass.g_product[7].i_mult.b_dsp_MULT18X18D_B9.P5
Info:    routing  3.39  8.53 Net ddc_h.lowpass.g_product[7].i_mult.b_dsp_MULT18X18D_B9_P9[5] (105,58) -> (31,59)
ERROR: Max frequency for clock 'sample_clk': 117.16 MHz (FAIL at 133.00 MHz)
```

The DSPs are legalized onto the few DSP sites after the analytic placement,
and the refinement does not bring their registers along, so no number of
fabric registers keeps the hops next to a DSP short. The registers that
must stay with the multiplier are now inside it: `rsp_mult` instantiates
the MULT18X18D with its input and output registers for synthesis and keeps
one fabric register on each side. The simulation model has the same
four-cycle pipeline, so no latency changed.

## Sixth run, 141.6 MHz

The run passed at 141.6 MHz. No multiplier is on the critical path, which
is now the launch compare of the recoherence queue (a 24-bit equality of
the cycle count and the head's launch time) and the counters it enables.

```
Info:   clk-to-q  0.40  0.40 Source recoherence.now_TRELLIS_FF_Q_15.Q
Info:      logic  0.18  5.06 Source recoherence.launch_LUT4_Z.F
Info: Max frequency for clock 'sample_clk': 141.58 MHz (PASS at 133.00 MHz)
```

## Seventh run, 143.1 MHz

The launch of the recoherence queue is now a register, compared one cycle
ahead with the launch time less one, and the run passed at 143.1 MHz. The
critical path is back in a converter: the halving of the low-pass output
into the matched-filter input, 19-bit add and saturation, at 6.99 ns.

```
Info:   clk-to-q  0.40  0.40 Source ddc_v.lowpass.sat_q_TRELLIS_FF_Q.Q
Info:      logic  0.35  1.77 Source ddc_v.lowpass.half_q_CCU2C_S1$CCU2_COMB0.FCO
Info: Max frequency for clock 'sample_clk': 143.10 MHz (PASS at 133.00 MHz)
```

## Not checked

Every run used seed 1 only, and the front end was not placed inside the
image floorplan. The DSP register timing is nextpnr's model of the
MULT18X18D. The primitive branch of `rsp_mult` is not simulated, because
no simulation model of the MULT18X18D is installed, so its configuration
(signed operands, input and output registers on CLK0) is checked by
synthesis and placement only. The behavioural branch is the one that every
self-check runs.

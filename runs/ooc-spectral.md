# Out-of-context runs: spectral primitives, refit engine, moments unit

## Setup

Each unit is synthesized alone with `synth_ecp5` (read with `read_slang`)
and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120`, a third above the 90 MHz
back-end clock. The target is `make ooc-s-<unit>` (`make ooc-s` runs all of
them), and `scripts/ooc_s/ooc_check.py` fails the run when the routed Fmax
is below 120 MHz or a utilisation line is missing from the log. No run
used a seed other than the default. The spectral unit itself is not built,
so `make ooc-s-spectral` fails for want of its top.

## Primitives

The primitives passed on their first or second run. The figures are listed
below.

| Unit (commit)             | LUT4 | FF   | EBR | MULT18X18D | Fmax (MHz) |
|---------------------------|------|------|-----|------------|------------|
| FFT, 64 points (1bbe0c5)  | 2058 | 3745 | 0   | 8          | 157.8      |
| window (65ea6ad)          | 477  | 296  | 1   | 2          | 175.8      |
| divider 32/24/24 (71fd059)| 1420 | 1910 | 0   | 0          | 204.0      |
| exponent (e2d6678)        | 322  | 153  | 1   | 0          | 147.5      |
| logarithm, dB (e2d6678)   | 515  | 321  | 1   | 1          | 142.7      |
| remodulation (c7ed1c1)    | 1618 | 1098 | 1   | 6          | 164.7      |

The first FFT synthesis placed its twiddle tables in two DP16KD and built
the 4 x 2-bit exponent product in a MULT18X18D (10 in all). The tables are
now marked for logic and the product is a shift and add, which gives the
8 multipliers of the four complex products. The first window run failed at
103.2 MHz because the table came out of a DP16KD without its output
register straight into the multiplier:

    Info:   clk-to-q  4.10  4.10 Source window_rom.0.0.DOA7
    Info:      logic  3.07  8.70 Source re_1_MULT18X18D_A9.P29

A second read register fixed it (175.8 MHz, latency 5). The exponent and
logarithm each used a MULT18X18D for their 8 x 4-bit interpolation at
first; a shift and add replaced it.

## Refit engine

The refit engine failed eight times before it passed at 128.5 MHz on
commit aa7e7ef, and passed again at 132.7 MHz after its sums were shared
between the two spectra (fe3802a). Each failure was a different path, and each fix kept the
engine bit-exact with the model refit (`make s-selfcheck`, 120 spectra).
The states are listed below.

| Run (commit) | Critical path                                   | LUT4  | FF   | EBR | MULT | Fmax  |
|--------------|-------------------------------------------------|-------|------|-----|------|-------|
| 1 (984c5e9)  | lag top bit, 72-bit rounding and shift, 1 cycle | 18873 | 6626 | 6   | 39   | 62.8  |
| 2 (ead28ec)  | notch look-up, value mux, H+V add               | 16771 | 8616 | 6   | 37   | 84.6  |
| 3 (c7e8f58)  | arctangent iteration, rounded variable shift    | 12618 | 7075 | 6   | 23   | 82.7  |
| 4 (98deb05)  | squarer operand through logic into the DSP      | 12196 | 7129 | 6   | 23   | 97.9  |
| 5 (a379716)  | 49-level priority chain on the total            | 12203 | 7221 | 6   | 23   | 94.9  |
| 6 (b68f824)  | arctangent rounded shift, two cycles            | 12861 | 7233 | 6   | 23   | 110.1 |
| 7 (3275731)  | top bit of the total into its shift             | 12354 | 7325 | 6   | 23   | 111.7 |
| 8 (41da07d)  | centre step into the velocity compare           | 11634 | 7374 | 6   | 23   | 114.5 |
| 9 (aa7e7ef)  | amplitude select into the model product (pass)  | 11578 | 7407 | 6   | 23   | 128.5 |
| 10 (fe3802a) | arctangent normalizing shift (pass)             | 11019 | 7147 | 6   | 23   | 132.7 |

Run 1 took the whole reduction of the lag sum (top bit, rounding add and a
72-bit shift) in one cycle:

    Info:   clk-to-q  0.40  0.40 Source lag_top_TRELLIS_FF_Q_1.Q
    Info:                          Sink magnitude_im_TRELLIS_FF_Q_16.M
    Info: 6.27 ns logic, 9.65 ns routing

The fixes were, in order: wide products as registered 17-bit limbs and the
chain reductions split over registered steps (run 2); the notch bit carried
with the bin, the H+V total registered before its product, the noise folded
into the fill rounding, the chain multipliers shared (37 to 23 MULT18X18D)
and the arctangent made iterative (run 3, 16,771 to 12,618 LUT4); two
cycles per arctangent iteration with turns of 80 cycles, so that the settle
test still precedes the next pass of the same spectrum (run 4); registered
operands for the squarer and the shared multiplier (run 5); a two-level
top-bit encoder (run 6); three cycles per arctangent iteration (run 7);
the top-bit encoders registered between the group and the final choice
(run 8); and the previous centre taken early with the centre step and its
compare registered (run 9). Lines from the log of run 9 follow.

    Info: 	              DP16KD:       6/    208     2%
    Info: 	          MULT18X18D:      23/    156    14%
    Info: 	          TRELLIS_FF:    7407/  83640     8%
    Info: 	        TRELLIS_COMB:   11578/  83640    13%
    Info: Max frequency for clock 'clk': 128.49 MHz (PASS at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source tag_spectrum_TRELLIS_FF_Q_16.Q
    Info:                          Sink model_h_multiply.g_a[1].g_b[0].limb_product_TRELLIS_FF_Q_22.M
    Info: 3.64 ns logic, 4.14 ns routing

The engine now takes 2,050 cycles from start to done, of the 2,240 of the
slot, because each turn has 16 idle cycles that cover the longer chain.

## Moments unit

| Run (commit) | Critical path                                   | LUT4  | FF   | EBR | MULT | Fmax  |
|--------------|-------------------------------------------------|-------|------|-----|------|-------|
| 1 (277fe51)  | operand top bit and 72-bit shift in the FSM     | 11768 | 4146 | 2   | 8    | 70.3  |
| 2 (838ef78)  | state decode, routing of a large design         | 11709 | 5337 | 2   | 8    | 102.9 |
| 3 (b1b7ff9)  | arctangent rounded shift, two cycles            | 11025 | 5287 | 2   | 8    | 104.5 |
| 4 (3275731)  | signal-to-noise compare into the flag register  | 10418 | 5388 | 2   | 8    | 112.2 |
| 5 (2725f06)  | reduced operand into the multiplier (pass)      | 10440 | 5434 | 2   | 8    | 122.4 |
| 6 (3a9ddae)  | step decode into the state register, both trips | 10818 | 6271 | 2   | 8    | 109.4 |
| 7 (no commit)| record fields into their store, one-hot state   | 10694 | 6298 | 2   | 8    | 113.0 |
| 8 (1bbe0c5)  | logarithm into its decibel product (pass)       | 10629 | 6411 | 2   | 8    | 125.5 |

The first moments unit carried seven 72-bit reductions in its program
states. One shared five-cycle reducer replaced them (run 2), the six bin
products got one signed term and one adder per sum (run 3), the arctangent
went to three cycles per iteration (run 4), and the signal-to-noise ratios
were registered one step before the flags (run 5, passed for one trip).
Run 6 is the same unit made to serve both trips of a gate in 1,727 cycles,
which halves the moments logic of the core, and it missed 120 MHz on the
state register's next-state logic, 7.05 ns of its 9.14 ns in routing:

    Info:   clk-to-q  0.40  0.40 Source step_TRELLIS_FF_Q_2.Q
    Info:                          Sink state_TRELLIS_FF_Q_3.LSR
    Info: 2.09 ns logic, 7.05 ns routing

A one-hot program state (run 7, 113.0 MHz) moved the worst path to the
record fields, and registering the signal-present flags and the fields one
step before they are stored passed (run 8):

    Info: 	          MULT18X18D:       8/    156     5%
    Info: 	          TRELLIS_FF:    6411/  83640     7%
    Info: 	        TRELLIS_COMB:   10629/  83640    12%
    Info: Max frequency for clock 'clk': 125.47 MHz (PASS at 120.00 MHz)

## Against the budget

The budget for two spectral units is 14,000 LUTs, 56 EBR and 20
MULT18X18D, and for the moments of two trips 6,400 LUTs, 10 EBR and 12
MULT18X18D. One refit engine serves both trips of a gate, and it alone
takes 11,019 LUT4, 6 EBR and 23 MULT18X18D. One moments unit now serves
both trips and takes 10,629 LUT4, 2 EBR and 8 MULT18X18D.
Both are far over their share. The cause is the width of the model's
arithmetic: power rows of 48 bits, lag-one sums of 72 bits and 48 x 17-bit
model products, each bin product spread over three multipliers and every
scalar reduction a 72-bit shifter. Carrying the power of a trip as 18-bit
codes under the trip's block exponent would put every bin product in one
MULT18X18D and cut the reductions to 24 bits. That is a change of the
algorithm and is not made here.

## Not checked

The spectral unit and `rsp_core_s` are not built, so there is no
out-of-context figure for them and no whole-core run. Hold time is not
reported out of context. Only the default seed was run.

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

## Area of the refit engine and the moments unit

The first synthesis of the whole variant S image did not fit the device,
and the refit engine and the moments unit were far over their budgets.
Both were reworked for area with every result bit for bit unchanged and
the 2,050 and 1,729-cycle programs and the ports kept.

### Setup

Each unit was read alone with `read_slang`, the ECP5 cell library as black
boxes, and synthesized with `synth_ecp5 -nowidelut -noflatten` as in
`make synth-core-s`. The counts below are the `stat` sums over the unit
and its sub-blocks (`tests/unit/core_s/stat_table.py`). The flat netlist of
the same options was placed and routed with `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static --freq 120`, and so was
the netlist of the `ooc-s` targets (`synth_ecp5` without options). Every
step passed `tb_s_refit` or `tb_s_moments` against the model. Every step
was also compared cycle by cycle with the unit it replaced in a testbench
outside the repository, which drives both with the same random inputs of
full width (200 refit pairs with rows of up to 48 bits, arbitrary and
notch-shaped masks, and settings of any value, and 400 moments gates with
random spectra, masks, noise, energy and lag).

### Results

The counts of both units before and after are listed below. COMB and FF
are the nextpnr figures of the `-nowidelut` netlist, and the two Fmax
columns are that netlist and the `ooc-s` netlist.

| Unit (commit)      | LUT4  | CCU2C | FF    | DPR16X4 | EBR | MULT | COMB   | Fmax   | Fmax ooc-s |
|--------------------|-------|-------|-------|---------|-----|------|--------|--------|------------|
| refit (3e34320)    | 7,778 | 1,524 | 7,418 | 62      | 6   | 25   | 11,012 | 113.3  | 132.7      |
| refit (36c0430)    | 4,923 | 1,225 | 4,207 | 42      | 5   | 24   | 7,963  | 129.2  | 131.1      |
| refit (9f21dd4)    | 4,631 | 1,173 | 4,078 | 42      | 5   | 24   | 7,504  | 130.9  | 122.2      |
| moments (3e34320)  | 7,005 | 1,718 | 6,485 | 0       | 2   | 9    | 10,560 | 107.1  | 125.5      |
| moments (560c727)  | 5,744 | 1,304 | 4,133 | 0       | 2   | 8    | 8,494  | 131.8  | 131.9      |
| moments (878897f)  | 5,757 | 1,182 | 4,130 | 0       | 2   | 8    | 8,334  | 123.2  | 134.7      |
| moments (abe6726)  | 5,514 | 1,130 | 4,050 | 0       | 2   | 8    | 7,914  | 111.6  | 126.6      |
| moments (5469658)  | 5,509 | 1,127 | 4,052 | 0       | 2   | 8    | 7,912  | 128.4  | 129.8      |

The refit engine is 37.6% smaller in LUT4 and CCU2C cells and 45.0% in
flip-flops, and meets its targets. The moments unit is 23.9% smaller in
cells and 37.5% in flip-flops, so it misses the cell target of a third
(5,815 cells) by 821.

### Causes and fixes

Most flip-flops of both units were copies. Each limb product of the wide
multipliers sat in 33 to 35 fabric flip-flops because yosys maps `*` to a
MULT18X18D without its registers, and the moments reducer carried both
72-bit operands through three pipeline registers while the operands were
held anyway. The limb products now sit in the output registers of their
MULT18X18D and the registered operands in its input registers (the
simulation model keeps the same pipeline), and the reducer registers only
its shifts. The refit's sum stage delayed both powers by three cycles to
meet the lag products; the powers are now added one stage after the bin.

Most cells went into wide selects and duplicated arithmetic:

- The refit reduced the lag with four 72-bit rounding adds and four
  barrel shifters in parallel. One reducer now takes the centre and the
  magnitude operands in turn, and rounds after the shift, since
  `r(v, s) = ((({v, 0} >>> s) + 1) >>> 1`, so no rounding constant is
  decoded. The same identity replaced the rounding adds of the fill
  argument and of the amplitudes.
- The CORDIC had two rounding adders, two iteration shifters and a
  bidirectional normalizer of 49 bits for x and y. It now has one shifter
  and one adder, the rounding bit entering as the carry. Its normalization
  is a second pass through the unit's reducer, since `v << 24` shifted by
  `top + 3` is `r(v, top - 21)` for a top above 21 and `v << (21 - top)`
  below, so the CORDIC keeps only the iterations. In the refit the
  centre's top needs no encoder: it is the lag's, or 45, or 46 when a part
  rounded up to `2**46`. In the moments unit the extra pass is paid for by
  the energy and lag, whose 24 bits never shift, going to the logarithm
  without a reduction.
- The moments unit multiplied magnitudes and negated each of the six bin
  products. A signed 50 x 25-bit multiplier on the same six MULT18X18D
  takes the signed operands, so the magnitude selects, the term negation
  and the signed rounding of the gain products are gone.
- The refit kept a second exponent unit for two calls per pass. Its chain
  now uses the fill path's unit in cycles 74 and 75 of a turn, when no bin
  is in it, and writes the amplitudes at steps 82 and 83, early enough for
  the next turn of the spectrum.
- The outside power was a product of noise and kept count with a compare
  and a subtraction per polarization. It is now summed over the kept bins
  as power less noise.

The `-nowidelut` netlists of both units failed 120 MHz before any change
(113.3 and 107.1 MHz) on the 48-level priority chain of the leading one in
`rsp_s_log2`:

    Info:   clk-to-q  0.40  0.40 Source chain_log.value_1_TRELLIS_FF_Q_5.Q
    ERROR: Max frequency for clock 'clk': 113.28 MHz (FAIL at 120.00 MHz)

Each unit now has its own log2 without decibels, which takes the two-level
encoder and reads its held operand. The refit at its second pass through
the reducer first failed at 114.7 MHz, from the shifted centre through
the rounding add into the test for a part at `2**46`; the test now reads
the shifted part before the add (130.9 MHz). The moments unit at abe6726
failed
again at 111.6 MHz, from the last divide step through the gain selects
into the set and reset of the gain register. Registering the last step and
the unity-gain condition a cycle ahead fixed it:

    Info: Max frequency for clock 'clk': 128.39 MHz (PASS at 120.00 MHz)

### A rounding error found on the way

The refit formed the rounding constant of the fill argument as
`1 << (5'd14 + shift)`, a 5-bit sum, so for the largest variance (shift
18) it added 1 in place of `2**32`. The model vectors never filled after a
pass at that variance. A set of 12 forced pairs that do, drawn from the
model with the same generator and spectra 12 to 40 bins wide, failed the
previous engine and passes the new one:

    pair 11 spectrum 1 bin 63 H: got 7598b0a1, expected 7598b0a0
    FAIL: 17 mismatches in 12 pairs
    PASS refit: 24 spectra, 12 pairs forced to 12 passes, 2050 cycles from start to done

The cycle-by-cycle comparison of the refit was therefore run against the
previous engine with this constant corrected. The second pass of the
centre was also checked against the CORDIC's own normalization in a script
on 203,900 lag vectors, 3,204 of them with a part rounded to `2**46`, with
no difference; with the two negative limits left out of the test, 1,596
differed. Run against the engine as it
was, the same comparison failed on the filled rows (96 mismatching cycles
in 60 pairs), and a moments unit with one cross product taken from the
wrong component failed its comparison in every gate. A rounding constant
of the gain changed from 8,192 to 8,193 passed 60 random gates, because it
differs only on exact ties, so the random comparison is weak on rounding
ties.

### Not checked

The moments unit misses its cell target. What is left is mostly the
selects in front of its one multiplier (ten operand sources) and its one
reducer (eleven), the field logic and the CORDIC iterations. Taking it to
a third needs narrower arithmetic of the kind noted under the budget, and
that is a change of the algorithm. The refit and moments units were not
placed inside the whole core; `make synth-core-s` depends on the spectral
unit, which is still being built. The read port of the refit shows other
engine reads while the engine is busy, because its read address now comes
one stage later; the word at the port is the same as before from the cycle
of `done` on. Only the default seed was run, and hold time is not reported
out of context.

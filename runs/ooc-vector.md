# Out-of-context runs: engine vector and ratio units

## Setup

The vector unit `rsp_s_vector` and the ratio unit `rsp_s_ratio` of the
spectral block engine were synthesized alone with `synth_ecp5 -nowidelut`
(read with `read_slang`, MULT18X18D from the ECP5 cell library as a black
box) and placed and routed with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --out-of-context --placer static --freq 120`, a third above the
90 MHz back-end clock. The sources were named one by one rather than by
the `rtl/core_s/*.sv` wildcard, because other engine units were half-built
in the working tree at the time:

    rsp_s_vector: rtl/front_end/rsp_mult.sv rtl/core_s/rsp_s_vector*.sv
    rsp_s_ratio:  rtl/core_s/rsp_s_top_bit.sv rtl/core_s/rsp_s_ratio.sv

Each run ended with `scripts/ooc_s/ooc_check.py <top> <log> --target 120`,
which fails a run below 120 MHz or without a resource line.

## Results

The runs are listed below. LUT4, CCU2C and FF are the yosys counts, COMB
the nextpnr TRELLIS_COMB count.

| Run | Top (commit)         | LUT4  | CCU2C | COMB  | FF    | EBR | MULT18 | Fmax (MHz) |
|-----|----------------------|-------|-------|-------|-------|-----|--------|------------|
| 1   | vector (aecce78)     | 4,538 | 725   | 6,428 | 4,599 | 1   | 8      | 161.1      |
| 2   | ratio (cb6f62a)      | 1,387 | 102   | 1,633 | 1,393 | 0   | 0      | 165.3      |
| 3   | ratio (ab91431)      | 1,390 | 102   | 1,636 | 1,009 | 0   | 0      | 161.5      |
| 4   | vector (9c5f9e2)     | 4,538 | 725   | 6,428 | 4,599 | 1   | 8      | 161.1      |
| 5   | vector (2b2d288)     | 3,437 | 722   | 5,317 | 4,607 | 1   | 8      | 162.2      |

Both units met the target on their first run:

    PASS rsp_s_vector: Fmax 161.13 MHz (target 120), LUT4 6428, FF 4599, EBR 1, MULT18 8
    PASS rsp_s_ratio: Fmax 161.47 MHz (target 120), LUT4 1636, FF 1009, EBR 0, MULT18 0

The vector unit also holds 21 TRELLIS_DPR16X4 cells for the line that
delays the normalized `a` operand (or the window weight) to the merge.
The one EBR is the window table, read twice a cycle through its two ports
and registered twice.

## Causes and fixes

No run failed, so there was no timing fix. The worst path of run 1 is the
position of the stretched window: the remainder of `n * 129,024 / (L - 1)`
and its carry into the whole part, 2.27 ns of logic and 3.94 ns of
routing:

    Info:   clk-to-q  0.40  0.40 Source word_TRELLIS_FF_Q_1.Q
    Info:                          Sink window_weight.remainder_TRELLIS_FF_Q_4.DI
    Info: 2.27 ns logic, 3.94 ns routing

The step quotient and remainder come from a 64-entry table indexed by the
dwell length when the pass is taken, so no division runs in the pass. The
worst path of the ratio unit leaves the grouped top-bit encoder of an
operand and ends in its shift amount.

Run 3 differs from run 2 by the operands being shifted from their input
registers, which removed two 48-bit copies per operand (FF 1,393 to
1,009), and by a `start` that abandons a ratio in flight.

Most of the vector unit's logic is the 24 pipelined shifters of the
normalization, the alignments and the product rounding (about 3,300 of the
4,538 LUT4). The eight normalization shifters take a left or a right shift
of the full 6-bit range, although the read shift of section 2.2 of the
engine specification never exceeds 16 to the left or 4 to the right.

The netlist of run 1 was also placed with seeds 2 and 3 (`--seed`), which
gave 159.4 and 178.9 MHz.

The synthesized netlists were also simulated. The yosys ECP5 cell library
has no behaviour for MULT18X18D and DP16KD, so both were modelled for the
run (input and output registers with per-operand sign control, and an
18-bit read of the INITVAL words). The vector netlist passed the engine
vector testbench (666 passes, 85,011 checks) and every window and dwell
length (192 passes), and the ratio netlist passed 500 random ratios.

## Shift ranges

Run 4 repeats run 1 on the tree before the shifters were narrowed and gives
the same figures. Run 5 takes the ranges of section 2.5 of the engine
specification. The read shifts of `a` and `b` are -3 to 16, because a
stored word has at most 20 bits and the left shift is capped at 16. Each
enters its shifter as `shift + 3`, a left shift of 0 to 19 before a fixed
rounding of 3 bits, so the eight normalization shifters have five levels
in place of a left or right shift of 0 to 31. The alignments are decoded
once per pass into a count of 0 to 18 and a zero flag, because a 19-bit
field aligned by 19 or more is zero.

The row alignment `r` and the merge alignment `m` of the scaled block were
two aligners in series, each with its own rounding. For `r` and `m` of at
least 1 the pair equals one rounding by `r + m` of the field plus
`2**(r - 1)`, so one aligner with a bias adder replaces the two, and two
registers keep the six cycles from the rounded product to the merge. The
parts, each synthesized alone, are listed in the table below, before and
after (the row and merge alignment before is the sum of its two aligners).

| Part                                  | Instances | LUT4       | CCU2C    | FF         |
|---------------------------------------|-----------|------------|----------|------------|
| normalization of `a` and `b`          | 8         | 211 to 87  | 10 to 10 | 64 to 63   |
| merge alignment of `a`                | 4         | 91 to 85   | 10 to 10 | 62 to 62   |
| product rounding                      | 4         | 137 to 138 | 10 to 10 | 69 to 64   |
| row and merge alignment, scaled block | 4         | 182 to 113 | 20 to 23 | 124 to 127 |

The unit takes 1,101 LUT4 fewer (4,538 to 3,437) and 8 FF more. The worst
path is still the position of the stretched window:

    Info: Max frequency for clock 'clk': 162.18 MHz (PASS at 120.00 MHz)
    Info:                          Sink window_weight.remainder_TRELLIS_FF_Q_5.DI
    Info: 2.45 ns logic, 3.72 ns routing

The engine vector testbench passes bit for bit (666 passes, 138,958 and
135,925 checks in the two schedules), as do the engine top testbench (60
gates) and the whole-core testbench. The commit message of 2b2d288 gives
170.5 MHz, which was the estimate after placement, and the routed figure
is 162.2 MHz.

## Not checked

The two cell models are a reading of the primitives, not the vendor's, so
the unsigned operand of the MULT18X18D and the word layout of the window
table in the DP16KD are checked only against that reading.

The ratio unit was placed with the default seed only. Hold time is not
reported out of context, and the paths from the issue ports (the step
table read from `issue_length_m1`) are not constrained out of context. No
in-context run of the engine exists yet, because the sequencer and the
engine top are not built.

A vector unit whose normalization takes 19 of the 20 bits fails the
vector testbench (99 of 138,958 checks). The testbench does not reach a
combined row and merge count of 16 to 19, so a count held to four bits
still passes it. That case, every count of 0 to
127 and the 20-bit edge words are covered only by block tests that were
run for this change and are not kept in the repository. They compare each
narrowed block with the one it replaces on 400,000 random and edge words,
and every value of every decode with its rule.
The netlist of run 5 was not simulated with the cell models, and run 5 was
placed with the default seed only.

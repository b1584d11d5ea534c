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

## Not checked

The two cell models are a reading of the primitives, not the vendor's, so
the unsigned operand of the MULT18X18D and the word layout of the window
table in the DP16KD are checked only against that reading.

The ratio unit was placed with the default seed only. Hold time is not
reported out of context, and the paths from the issue ports (the step
table read from `issue_length_m1`) are not constrained out of context. No
in-context run of the engine exists yet, because the sequencer and the
engine top are not built.

# Out-of-context runs: band decision unit

## Setup

`rsp_s_spectral_band` is synthesized alone with `read_slang` and
`synth_ecp5` as in `tests/unit/s_spectral/ooc_spectral.sh`, and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120`, a third above the 90 MHz
back-end clock. The read takes only the unit and what it instantiates
(`rsp_mult`, `rsp_s_log2`), because the working tree of `rtl/core_s` held
files of other units under construction. Every run also took a
`synth_ecp5 -nowidelut` statistic, from which the LUT4 and CCU2C columns
below are taken. `scripts/ooc_s/ooc_check.py` judged the routed Fmax
against 120 MHz. No run used a seed other than the default.

## Runs

The runs are listed below. COMB is the nextpnr TRELLIS_COMB count, cycles
the longest band decision of `tb_s_spectral_decisions` from `start` to
`done`. Runs without a commit were working copies between commits.

| Run (commit) | Critical path                           | LUT4  | CCU2C | COMB  | FF    | DPR16X4 | EBR | MULT | Fmax  | Cycles |
|--------------|-----------------------------------------|-------|-------|-------|-------|---------|-----|------|-------|--------|
| 0 (39cee02)  | moment quotient into the centre negate  | 4,922 | 1,461 | 8,826 | 3,205 | 92      | 1   | 4    | 76.2  | 678    |
| 1            | floor divide, four quotient bits        | 2,707 | 1,487 | 6,346 | 3,601 | 0       | 9   | 3    | 95.0  | 213    |
| 2            | tick compare into the mask offsets      | 2,560 | 1,329 | 5,977 | 3,446 | 0       | 7   | 3    | 114.2 | 217    |
| 3 (8e9e38d)  | peak into the clutter-like compare      | 2,369 | 1,205 | 5,399 | 3,476 | 0       | 7   | 3    | 123.0 | 219    |
| 4            | peak into the clutter-like compare      | 2,331 | 1,147 | 5,016 | 3,477 | 0       | 7   | 3    | 118.3 | 220    |
| 5            | lane product into the variance clamp    | 2,329 | 1,124 | 4,995 | 3,571 | 0       | 7   | 3    | 110.0 | 220    |
| 6            | peak into the clutter-like compare      | 2,339 | 1,111 | 4,984 | 3,571 | 0       | 7   | 3    | 118.3 | 220    |
| 7 (7bc49c4)  | lag register into a normalized component| 2,331 | 1,121 | 5,002 | 3,623 | 0       | 7   | 3    | 124.1 | 220    |
| 8 (5cc7102)  | logarithm table into its difference     | 2,435 | 1,170 | 5,376 | 3,712 | 0       | 7   | 3    | 144.0 | 220    |

## Causes and fixes

The unit of run 0 took two cycles a bin for the lag-one products, serial
divides and a serial product of 90 bits, one pass after another, so a
decision took up to 678 cycles. Its worst path ran from a divide quotient
through the centre negation into the serial multiplier:

    Info:   clk-to-q  0.40  0.40 Source moment_divide.result_TRELLIS_FF_Q_22.Q
    Info:      setup  0.00 13.13 Source multiply_a_TRELLIS_FF_Q_89.M
    ERROR: Max frequency for clock 'clk': 76.17 MHz (FAIL at 120.00 MHz)

The rebuilt unit reads the powers as the pairs k and k+32, so the lag-one
sum folds into one 43 x 18-bit product a cycle on three MULT18X18D and is
complete when the load ends. The walk and the moment recurrences run on
both sides at once from two-port stores, and every width follows from the
42-bit input (spectral unit RTL specification, section 4.1). The first
build (run 1) failed on its floor divide, which chained four restoring
steps in one cycle, and mapped each store twice with a read-write bypass,
9 DP16KD in all. Three steps a cycle fixed the path, and `no_rw_check` on
the stores (no read meets a write to the same bin) brought 7 DP16KD.

Run 2 failed on the 8-bit tick compares of the phase windows, which fed the
mask offsets. Registered phase flags and counters replaced them (run 3,
committed). Runs 4 to 6 followed the area work of the second commit, in
which constant compares became gates, the squares of the lag-one
components became a shift-and-add and the divides took their overflow from
one extra step. Each of them failed on a path that chained two or three
carry chains in one cycle. The variance became one subtraction,
`(256 * spread + 127 - c**2) >> 8`, and the clutter-like distance and the
coherence threshold are now formed before the finish, which gives run 7:

    Info:   clk-to-q  0.40  0.40 Source lag[0]_TRELLIS_FF_Q_55.Q
    Info:      setup  0.00  8.06 Source component[0]_TRELLIS_FF_Q_21.M
    Info: Max frequency for clock 'clk': 124.08 MHz (PASS at 120.00 MHz)

Placed inside the engine decision unit, the unit of run 7 failed at 103
to 109 MHz in its `rsp_s_log2` and in the rounding of the lag-one
components (decision unit run record, runs 14 and 15). Run 8 takes its
logarithm from `rsp_s_decision_log2` (same codes, same latency), forms
both rounded magnitudes beside the round test, keeps the read bin and the
leaving bin in registers, applies the region masks after the region
registers and takes the floor quotient three bits a cycle from compares
with the count's multiples. Its worst path is now the read of the
logarithm table:

    Info:   clk-to-q  4.26  4.26 Source logarithm.log_rom.0.0.DOB0
    Info:      setup  0.00  6.94 Source logarithm.difference_7_TRELLIS_FF_Q_6.DI
    Info: Max frequency for clock 'clk': 144.01 MHz (PASS at 120.00 MHz)

Run 8 read `rsp_mult`, `rsp_s_decision_log2` and the unit, and reached
143.9 MHz with seed 1 as well.

## Results

Every run from 3 on gave the same 520 band decisions as run 0 on
`tb_s_spectral_decisions`, and `tb_s_spectral_decide` gave identical
results with the old and the new unit, with every other file at commit
7bc49c4: 152 passed on the 30 committed gates, and 181 passed with one
failure on the drawn gates (blackman23 gate 5, a band of the cleaned
trip), which fails the same way with the old unit because the cleaning
block no longer follows the model. The longest gate fell from 4,419 to
2,930 cycles on the committed gates and from 4,658 to 3,201 on the drawn
ones. The decision bench now fails any band decision above 256 cycles, and
run 0 fails it on all 520.

## Not met or not checked

- The unit takes 3,452 LUT4 + CCU2C against the aim of 3,000. The largest
  parts are the moment recurrences and their sums, the two divides and the
  two stores' read paths, all at their derived widths.
- The stores take 6 DP16KD (run 0 used distributed RAM), and the flip-flops
  rose from 3,205 to 3,623, mostly store read registers and pipelines.
- `tests/unit/s_spectral/run_tests.sh` stops at commit 7bc49c4 in
  `gen_clean_vectors.py`, which calls the removed model `combine`, so the
  benches were run one by one with the script's commands. From run 8 on,
  `rsp_s_decision_log2.sv` must be added to the sources of the decision
  and gate benches in that script, which name `rsp_s_log2.sv` only. The
  corrupted decision vector of the script fails the decision bench (4,087
  passed, 1 failed).
- The lag-one path is ready by cycle 218 for any input by the bound of 39
  normalization rounds. The bench does not reach that bound. Four scratch
  decisions with full-scale bins on the positive cosine or sine weights
  (lag-one components of 63 bits) did, and took 220 cycles, bit-exact. The
  finish waits for the path if it is ever late.
- A scratch set of 700 decisions outside the bench ranges (bins up to
  `2**42 - 1`, `band_min` and `band_max` 0 to 31, every setting drawn over
  its full width, random notch masks) agreed with the model on every
  field. It is not committed, because its generator is not part of the
  unit's files. The unit of run 0 differed from the model on 213 of them.
- Timing was taken out of context with one seed (two for run 8). The
  whole decision sequence `rsp_s_spectral_decide` was rerun with the unit
  of run 8 on the 30 committed gates only (152 passed, 0 failed), not on
  the drawn gates.
- Run 8 takes 3,605 LUT4 + CCU2C and 3,712 flip-flops, 153 and 89 more
  than run 7, mostly the second rounding adders, the divide multiples and
  the bin registers. Its lag-one path was not driven to the bound of 39
  rounds again, and the 700 scratch decisions were not rerun.

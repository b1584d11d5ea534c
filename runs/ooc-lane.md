# Out-of-context runs: spectral engine lane

## Setup

`rsp_s_lane` was synthesized alone with its blocks (`rsp_s_lane_*.sv`),
the two 64-point transforms, `rsp_sincos` and `rsp_mult`, and placed and
routed at 120 MHz, a third above the 90 MHz back-end clock:

    yosys -p "read_slang --blackboxed-module MULT18X18D --top rsp_s_lane <ecp5 cells_bb.v> <sources>;
              synth_ecp5 -top rsp_s_lane -nowidelut -json netlist.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
      --json netlist.json --report report.json

A run passes when the routed Fmax is at least 120 MHz. Every run used the
default seed. The transform was rebuilt while the lane was run (second
twiddle from adders, first twiddle with three products, committed as
3a0dbde), so each lane commit was placed with the transform of 0de6dc7
(8 MULT18X18D each) and with the rebuilt one (uncommitted in runs 1b and
2b, 3a0dbde in run 3b).

## Runs

The runs are listed in the table below. Every run holds one DP16KD, the
quarter-wave sine table.

| Run | Lane    | Transform     | LUT4 | CCU2C | FF    | MULT18X18D | Fmax (MHz) |
|-----|---------|---------------|------|-------|-------|------------|------------|
| 1a  | 3ac8d34 | 0de6dc7       | 6293 | 1801  | 14848 | 30         | 116.2      |
| 1b  | 3ac8d34 | rebuilt       | 6867 | 2145  | 11007 | 20         | 117.7      |
| 2a  | 3b37ab9 | 0de6dc7       | 5895 | 1666  | 14788 | 30         | 133.8      |
| 2b  | 3b37ab9 | rebuilt       | 6473 | 2012  | 10947 | 20         | 133.4      |
| 3a  | 9b362ae | 0de6dc7       | 5796 | 1716  | 15402 | 30         | 125.7      |
| 3b  | 9b362ae | 3a0dbde       | 6372 | 2062  | 11561 | 20         | 132.7      |

Both runs of 3ac8d34 failed on the subtraction of `CLEAN` in front of the
transform:

    Info:   clk-to-q  0.40  0.40 Source front_word_TRELLIS_FF_Q_1.Q
    Info:    routing  1.70  2.10 Net front_word[12] (65,30) -> (57,19)
    Info:                          Sink feed[1]_TRELLIS_FF_Q_DI_CCU2C_S0_A0_LUT4_Z.D
    ERROR: Max frequency for clock 'clk': 116.20 MHz (FAIL at 120.00 MHz)

The kind of the word selected the minuend, and the 20-bit subtraction was
followed in the same cycle by the saturation test, which synthesis built
as a comparator, a second carry chain. In 3b37ab9 the minuend and the
saturation enable are registered one stage earlier, and saturation is
found from the bits above the limit. The same commit forms the rotation's
rounding as a 21-bit increment in place of a 37-bit three-operand sum and
takes every product at 16 times the multiplier output, which removed 533
cells. Runs 2 and 3b end on the dot operand, from the normalized pointer
through its +131,072 test into the correction adder (7.5 ns). Run 3a ends
inside the transform of 0de6dc7, on control registers that synthesis
shares between the two transforms (5.6 ns of routing).

## Area

The target of about 7,000 LUT4 and CCU2C is not met. The lane takes 7,512
with the transform of 0de6dc7 and 8,434 with 3a0dbde. Its parts, from a
synthesis that keeps the hierarchy (8,665 in all, 8,434 when flattened),
are listed in the table below.

| Part                                           | Instances | LUT4 + CCU2C |
|------------------------------------------------|-----------|--------------|
| transforms (3a0dbde)                           | 2         | 3768         |
| normalization on read of `a`, `b` and `p`       | 12        | 1248         |
| merge alignment of `a`, `b` and `U`             | 12        | 1212         |
| squares and dot products                       | 4         | 696          |
| rotation                                       | 1         | 293          |
| sine and cosine                                | 1         | 274          |
| control, subtractions, masks, sums and loads   | 1         | 1174         |

Every field of every operand needs its own five-level shifter, because the
shifts run from -4 to 16 and an alignment of up to 18 still leaves a bit,
and the rounding of each is exact only where it is done. The transforms
and these 24 shifters take 6,228 cells of the 8,665. Two changes in
9b362ae (descriptor registers with one source each, dot sums that run
free) saved 49 cells.

## Not checked

The lane was not placed with the block store, the sequencer and the other
units, so the routes to the store ports are unchecked. No seed other than
the default was run. Run 3b was repeated on 7107397, which changes only
comments, with the same figures and 132.7 MHz.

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
| 4a  | 9c5f9e2 | 3a0dbde       | 6372 | 2062  | 11561 | 20         | 132.7      |
| 4b  | fbb8df2 | 3a0dbde       | 6254 | 2065  | 11523 | 20         | 129.8      |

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

## Shift ranges

Run 4a repeats run 3b on the tree before the shifters were narrowed and
gives the same figures. Run 4b decodes every read shift and alignment of a
pass into the ranges of section 2.5 of the engine specification in front
of the shifters. The read shifts of `a` and `b` are held to -4 to 16, the
read of `P` for the dot product takes -1 to 16 on the low 19 bits of each
field, because `P` is written only by the vector unit, and each alignment
becomes a count of 0 to 18 and a zero flag. The aligners of `b` (REST) and
of `U(b)` (CLEAN) take 18-bit fields and counts of 0 to 17.

The gain is small, because the shifters were already built for these
ranges. A read shift of -4 to 16 has 21 values and an alignment that
still leaves a bit has 19, so each needs five levels of selects across
the field whatever the decode, and only the pointer shifter and the
18-bit aligners lose width. The parts, each synthesized alone, are listed
in the table below as LUT4 and CCU2C cells per instance.

| Part                                 | Instances | Before | After |
|--------------------------------------|-----------|--------|-------|
| normalization of `a` and `b`         | 8         | 105    | 103   |
| normalization of `p`                 | 4         | 105    | 87    |
| merge alignment of `a`               | 4         | 102    | 95    |
| merge alignment of `b` and `U(b)`    | 8         | 102    | 89    |

Flattened, the lane takes 118 LUT4 and 38 FF fewer and 3 CCU2C more. The
worst path is the one of runs 2 and 3b, from the normalized pointer
through its +131,072 test into the correction adder:

    Info:   clk-to-q  0.40  0.40 Source g_pointer[1].p_scale.out_TRELLIS_FF_Q_9.Q
    Info:                          Sink g_product[1].field_product.correction_TRELLIS_FF_Q_22.M
    Info: 2.38 ns logic, 5.32 ns routing
    Info: Max frequency for clock 'clk': 129.82 MHz (PASS at 120.00 MHz)

Both netlists were also placed with seeds 2 and 3, with the figures listed
in the table below, so the drop from 132.7 to 129.8 MHz on the default
seed is within the spread of placement.

| Netlist | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---------|--------------|--------------|--------------|
| 4a      | 132.7        | 121.4        | 126.5        |
| 4b      | 129.8        | 132.5        | 124.0        |

The engine lane testbench passes bit for bit (935 passes, 259,793 and
257,160 checks in the two schedules), as do the engine top testbench (60
gates) and the whole-core testbench. The commit message of fbb8df2 gives
130.5 MHz, which was the estimate after placement.

## Delay lines in distributed RAM

The lane kept about 1,960 flip-flops in register chains that hold operands
and word descriptors in step with the rotation and the transform. Runs 5a
to 5c move them out at the same latencies. In 2048ba2 the operand `a` (13
cycles, 76 bits), the rotation input (5 cycles, 72 bits) and the final
spectrum (5 cycles, 80 bits) pass through `rsp_s_vector_delay`, the line of
the vector unit, and the bin and final mask through two 7-bit lines of 7
and 5 cycles. Pass fields that do not change within a pass (kind, inverse,
zero flags, owner, banks, power row, tag) are no longer carried with every
word. Each is copied at the first word of the stage ahead of its use, as
the shift and alignment decodes already were. The 100-stage take chain
becomes a count of 37 cycles from the last read, because takes are at
least 64 cycles apart. In 5b71785 the out and final masks and the two noise
words of a pass (224 bits) leave the front, pending and current registers
for a 16-slot RAM written at the take and read with the slot of the
current pass, and the final spectrum line is fed from the store write
word. In f403f35 the test for read 63 is taken from read 62 into a
register, so the loads after the last read start from a flip-flop.

The runs are listed in the table below, with the cells that nextpnr
reports after packing. Run 4b was placed again with the same tools and gave
the same figures. Every run in the table holds the transform of 3a0dbde
with the delay lines of 8ed73b1.

| Run | Lane    | LUT4 | CCU2C | FF    | DPR16X4 | MULT18X18D | TRELLIS_COMB | Fmax (MHz) |
|-----|---------|------|-------|-------|---------|------------|--------------|------------|
| 4b  | fbb8df2 | 6254 | 2065  | 11523 | 128     | 20         | 11950        | 129.8      |
| 5a  | 2048ba2 | 6301 | 2068  | 9710  | 189     | 20         | 12373        | 119.5      |
| 5b  | 5b71785 | 6300 | 2068  | 8970  | 245     | 20         | 12708        | 130.9      |
| 5c  | f403f35 | 6327 | 2068  | 8971  | 245     | 20         | 12735        | 133.0      |

The lane takes 2,552 flip-flops fewer. The price is 117 DPR16X4 and 785
TRELLIS_COMB, about six TRELLIS_COMB for each DPR16X4 added once the LUT4
and CCU2C changes are taken out. Because the whole image is further over
the device in logic cells than in flip-flops, this trade helps the fit only
together with cuts in logic. The 16-slot table of 5b is the weakest part of
it (740 flip-flops for 335 TRELLIS_COMB) and sits in its own commit with the
final line. The
delays of three cycles are left in registers, the 25-bit correction in each
product block (300 FF) and the `b` operand ahead of the rotation select
(216 FF), because a RAM line of two words saves two flip-flops per bit and
adds about one and a half TRELLIS_COMB per bit.

The netlists were also placed with explicit seeds, with the figures listed
in the table below. The default seed is not seed 1, so the column of seed 1
in the table of the previous section holds the default.

| Netlist | Default (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---------|---------------|--------------|--------------|--------------|
| 4b      | 129.8         | 134.8        | 132.5        | 124.0        |
| 5a      | 119.5         | 126.8        | not run      | not run      |
| 5b      | 130.9         | 125.5        | 132.0        | 128.5        |
| 5c      | 133.0         | 128.3        | 128.4        | 123.8        |

The worst path of run 5b is again the one of runs 2 to 4, from the
normalized pointer into the correction register of a product block. Run 5c
ends on the same path on every seed.

    Info:   clk-to-q  0.40  0.40 Source g_pointer[2].p_scale.out_TRELLIS_FF_Q_10.Q
    Info:      setup  0.00  7.64 Source g_product[2].field_product.correction_TRELLIS_FF_Q_20.M
    Info: 2.55 ns logic, 5.09 ns routing
    Info: Max frequency for clock 'clk': 130.87 MHz (PASS at 120.00 MHz)

Run 5a fails on the new pop count, from the read count through the test
for read 63 to the load of the count, with 7.0 ns of routing, which is
the path that 5c cuts:

    Info:   clk-to-q  0.40  0.40 Source read_count_TRELLIS_FF_Q_5.Q
    Info:      setup  0.29  8.37 Source pop_count_TRELLIS_FF_Q_5.LSR
    Info: 1.40 ns logic, 6.97 ns routing
    ERROR: Max frequency for clock 'clk': 119.49 MHz (FAIL at 120.00 MHz)

The engine lane testbench (935 passes, 260,969 and 256,817 checks in the two
schedules), the engine top testbench (60 gates) and the whole-core testbench
pass on all three commits. A lane with the `a` line one cycle short fails the
lane testbench at its first written word:

    FAIL cycle 116: write 1 bank 2 address 140 data 0e033a3ffd6001ee100196, expected pass 89
    (step 3, kind 0, context 5) bin 0 bank 2 data 0e029bcff74f0290dff26b

The rotation line, the final line or either bin line one cycle short, the
pop one cycle early, the minuend select copied one stage late, the done
context taken from stage 12 and the current slot one off fail it as well.

## Not checked

The lane was not placed with the block store, the sequencer and the other
units, so the routes to the store ports are unchecked. Runs 1 to 3 used
the default seed only. Run 3b was repeated on 7107397, which changes only
comments, with the same figures and 132.7 MHz.

A lane whose operand shifter takes 19 of the 20 bits fails the lane
testbench (809 of 259,793 checks), but the testbench reaches neither an
alignment of 18 of a field at 131,072 nor a word of `P` at +131,072. A lane
whose aligner of `a` gives zero from 18, or whose pointer shifter takes 18
bits, still passes it. These edges are covered only by block tests that
were run for this change and are not kept in the repository. They compare
each narrowed block with the one it replaces on 400,000 random and edge
words, and every value of every decode with its rule.

The whole variant S image was not synthesized again after runs 5a to 5c,
so their effect on the fit is estimated from the lane alone. The delay
lines and the pass table hold no reset and rely on the valid, first and
last flags, which are reset. No testbench resets the lane in the middle of
a pass, so the restart of the slot counts and of the pop count after such
a reset was checked by reading the code only.

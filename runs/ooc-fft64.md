# Out-of-context runs: 64-point transform

## Setup

`rsp_s_fft64` was synthesized alone and placed and routed out of context
after each of the three changes below. The reads and tools were those of
`tests/unit/s_spectral/ooc_spectral.sh` with `-nowidelut` added to the
synthesis, the ECP5 cell library black boxes read first:

    read_slang --blackboxed-module MULT18X18D --top rsp_s_fft64 cells_bb.v rsp_mult.sv rsp_s_fft*.sv
    synth_ecp5 -nowidelut -top rsp_s_fft64 -json netlist.json; stat
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120

Every run read the files of its commit and used the default seed. The
target is 120 MHz, a third above the 90 MHz back-end clock, and
`scripts/ooc_s/ooc_check.py` checked each log. The project target
`make ooc-s-fft64`, which synthesizes without `-nowidelut`, was also run on
commit 3a0dbde.

## Results

The runs are listed below in order. LUT4, CCU2C, FF and DPR16X4 are the
yosys counts. COMB is the nextpnr TRELLIS_COMB count, which holds the LUT4,
two cells per CCU2C and the RAM cells, so it is the figure to compare for
area. No run used a DP16KD.

| Run | Commit  | Change                       | LUT4  | CCU2C | FF    | DPR16X4 | COMB  | MULT18 | Fmax (MHz) |
|-----|---------|------------------------------|-------|-------|-------|---------|-------|--------|------------|
| 1   | 39cee02 | before                       | 977   | 437   | 3,745 | 0       | 2,037 | 8      | 158.3      |
| 2   | 8ed73b1 | delay lines in RAM           | 1,039 | 440   | 1,431 | 55      | 2,439 | 8      | 143.8      |
| 3   | 8c4a847 | twiddle 2 by shifts and adds | 1,238 | 564   | 1,654 | 64      | 2,988 | 4      | 136.4      |
| 4   | 3a0dbde | twiddle 1 with three products| 1,269 | 610   | 1,705 | 64      | 3,131 | 3      | 146.0      |

Run 4 and the project target on the same commit both pass:

    PASS rsp_s_fft64: Fmax 146.03 MHz (target 120), LUT4 3131, FF 1705, EBR 0, MULT18 3
    PASS fft64: Fmax 145.07 MHz (target 120), LUT4 3263, FF 1705, EBR 0, MULT18 3

A pair of H and V lanes now needs 6 MULT18X18D instead of 16.

## Causes and fixes

Of the 3,745 flip-flops of run 1, 2,436 held the data of the six delay
lines and 189 their flags. Commit 8ed73b1 puts the lines of 32, 16, 8 and 4
samples with their flags into distributed RAM, read one address ahead of
the write into a register, so a word still comes back exactly one span
later. The RAM is not cleared by a reset, so a fill flag masks the flags
until every word has been written once. Trials with other limits gave the
table below, and the lines of 2 and 1 samples stay in flip-flops.

| Lines in RAM       | FF saved | DPR16X4 added | COMB added |
|--------------------|----------|---------------|------------|
| 4 against 8 and up | 126      | 11            | 66         |
| 2 against 4 and up | 39       | 11            | 73         |

The critical path of every run is a butterfly of stage pair 0 or 1 with the
`-j` rotation ahead of it, two carry chains that end in the RAM write data
from run 2 on. In run 4 it is 6.85 ns, 2.47 ns of it logic and 4.38 ns
routing:

    Info:   clk-to-q  0.40  0.40 Source stage_1a.out_re_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.85 Source stage_1b.g_ram.line.0.3$DPRAM_COMB1.WD

The first version of twiddle 2 took 546 LUT4 alone. Yosys merged each
chain of additions into a `$macc` cell (three in the coarse netlist) and
mapped it to full adders in LUTs. Commit 8c4a847 places one two-input adder
between each pair of registers and rounds the pair output straight into the
operands `+-re` and `+-im`, so twiddle 2 alone came to 200 CCU2C, 239 LUT4,
589 FF and 9 DPR16X4, against 56 CCU2C, 38 LUT4, 333 FF and 4 MULT18X18D
for the former multiplier twiddle. Both twiddles now take the rounding of
their pair and six cycles, so the latency stays 84 + k'.

The four-word RAM of the plain powers in twiddle 2 first had a write pointer
without reset. Icarus kept it unknown, every transform output was unknown,
and `tb_s_fft64` still passed because it compared with `!=`. Commit 332de27
makes the testbench compare with `!==` and reject an unknown `out_valid`,
and it then failed on that version:

    FATAL: tests/unit/s_selfcheck/tb_s_fft64.sv:63: FAIL: 25600 of 25600 bins differ

The gate testbench of the spectral unit failed on it too (26 passed, 126
failed). The pointer is now reset.

Commit 3a0dbde forms twiddle 1 from `c (re + im)`, `re (s - c)` and
`im (c + s)`. The sum `re + im` reaches +131,072 and would wrap on the
18-bit multiplier input, so it enters as `-|re + im|` with `c` negated. A
trial that fed the sum directly failed the FFT testbench, so the model
vectors reach this case:

    FATAL: tests/unit/s_selfcheck/tb_s_fft64.sv:63: FAIL: 192 of 25600 bins differ

Twiddle 1 alone went from 80 CCU2C, 174 LUT4, 390 FF and 4 MULT18X18D to
126 CCU2C, 209 LUT4, 441 FF and 3 MULT18X18D.

## Verification

`tb_s_fft64` now checks that every bin leaves 84 + k' cycles after the first
sample of its block. With 85 written as the expected latency it failed:

    FATAL: tests/unit/s_selfcheck/tb_s_fft64.sv:64: FAIL: 25600 of 25600 bins off the latency of 85

On commit 3a0dbde it passes with 25,600 bins (forward and inverse blocks of
random, full-scale corner, tone and small samples, with gaps of 0, 1, 5 and
40 cycles). Since commit d2db09b the testbench then cuts a block by a
one-cycle reset and sends the first eight blocks again, which must come out
alone and on time. With the fill flag removed and the RAM starting at zero,
that part failed:

    FATAL: tests/unit/s_selfcheck/tb_s_fft64.sv:68: FAIL: 26151 outputs for 26112 inputs
 `make s-selfcheck`, `make lint-s` and `make verif-unit` (21
passed, 0 failed) pass on a copy of the committed tree. The spectral unit
benches (`tests/unit/s_spectral/run_tests.sh`) pass and fail their
corrupted vectors, with 152, 182, 34,254, 3,568 and 8,125 checks passed.
The lane testbench of the spectral engine (`tb_s_lane`, two transforms in
the lane) passes 933 passes of 46 gates on commit 3a0dbde, every word,
timing and result.

## Not checked

The spectral unit benches were run with `model/rsp/spectral.py` of the
parent of commit ae004d2, because the cleaning-vector generator calls
`spectral.combine`, which that commit removed, and fails on the committed
model. In the shared working tree `make verif-unit` failed the refit bench
on an uncommitted decision unit that does not parse, so it was run on a
copy of the committed tree. The runs used one seed and no floorplan, and
no run placed the transform inside the spectral unit.

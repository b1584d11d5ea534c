# Out-of-context runs: spectral unit blocks

## Setup

The blocks of the spectral unit were synthesized alone with `synth_ecp5`
(read with `read_slang`) and placed and routed with `nextpnr-ecp5 --85k
--package CABGA554 --speed 8 --out-of-context --placer static --freq 120`, a
third above the 90 MHz back-end clock. The script is
`tests/unit/s_spectral/ooc_spectral.sh <top> <run name>`, and it ends with
`scripts/ooc_s/ooc_check.py`, which fails the run below 120 MHz. `rsp_mult`
instantiates the MULT18X18D primitive for synthesis, so the script reads the
ECP5 cell library black boxes before the sources. The runs read the working
tree, which held an uncommitted change of `rsp_mult.sv` (the DSP-register
version) by its owner. No run used a seed other than the default. The
unit top `rsp_s_spectral` is not built, so the largest block measured is
`rsp_s_spectral_decide` (steps 1 to 9 of a gate).

## Results

The runs are listed below in order. LUT4 is the yosys count, COMB the
nextpnr TRELLIS_COMB count (LUT4 and carry cells), FF the TRELLIS_FF count.

| Run | Top (commit)            | LUT4   | COMB   | FF     | EBR | MULT18 | Fmax (MHz) |
|-----|-------------------------|--------|--------|--------|-----|--------|------------|
| 1   | front (67c8cae)         | 16,454 | 20,914 | 17,382 | 8   | 28     | 38.1       |
| 2   | front (0cc80ec)         | 7,525  | 12,503 | 11,964 | 6   | 28     | 38.8       |
| 3   | front (42e89dd)         | 6,312  | 11,320 | 12,118 | 6   | 28     | 51.6       |
| 4   | front (213d772)         | 6,199  | 11,091 | 12,117 | 6   | 28     | 89.0       |
| 5   | decide (213d772)        | 20,092 | 34,202 | 28,118 | 21  | 73     | 73.3       |
| 6   | front (ced0a2b)         | 6,199  | 11,091 | 12,163 | 6   | 28     | 87.0       |
| 7   | decide (ced0a2b)        | 20,691 | 35,275 | 28,763 | 21  | 73     | 72.8       |
| 8   | front (9286c1f)         | 6,216  | 11,140 | 12,169 | 6   | 27     | 86.8       |
| 9   | front (10227aa)         | 6,205  | 11,127 | 12,171 | 6   | 27     | 109.5      |
| 10  | decide (10227aa)        | 20,759 | 35,805 | 28,835 | 21  | 63     | 46.5       |
| 11  | front (26a6204)         | 6,218  | 11,140 | 12,250 | 6   | 27     | 123.3      |
| 12  | decide (5da6966)        | 20,884 | 35,548 | 28,818 | 21  | 63     | 78.0       |

Run 11 is the first to meet 120 MHz, for the front stage alone:

    PASS rsp_s_spectral_front: Fmax 123.29 MHz (target 120), LUT4 11140, FF 12250, EBR 6, MULT18 27

Every run of the whole decision sequence failed the target.

## Causes and fixes

Run 1 built the series, power and spectrum stores of the front stage from
flip-flops, because each had two or three read ports (the transform feed,
the peak scan and the read port). One read port per store, with the
address chosen by the phase, put them into DP16KD and distributed RAM in
run 2 (LUT4 16,454 to 7,525). Both runs failed on the noise per bin, a
variable shift of an 80-bit product with its rounding and the reference
compare in one cycle:

    Info:      setup  0.00  25.80 Source reference[0]_TRELLIS_FF_Q_12.M
    Info: 8.79 ns logic, 17.01 ns routing

The noise is now formed by `rsp_s_spectral_noise`, one bit of shift a
cycle, and the peak alignment of the trip order in the same way. Run 3
then failed on the block peak of the windowed series, a chain of four
magnitude compares into the block shift (19.4 ns). The block shift needs
only the bit length of the peak, which the OR of the magnitudes has as
well, so every such peak became an OR (run 4, 89.0 MHz). The same commit
made the band decision's five-bin sum a running sum, its lag rounding
serial and its signed products accumulate with their sign, and split the
subtraction of the cleaning block over two cycles.

Run 4 failed on the clutter test, the step decode selecting `core` into a
104-bit compare and the write enable of the result (11.2 ns, 5.8 ns of it
routing). Run 5, the whole decision sequence, failed inside the cleaning
block: the block RAM of the cleaned spectrum fed the source multiplexer,
the normalizing shift and the transform input register in one cycle, with
10.2 ns of routing. Synthesis of run 5 also reported two drivers on the
scan counter and clutter sums of `rsp_s_spectral_decide`, which the
simulator had resolved by order. Commit 3559690 drives them from one
process, and commit ced0a2b registers the test compare and every block RAM
output a second time in the cleaning block.

Run 6 then failed on the path from the step counter through the test level
times three into the serial multiplier (11.5 ns), which commit 9286c1f
removed by registering the three products at gate start. Run 7 failed in
the band decision, from the lowest region offset through its square into
the multiplier operand (13.7 ns), and run 8 on the enable of the decision
steps of the front stage, four busy flags combined into the clock enable
of the decision registers:

    Info:   clk-to-q  0.40  0.40 Source multiply_busy_TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 9.69 ns routing

Commit 10227aa runs the decision steps on a registered ready flag, which
took the front stage to 109.5 MHz in run 9, where a block RAM word without
its output register fed the normalizing shift (9.1 ns, 4.26 ns of it the
RAM clock-to-out). Commit 26a6204 registers that word once more, and run 11
passed at 123.3 MHz. The same commit 10227aa moved the squares of the band
decision ahead of the moments as shift-and-add products, which took the
multipliers from 73 to 63 but made a 12-term adder chain, and run 10 of the
decision sequence failed on it at 46.5 MHz:

    Info:   clk-to-q  0.40  0.40 Source band_decide.region_low_TRELLIS_FF_Q_1.Q
    Info: 8.76 ns logic, 12.76 ns routing

Commit 5da6966 takes those squares from a 64-entry table and applies
`band_k` as two serial products. Run 12 on that commit reached 78.0 MHz
and failed in the cleaning block, from its step counter through the
source selection into a transform input register (3.48 ns logic, 9.33 ns
routing), so the decision sequence has no passing run.

## Budget

The budget for two spectral units with the refit engine is 14,000 LUTs, 56
EBR and 20 MULT18X18D. The decision sequence alone takes about 20,700 LUT4,
21 EBR and 63 to 73 MULT18X18D (runs 7 and 10), and the refit engine alone takes 11,019 LUT4 and 23
MULT18X18D, so the budget is exceeded by a wide margin. Of the 73
multipliers of run 7, 32 are in the four `rsp_s_fft64` (two lanes in the front
stage, two in the cleaning block), 12 in the two `rsp_s_remodulate`, 7 in
the window block, 8 in the two H+V power squarers, 3 in the lag-one
product, 1 in the band distance and 2 in the logarithms. The rest are
small variable squares of the band and notch blocks (region length,
`band_k`, `band_min`, `band_max`, notch half-width) that yosys mapped to
DSPs and that a shift-and-add or a table would replace. One pair of
transform lanes shared by every step would remove 16 MULT18X18D, about
4,000 LUT4 and about 7,500 FF, and one shared power squarer 4 more.

## Not checked

No run covers the separation, the final spectra sequence or the refit
store load, which are not built. No placement with a floorplan region and
no run of the whole core were made.

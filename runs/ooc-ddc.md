# Out-of-context run: one down-converter (rsp_ddc)

## Setup

The unit is synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 133 --seed 1`, a third above the
100 MHz sample clock. The target is `make ooc-fe-ddc`, which also checks the
report: at least 133 MHz, at most 24 MULT18X18D and 6 EBR.

## Result

The last run, on the RTL of commit 48ef7bd, passed at 183.2 MHz, and a
rerun on 2b37e3e, whose down-converter RTL is the same, gave the same
figures. The
resources and clock of the recorded states are listed below.

| State (commit)                         | LUT4 | CCU2C | DPR16X4 | FF   | EBR | MULT18X18D | Fmax (MHz) |
|----------------------------------------|------|-------|---------|------|-----|------------|------------|
| history in distributed RAM (c7c50f7)   | 5891 | 984   | 1152    | 7401 | 2   | 24         | not placed |
| history in EBR, taps in FF (no commit) | 2402 | 984   | 0       | 7347 | 6   | 24         | not placed |
| taps in distributed RAM (23dfcf4)      | 1556 | 987   | 40      | 6227 | 6   | 24         | 144.2      |
| write bank from the front end (907facf)| 1557 | 987   | 40      | 6228 | 6   | 24         | 154.6      |
| second product register (5f159e0)      | 1554 | 986   | 40      | 7074 | 6   | 24         | 151.2      |
| operand per multiplier (f26c319)       | 1555 | 986   | 40      | 7394 | 6   | 24         | 156.6      |
| saturation without compares (96d898d)  | 1608 | 844   | 40      | 7394 | 6   | 24         | 168.9      |
| two fabric registers a side (ec44b5f)  | 1610 | 844   | 40      | 8994 | 6   | 24         | 157.8      |
| DSP registers, all pins tied (no commit)| 1607 | 844   | 40      | 7398 | 6   | 24         | not routed |
| DSP input and output registers (48ef7bd)| 1607 | 844   | 40      | 7398 | 6   | 24         | 183.2      |

Placed utilisation of the last run was 3,837 TRELLIS_COMB, 7,398
TRELLIS_FF, 40 TRELLIS_RAMW, 6 DP16KD and 24 MULT18X18D. The later states
carry the fixes of the whole front end (see its run record). The
flip-flops they add are a second register after every product and one
operand register per multiplier, and the last state drops 142 carry cells
from the saturations. Lines from the nextpnr log of the run on
907facf follow.

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source mixer.sample_r_TRELLIS_FF_Q_12.Q
Info:    routing  1.93  2.33 Net mixer.sample_r[12] (91,36) -> (91,58)
Info:      logic  3.07  5.40 Source mixer.nsin_r_MULT18X18D_A9.P28
Info:    routing  1.07  6.47 Net mixer.nsin_r_MULT18X18D_A9_P9[28] (91,58) -> (91,59)
Info: Max frequency for clock 'clk': 154.58 MHz (PASS at 133.00 MHz)
```

That path is a multiplier used without its internal registers (3.07 ns
through the MULT18X18D) between fabric registers, which is how yosys maps
`*` of registered operands. On 96d898d the critical path is again a
multiplier, now with its own operand register, at 5.92 ns.

```
Info:   clk-to-q  0.40  0.40 Source lowpass.folded_q[0]_TRELLIS_FF_Q_20.Q
Info:      logic  3.07  4.77 Source lowpass.g_lane[1].lane_tap_q_MULT18X18D_B9.P0
Info:      setup  0.00  5.92 Source lowpass.product_q[0]_TRELLIS_FF_Q_37.M
Info: Max frequency for clock 'clk': 168.89 MHz (PASS at 133.00 MHz)
```

## Failures and fixes

The first instance of the MULT18X18D with its registers tied every unused
input to a constant, including the cascade and the second to fourth clock,
enable and reset pins. Routing failed with `Failed to find a route for arc
362 of net $PACKER_GND_NET`. Only the pins that the yosys map drives are
now connected (A, B, C, the sign and source selects, CLK0, CE0 and RST0),
and the unit routes at 183.2 MHz. Its critical path is now the
clock-to-output of a history EBR (4.26 ns) into a fabric register.


The first synthesis placed the matched-filter history in 1,152 DPR16X4
cells instead of block RAM. The write and the read were in one process,
which asks for read-before-write on a collision, and no EBR mode gives that
between two ports. The read was moved to its own process. Forcing block RAM
then failed with `no valid mapping found for memory` because the read
register was an element of an array declared outside the generate loop, so
slang made it a memory of its own and the read port had no output register.
A local register per copy fixed it, and the four history copies and the
coefficient banks now take one PDPW-mode EBR each.

The low-pass taps of both banks were registers read through an 8-to-1
multiplexer per lane, about 700 LUTs and 1,152 flip-flops. They are now one
8 x 18 distributed RAM per lane, which cannot be initialized from the table
file, so a loader copies `fe_lowpass.hex` into both banks in the first 64
cycles after configuration.

## Not checked

Only seed 1 was run. The unit was not placed with a floorplan constraint,
so the spread between DSP rows of opposite sides is covered by the routing
margin above, not by a run on the image floorplan.

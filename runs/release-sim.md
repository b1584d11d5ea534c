# Release simulations: netlist smoke test and four-state run of both images

## Setup

`make netlist-smoke` simulates the synthesized netlists of both images in
Verilator, and `make fourstate` the yosys elaboration of their RTL in
Icarus 13 with four-state values and no register initialization. Both use
the pin-level testbench `tests/release/tb_release.sv` of *Release Checks*,
sections 3 and 4. Every run was made on an export of the commit named.

## First runs with the core (89ef14e, afa0713)

The variant S netlist answered every register request and pulsed the
triggers, but failed one check:

```
ok   6 triggers, period 20000.0 ns
FAIL 0 time-series packets
11 passed, 1 failed
netlist-smoke s (verilator): FAIL after 1003 s
```

The RTL of the same image in Verilator failed the same way, so synthesis
was not the cause. The testbench checked 100 us after `RUN`, while the
front end holds every pulse for its 9,601-cycle delay line, so the first
gate leaves about 106 us after its trigger. Its short pulses also broke
the rule `R + 4*D*G + 256 <= PRT` of *Front End RTL*, section 4 (range zero
1,024, 32 gates, PRT 2,000). The testbench now writes range zero 400 and
waits up to 200 us more for the first packet (1ea36e5).

The four-state run of variant S could not start at afa0713:

```
FAIL fourstate s: yosys could not elaborate the RTL: rtl/core_s/rsp_core_s.sv:272:7:
  error: unsupported system task '$error'
```

With `SYNTHESIS` defined for the elaboration it ran, and besides the
missing packet the SRAM model reported unknown write data. A probe run
traced the first unknown to the matched-filter coefficient RAM of
`rsp_matched_filter`, which has no file in the image and was never written
by the testbench. Its content reached the gate words, the SRAM data and,
once the testbench waited for the packet, the RGMII data, where the
testbench's FCS check compared an unknown CRC with an unknown FCS and
passed the frame. On the device the block RAM reads zero after
configuration, which is what *Front End RTL*, section 5, states, so the
RAM now starts at zero in the source as well, and the testbench counts a
frame with an unknown byte as bad (4aa8885).

## Results

| Run | Commit | Time | Result |
|---|---|---|---|
| netlist-smoke g | 89ef14e | 151 s | 11 passed, 0 failed |
| netlist-smoke s | 89ef14e | 1,003 s | 11 passed, 1 failed, no time-series packet |
| netlist-smoke g | bfa479a | 195 s | 11 passed, 0 failed |
| netlist-smoke s | bfa479a | 1,076 s | 12 passed, 0 failed |
| fourstate g | afa0713 | 172 s | 15 passed, 0 failed |
| fourstate s | afa0713 | none | yosys stops at `$error` |
| fourstate s, SYNTHESIS defined | afa0713 | 980 s | 15 passed, 1 failed, unknown SRAM write data |
| fourstate s, without the RAM fix | 4aa8885 less its RAM change | 1,270 s | 13 passed, 3 failed, 10 frames with unknown bytes |
| fourstate g and s | 4aa8885 | 108 s and 1,105 s | 15 and 16 passed, 0 failed |

## Not checked

The smoke and four-state runs carry one short dwell at PRT 2,000 with the
matched-filter coefficients at zero, so the gate words are zero and no
product is compared with the model. The products are compared in the
top-level testbench and measured for rate in `make rates`.

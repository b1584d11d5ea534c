# Rate runs: front end to RGMII at full size

## Setup

`make rates` builds `tests/release/tb_rate_chain.sv` with Verilator 5.046
and runs one full dwell after a dwell of settling. The chain is
`timing_generator`, `rsp_front_end`, `ct_memory` with `sram_ctrl` and the
SRAM board model, and `eth_port` with its RGMII transmitter. The variant S
image cannot run whole yet because `rsp_core_s` is not written, so converter
capture, the host register path and the core are not in the chain, and the
corner turn is read at full speed. Settings: D = 10, 2,048 gates, 64-pulse
dwells, PRT 83,968 samples with range zero at 1,024, time series of H1 and
V1 over gates 0 to 1,679.

## Result

The run on the working tree at commit 6ed857d passed in 237 s (107 ms simulated,
481 us/s). Lines from the log:

```
RATE window 53.740 ms, one dwell
RATE converter samples 5373952 per channel: 100.000 MS/s per channel, 3 channels
RATE pulses 64, 0 not of 2,048 gates; slowest in-pulse gate rate 2.5000 M gates/s per channel
RATE recohered words 524544: 9.761 M words/s
RATE SRAM writes 524288: 9.756 M/s; reads 524288: 9.756 M/s (over the dwell)
RATE SRAM writes within pulses (gates 512 to 1,536), slowest pulse 10.000 M/s
RATE SRAM reads from the first to the last read of the window: 75.378 M/s over 6.955 ms
RATE time series 768 packets, 1075200 sample bytes: 160.06 Mb/s; 768 frames, 0 FCS errors, 0 dropped
RATE corner turn: 1 dwells written, 1 read, 0 overruns, 0 overflow pulses, 0 partial
8 passed, 0 failed
```

The required and measured figures are compared below.

| Quantity | Required | Measured |
|---|---|---|
| converter samples | 3 x 100 MS/s | 100.000 MS/s per channel |
| gates and pulses | 2,048 gates, 64-pulse dwells | 64 pulses of 2,048 gates, H and V |
| gate rate at D = 10 | 2.5 M/s per channel | 2.5000 M/s, slowest pulse |
| SRAM writes | 10 M/s | 10.000 M/s within pulses, 9.756 M/s over the dwell |
| SRAM reads | 10 M/s | one dwell (524,288) per dwell, 75.4 M/s while active |
| time series over RGMII | up to 160 Mb/s | 160.06 Mb/s, no packet dropped |
| products over RGMII | about 10 Mb/s | not measured |

## Failed on purpose

With `+decimation=11` the same PRT no longer holds 2,048 gates, and the run
fails as it must: 7 of 8 checks fail (`FAIL 64 pulses of 2,048 gates in the
dwell`, `FAIL 7636 SRAM writes in the dwell, want 524288`, `2 partial`
pulses), in 234 s.

## Image run, core tied off

The same settings were then reached over the host port on the RTL of the
variant S image, built with `RSP_MISSING_CORE_S` (`tb_release.sv` with
`RELEASE_RATE`), so converter capture and the host path are in the
measurement. The run on the working tree at commit f80aee0 passed its 15 checks in
745 s (108 ms simulated, 150 us/s):

```
RATE window 53.740 ms (one dwell)
RATE converter samples H 5373952 V 5373952 B 5373952 in 5373952 sample clocks: 100.000 100.000 100.000 MS/s
RATE pulses 64, 0 not of 2,048 gates, slowest in-pulse gate rate 2.5000 M gates/s per channel
RATE SRAM writes 524288 (9.756 M/s over the dwell), reads 0 (0.000 M/s)
RATE time series 768 packets, 1075200 sample bytes: 160.06 Mb/s
ok   1552 frames from the image, 0 FCS errors
```

No SRAM read was made, because the tied-off core never accepts the corner
turn's stream.

## Whole target

`make rates` (chain, then image) ran again on the working tree at commit
5068e99, after `rtl/core_s/rsp_core_s.sv` had appeared. The core does not
build yet (`Cannot find file containing module: 'rsp_s_spectral'`), so the
image ran with the core tied off. Both runs passed their checks with the
figures above (chain 224 s, image 820 s), and the target failed as it must:

```
rates: chain run PASS after 224 s
rates: image run with the core tied off finished after 820 s
FAIL products and image-level SRAM reads not measured: the core is missing or does not build
rates: FAIL
```

## Run with the core (89ef14e)

`make rates` on an export of 89ef14e ran the image with `rsp_core_s` in
place and passed in 13.8 minutes (chain 149 s, image 682 s). The core took
the whole dwell from the SRAM and its products left over RGMII:

```
RATE SRAM writes 524288 (9.756 M/s over the dwell), reads 524288 (9.756 M/s)
RATE time series 768 packets, 1075200 sample bytes: 160.06 Mb/s
RATE products 65536 bytes: 9.76 Mb/s
17 passed, 0 failed
rates: PASS
```

## Not checked

The products are measured over one dwell of the image run. Their byte
count (2,048 gates, two trips, 16-byte records) is set by the settings,
and their values are not compared with the model in this run.

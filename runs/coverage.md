# Coverage run: RTL line coverage

## Setup

`make coverage` runs `tests/release/coverage.py`. Every unit and top-level
testbench of `tests/run_verif.py`, the Verilator shell testbench, the core S
self-checks (`fft64`, `primitives`, `moments`, `input`) and the pin-level
golden-image testbench `tb_release` are built with `--coverage-line`, with
coverage off in `tests/`. A census build of every rtl/ file adds all line
points at count zero, so unreached files count. Only testbenches that pass
are merged; the rest are listed and the target fails.

## Result

The last run, `make coverage` on the working tree at commit 5654472, took
135 s and failed at 67.7% of 5,618 lines, against 90%. Lines from the
report:

```
rtl/shell/timing_generator.sv                    56     56  100.0%
rtl/top/rsp_top_s.sv                              1      0    0.0%
Total                                          5618   3803   67.7%
coverage: 67.7% of 5618 RTL lines in 135 s
FAIL rtl/core_s/rsp_core_s.sv stops the census build; its lines are not in the total
FAIL testbench ct_memory did not pass (109 passed, 3 failed); its lines are not counted
FAIL testbench top_s did not pass (not built, Verilator failed); its lines are not counted
FAIL total line coverage 67.7% is below 90%
coverage: FAIL
```

The figures by area are listed below.

| Area | Lines | Reached | Coverage |
|---|---:|---:|---:|
| rtl/shell | 2,356 | 1,974 | 83.8% |
| rtl/core_s | 2,468 | 1,038 | 42.1% |
| rtl/front_end | 793 | 791 | 99.7% |
| rtl/top | 1 | 0 | 0.0% |
| Total | 5,618 | 3,803 | 67.7% |

The runs of this session are compared below. The number of lines grows as
the core S units land.

| Run (commit) | Lines | Covered | Testbenches not counted |
|---|---:|---:|---|
| first (f80aee0) | 4,110 | 56.7% | 12, `regbus_bus` rejected with coverage on |
| testbench points off, core S self-checks in (30ccb9c) | 4,617 | 64.0% | 11 |
| census stopped by a unit that does not build (b939448) | 3,493 | 85.7% | 12, census failed |
| census leaves that unit out (f7629b1) | 5,566 | 55.7% | 10, `rsp_core_s.sv` out of the census |
| front-end, capture and register-bus testbenches pass again (5654472) | 5,618 | 67.7% | 4, `rsp_core_s.sv` out of the census |

The 85.7% run is not a result. `rsp_core_s.sv` had appeared but did not
build (`unknown module 'rsp_s_spectral'`), the census failed, and every
file that no passing testbench reached dropped out of the total. The run
did fail, but the figure was misleading, so the census now leaves out a
file that stops its build, names it, and keeps every other file.

## Cause

The shortfall is now the core S: its spectral units are reached by no
passing testbench until the top-level testbench runs, and `rsp_core_s`
does not build yet (`unknown module 'rsp_s_spectral'`). In the shell the
register files, the product formatter and the MDIO master have the most
lines not reached. The testbenches left out of the last count were:

| Testbench | Reason |
|---|---|
| top_s | `rsp_core_s` does not build |
| ct_memory, ct_memory_rate_5pc | 3 and 1 checks fail (stalled reader) |
| s_input | intake stall expectation fails under Verilator |

The two corner-turn testbenches fail the same way in `tests/run_verif.py`
without coverage. `s_input` is written for Icarus and fails only when built
with Verilator here; whether the testbench or the simulator is at fault was
not found. In the earlier runs the four
front-end testbenches (output words one cycle early), capture and regbus
failed as well, which is why the front end stood at 16.0%.

## Fix

An earlier run (56.7% of 4,110 lines) also lost `regbus_bus`, which
Verilator rejected with coverage on (`Impure function calls in sensitivity
lists` in its wait condition). Turning coverage off in `tests/`
(`tests/release/coverage.vlt`) removed the points from the testbench
functions and the testbench builds again. The core S self-checks were added
to the count at the same time.

## Failed on purpose

The threshold is seen to act alone with `--only release_g`: at
`--threshold 90` the run prints the files below 90% and
`FAIL total line coverage ... is below 90%`; at `--threshold 1` that line is
gone and only the missing core fails the run.

## Run with the whole core (bfa479a)

`make coverage` on an export of 89ef14e counted 97.9% of 7,247 lines and
still failed, because two core S self-checks did not pass under Verilator:

```
FAIL testbench s_fft64 did not pass (no result line, exit 1); its lines are not counted
FAIL testbench s_input did not pass (no result line, exit 1); its lines are not counted
```

Both testbenches drove their inputs with non-blocking assignments from
initial blocks, which Verilator runs as blocking, so the unit took each
input one edge early. The intake bench then saw 4,476 false stall cycles,
and the transform bench measured its latency one cycle off. With inputs
changed 1 ns after the edge and outputs read at the falling edge, both
simulators agree. The transform takes 83 + k' cycles, as `rsp_s_fft64` and
the lane's `FFT_LATENCY` have it, and the 84 of the arithmetic
specification and of the old bench was corrected (1613013). coverage.py
also looked for `PASS input` while the bench prints `PASS intake`
(fe520f8). The unused `rsp_s_wide_multiply` (0 of 6 lines) was removed
(bfa479a).

| Run (commit) | Lines | Covered | Testbenches not counted |
|---|---:|---:|---|
| 89ef14e | 7,247 | 97.9% | 2, `s_fft64` and `s_input` |
| 1613013 | 7,247 | 97.9% | none, passes |
| bfa479a | 7,241 | 98.0% | none, passes (412 s) |

The files still below 90% at bfa479a are listed below.

| File | Coverage | Lines not reached |
|---|---:|---:|
| rtl/core_s/rsp_s_decision_notch.sv | 74.8% | 30 |
| rtl/shell/ctrl_registers.sv | 79.9% | 39 |
| rtl/shell/fifo_sample.sv | 75.0% | 4 |
| rtl/shell/sample_registers.sv | 85.3% | 23 |

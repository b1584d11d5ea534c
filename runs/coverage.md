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

The last run, on the working tree at commit f7629b1, took 140 s and failed
at 55.7% of 5,566 lines, against 90%. Lines from the report:

```
rtl/shell/timing_generator.sv                    56     56  100.0%
rtl/top/rsp_top_s.sv                              1      0    0.0%
Total                                          5566   3101   55.7%
coverage: 55.7% of 5566 RTL lines in 140 s
FAIL rtl/core_s/rsp_core_s.sv stops the census build; its lines are not in the total
FAIL testbench front_end_d10_afc did not pass (5 passed, 6 failed); its lines are not counted
FAIL testbench top_s did not pass (not built, Verilator failed); its lines are not counted
coverage: FAIL
```

The figures by area are listed below.

| Area | Lines | Reached | Coverage |
|---|---:|---:|---:|
| rtl/shell | 2,329 | 1,937 | 83.2% |
| rtl/core_s | 2,447 | 1,038 | 42.4% |
| rtl/front_end | 789 | 126 | 16.0% |
| rtl/top | 1 | 0 | 0.0% |
| Total | 5,566 | 3,101 | 55.7% |

The runs of this session are compared below. The number of lines grows as
the core S units land.

| Run (commit) | Lines | Covered | Testbenches not counted |
|---|---:|---:|---|
| first (f80aee0) | 4,110 | 56.7% | 12, `regbus_bus` rejected with coverage on |
| testbench points off, core S self-checks in (30ccb9c) | 4,617 | 64.0% | 11 |
| census stopped by a unit that does not build (b939448) | 3,493 | 85.7% | 12, census failed |
| census leaves that unit out (f7629b1) | 5,566 | 55.7% | 10, `rsp_core_s.sv` out of the census |

The 85.7% run is not a result. `rsp_core_s.sv` had appeared but did not
build (`unknown module 'rsp_s_spectral'`), the census failed, and every
file that no passing testbench reached dropped out of the total. The run
did fail, but the figure was misleading, so the census now leaves out a
file that stops its build, names it, and keeps every other file.

## Cause

The shortfall is in testbenches that do not pass, not in lines that no test
tries to reach. The testbenches left out of the count were:

| Testbench | Reason |
|---|---|
| top_s | `rsp_core_s` not written, cannot run |
| front_end_d10_afc, front_end_d31, front_end_reset, front_end_banks | 6 or 7 checks fail, output words one cycle early |
| capture | 2 checks fail (valid again before two phase windows) |
| ct_memory, ct_memory_rate_5pc | 3 and 1 checks fail (stalled reader) |
| regbus | 3 checks fail (access cut by destination reset) |
| s_input | intake stall expectation fails under Verilator |

The same testbenches fail in `make verif-unit` without coverage, so the
instrumentation does not cause them. The front end is the largest gap,
because all four of its testbenches fail. The core S files of the spectral
front, window stretch, remodulation and output stage are reached by no
passing testbench until the top-level testbench runs.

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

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

The run on the working tree of commit 30ccb9c took 148 s and failed at
64.0% of 4,617 lines, against 90%. Lines from the report:

```
rtl/shell/timing_generator.sv                    56     56  100.0%
rtl/top/rsp_top_s.sv                              1      0    0.0%
Total                                          4617   2954   64.0%
FAIL rtl/core_s/rsp_core_s.sv is missing: the top-level testbench cannot run
FAIL testbench front_end_d10_afc did not pass (5 passed, 6 failed); its lines are not counted
FAIL total line coverage 64.0% is below 90%
coverage: FAIL
```

The figures by area are listed below.

| Area | Lines | Reached | Coverage |
|---|---:|---:|---:|
| rtl/shell | 2,248 | 1,790 | 79.6% |
| rtl/core_s | 1,580 | 1,038 | 65.7% |
| rtl/front_end | 788 | 126 | 16.0% |
| rtl/top | 1 | 0 | 0.0% |
| Total | 4,617 | 2,954 | 64.0% |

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

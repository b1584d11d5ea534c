# Engine schedule: contexts against the gate latency

## Setup

`scripts/engine_schedule.py` models the schedule of the spectral block
engine cycle by cycle, without its arithmetic. It draws 378 gates with the
weather model (seven scenes, dwells of 16, 32 and 64 pulses, the window
chosen automatically, forced to Hamming and forced to Blackman, six gates
each) and runs `process_gate_ops` on every gate with counters on the
decision functions. Each trace is turned into the issue order of the
programme in section 4 of the engine specification, with the `PEAK`
passes and `FINAL` tasks that the trace leaves out. The scenes are clutter
50 dB over weather, weather in both trips, clutter with a second trip,
weather of 1 and 2 m/s width alone, trip 2 clutter with both notches
forced, and receiver noise only.

Three gate sequences were run. The mix is 2,400 gates drawn at random from
the traces. The worst run is 400 gates drawn from the 5% of traces with the
longest chain (Hamming with four iterations), back to back. The third puts
the worst run in the middle of the mix (2,800 gates). A gate starts every
2,240 cycles and is dropped as an overrun when no context is free. A gate
is late when its `done` comes after the hand-off of the last slot of its
latency, `(LATENCY_SLOTS - 1) x 2,240 + 2,136` cycles after its start.

The rules are those of `rsp_s_sequencer`. A context issues its steps in
programme order, except that the residual update (step 29) goes before the
solution update (step 28). A step waits until the slots it reads are
written, and the decision tasks, `PEAK` passes and the steps after them
wait until every earlier step of the context is complete. Per unit the
oldest gate goes first, except that window passes and steps 3 to 5 go
ahead (`--oldest-first` turns the second exception off). A chosen step
waits for its banks and holds its unit meanwhile.

## Figures

The figures are those of the engine specification, section 3, and the
issue delay is measured on the sequencer. They are listed below.

| Figure                  | Cycles                                                 | Source              |
|-------------------------|--------------------------------------------------------|---------------------|
| lane pass               | next take after 65, done after 178                     | section 3.2         |
| vector pass             | next take after 65, writes from 28, done after 96      | section 3.3         |
| ratio                   | 26                                                     | section 3.4         |
| `PROBE`                 | 288                                                    | section 3.5         |
| `TRIP_A`                | 303, or 523 with a notch (band decision of trip B)     | section 3.5         |
| `TRIP_B`                | 303, or 523 with a second band decision                | section 3.5         |
| `BAND_A`                | 305, or 525 with a second band decision                | section 3.5         |
| `FINAL`                 | 105                                                    | section 3.5         |
| done to dependent take  | 13                                                     | sequencer, 11 to 14 |
| bank read port          | 66 after a take, `P` also through the lane's dot reads | sequencer           |

A gate alone on the engine takes about 4,320 cycles (Blackman, no
separation) and at most 9,036 cycles (Hamming, four iterations), 4.03
slots.

## First run: five contexts

The first run took the first version of the specification: a vector pass
done after 80 cycles, a ratio of 48, decision tasks estimated from the
model's work (`PROBE` 228, `TRIP_A` 320 to 548, `TRIP_B` 420 to 520,
`BAND_A` 320 to 776, `FINAL` 60) and an issue delay of 8. Five contexts
missed the five-slot latency:

```
contexts sequence        gates overrun late window  max    99.9%  mean   lane   vector ratio  decide
       5 mix              2400      22  108      0   5.55   5.36   3.51  57.4%  39.2%   8.5%  70.6%
       5 worst             400      57  272      0   5.71   5.70   5.16  72.8%  51.3%  14.6%  67.3%
       5 mix then worst   2800      79  368      0   6.01   5.83   3.72  59.7%  41.0%   9.4%  70.2%
FAIL 5 contexts miss a deadline, a window slot or a start
```

A gate's chain of about 9,000 cycles waits on average about 600 cycles
for the lane and as long again for the decision unit, so it grows past
11,096 cycles. More contexts removed the overruns but not the late gates,
and from six contexts on the window passes of a new gate slipped out of
their slot behind older gates' probe transforms and `PROBE` tasks. Giving
steps 3 to 5 the priority of the window passes removed those misses. Seven
contexts with a seven-slot latency met every gate, and the specification
was changed to that.

## Result at the current figures

With the figures of the table above, seven contexts and a seven-slot
latency leave one overrun and one late gate of the 2,800. The runs are
compared below ("mix then worst" unless noted, latencies in slots after
start).

| Contexts | Latency | Steps 3 to 5 | Change               | Overrun | Late | Window | Max  | 99.9% |
|----------|---------|--------------|----------------------|---------|------|--------|------|-------|
| 4        | 5       | first        |                      | 356     | 100  | 0      | 5.35 | 5.30  |
| 5        | 5       | first        |                      | 77      | 334  | 0      | 5.98 | 5.83  |
| 6        | 5       | first        |                      | 16      | 509  | 0      | 6.50 | 6.29  |
| 6        | 7       | first        |                      | 16      | 0    | 0      | 6.50 | 6.29  |
| 7        | 7       | oldest first |                      | 0       | 0    | 35     | 6.66 | 6.54  |
| 7        | 7       | first        |                      | 1       | 1    | 0      | 7.08 | 6.81  |
| 7, worst | 7       | first        |                      | 0       | 0    | 0      | 6.68 | 6.64  |
| 8        | 7       | first        |                      | 0       | 1    | 0      | 7.08 | 6.84  |
| 8        | 8       | first        |                      | 0       | 0    | 0      | 7.08 | 6.84  |
| 7        | 7       | first        | issue delay 10       | 0       | 0    | 0      | 6.85 | 6.53  |
| 7        | 7       | first        | issue delay 8        | 0       | 0    | 0      | 6.83 | 6.56  |

From the run with the default options:

```
contexts sequence        gates overrun late window  max    99.9%  mean   lane   vector ratio  decide
       7 mix              2400       0    0      0   5.90   5.57   3.52  58.8%  39.9%   4.6%  67.8%
       7 worst             400       0    0      0   6.68   6.64   5.90  86.1%  60.3%   9.2%  72.0%
       7 mix then worst   2800       1    1      0   7.08   6.81   3.87  62.8%  42.9%   5.3%  68.5%
FAIL 7 contexts miss a deadline, a window slot or a start
```

Seven contexts are at the edge. With the earlier decision figures of
section 3.5 (`PROBE` 331, two band decisions 521) the same run met every gate
(6.86 slots at most), and a few cycles either way in a unit or in the
issue delay move a gate across the deadline. The lane is busy 86% of the
time in the worst run and the decision unit 72%. An issue delay of 10
cycles, three fewer than the sequencer has, meets every gate with 7
contexts, as does a latency of 8 slots with 8 contexts. The count does not
fall steadily with the issue delay, though: 11 cycles leave 2 overruns and
2 late gates and 12 cycles one late gate, so a shorter pipeline alone
gives no margin that can be relied on.

Three things on the way moved the result. Putting step 29 before step 28
lets beta be formed while the solution is updated and saves up to 65
cycles an iteration. The read of `P` for the lane's dot product comes with
the transform output, from 101 to 164 cycles after the take, which the
engine testbench found as wrong dot products when a vector pass read `P`
meanwhile. The sequencer first held `P` for 168 cycles after such a take.
At the decision estimates of the first run that left 24 overruns and 108
late gates in the worst run, against 1 and 1 without the hold. It now lets
other passes read `P` in the 36 cycles after the take, in which their
reads end before the lane's, and only once the reads of the dot product
before have ended. The engine testbench found that last condition missing
as well, when two step 26 passes were taken 65 cycles apart with a vector
pass reading `P` between them.

## Checks

The script fails (exit status 1) when the required number of contexts
(`--require`, 7 by default) drops a gate, finishes one after the deadline
or lets a window pass miss its slot, and when that number was not
simulated. It also fails when a trace holds a pass at a step that the
programme does not have, when a step that every gate runs is missing, when
the number of lane passes differs from `process_gate`'s count, and when a
slot is written before an earlier reader of its context is through. It
failed at five contexts and at seven as shown above, passed with an issue
delay of 10 (`--issue-delay 10`), and failed on a trace with one pass
moved to step 99:

```
ValueError: lane pass at step 99
```

## Not modelled

The arithmetic and the data of the passes are not modelled, only their
kinds, banks and the branches that the traces took. The decision task
figures are the longest chains of section 3.5, taken for every task of
their kind and branch. No trace had a `TRIP_B` with a second band
decision, so its 523 cycles never entered. The sequencer selects for one
unit a cycle in turn, which the model folds into the issue delay of 13
(the sequencer gives 11 to 14). The copy of the phase differences at
`start` and the hand-off itself are not modelled.

## Deadlock at gate 510

The engine top testbench was run on 2,048 gates (vector draw 7, bench
seed 1) with the RTL of 06f1e32. Gates 0 to 509 came out bit for bit with
a worst latency of 5.88 slots, and then no unit took another step, so every
later start overran. From the end of that log:

```
FAIL gate 510 (dwell85_gate0): no done by its deadline, 17816 cycles after start
FAIL overrun at cycle 1160362
STOPPED units: decision task_valid 0 task_ready 1 (context 0, kind 4), lane issue_valid 0 issue_ready 1, vector issue_valid 0 issue_ready 1
engine: 510 of 2048 gates done, up to 16 in flight
4874177 passed, 6128 failed
```

The STOPPED lines of the bench name the next lane and vector pass of each
gate (step 37 for gate 510), which hides the decision steps in between. A
dump of the sequencer 3,000 cycles after the last take showed every context
at a decision step (36 twice, 32, 14 twice and 5 three times), no step in
any issue register, every unit idle and no bank busy, with the decision
unit reserved. A reservation ends only with the take of the step that made
it, and a decision step can be selected only while its unit is free, so the
reservation held itself. The lane and the vector unit starved once every
context had reached a decision step. No two contexts waited on each other.

The reservation was lost at cycle 1,153,015. The decision unit's turn then
held the end of gate 509 (context 2) and the `TRIP_B` task of context 4,
and the end was older and was chosen. The sequencer formed the reservation
from every candidate of the turn that had a unit, not from the chosen one,
and the end of a gate commits without a unit, so no take followed. It needs
a gate end and a decision task in the same turn with the end ahead, which
happened once in 1.15 million cycles. The 400-gate stop at gate 274
(ee34795), where the `FINAL` task of trip B was never issued, fits the same
cause but was not rerun. The sequencer change after it most likely moved
the turns rather than curing it.

The reservation is now formed from the chosen context alone. A watchdog in
the sequencer (simulation only) stops with an error when a unit stays
reserved for 16 cycles with no step in its issue register, and names the
contexts that wait for it. The longest such reservation on the 2,048 gates
is 8 cycles (the ratio unit, 7 for the others). On the unfixed sequencer it stopped the run about 7,300
cycles before the first missed deadline:

```
sequencer: context 4 (tag 1) waits at step 14 for the decision unit
[11530325000] %Error: rsp_s_sequencer.sv:1244: Assertion failed in tb_s_engine.dut.sequencer.unnamedblk18: decision unit reserved for 16 cycles with no step on its way
```

The 2,048-gate runs are compared in the table below. The unfixed sequencer
at the current lane stops at the same gate as at 06f1e32.

| Run                         | Sequencer | Gates done | Worst latency          | Mean latency | Checks                     |
|-----------------------------|-----------|------------|------------------------|--------------|----------------------------|
| 06f1e32                     | unfixed   | 510        | 5.88 slots (gate 507)  | 3.37 slots   | 6,128 failed               |
| current RTL, with watchdog  | unfixed   | stopped    |                        |              | error at 11,530,325 ns     |
| current RTL, with watchdog  | fixed     | 2,048      | 6.13 slots (gate 1289) | 3.39 slots   | 5,681,348 passed, 0 failed |

The sequencer with eight contexts was also placed and routed alone
(`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static
--freq 120`). The fix puts the age priority of the turn in front of the
reservation, which becomes the worst path, so the sequencer loses about
13 MHz but still meets 120 MHz. An alternative that places a gate end
behind every decision task in the registered priority matrix, so that the
reservation can stay with the candidates, keeps that path out. It passed
the 2,048 gates and the 60-gate run as well, but it changes a priority rule
and costs 142 LUT4, so it was not taken. The results are listed below.

| Sequencer                          | Seed | Fmax (MHz) | LUT4   | FF    | Worst path                       |
|------------------------------------|------|------------|--------|-------|----------------------------------|
| before the fix                     | 1    | 134.6      | 10,747 | 8,332 | lane reads to a bank counter     |
| fix                                | 1    | 121.5      | 10,745 | 8,332 | turn to the decision reservation |
| fix                                | 2    | 121.2      | 10,745 | 8,332 |                                  |
| fix                                | 3    | 121.5      | 10,745 | 8,332 |                                  |
| gate end behind decision tasks     | 1    | 124.2      | 10,887 | 8,332 | lane reads to a bank counter     |
| gate end behind decision tasks     | 2    | 125.1      | 10,887 | 8,332 |                                  |
| gate end behind decision tasks     | 3    | 128.1      | 10,887 | 8,332 |                                  |

With the fix the engine top testbench passes its 60 gates (and fails the
changed expected word), the core testbench passes with its corrupted record
caught, the 400-gate run of the engine testbench passes, and the top group
of the verification runner passes `top_s` (2,512 checks, 0 failed). At most
6 gates were in flight in the fixed 2,048-gate run. The watchdog catches
only a reservation left without its step, not a wait between contexts on
banks or `P`, which none of these runs showed.

# Engine schedule: contexts against the five-slot latency

## Setup

`scripts/engine_schedule.py` models the schedule of the spectral block
engine cycle by cycle, without its arithmetic. It draws 378 gates with the
weather model (seven scenes, dwells of 16, 32 and 64 pulses, the window
chosen automatically, forced to Hamming and forced to Blackman, six gates
each) and runs `process_gate_ops` on every gate with counters on the
decision functions. Each trace is turned into the issue order of the
programme in section 4 of the engine specification, with the `PEAK` passes
and `FINAL` tasks that the trace leaves out. The scenes are clutter 50 dB
over weather, weather in both trips, clutter with a second trip, weather of
1 and 2 m/s width alone, trip 2 clutter with both notches forced, and
receiver noise only.

Three gate sequences were run. The mix is 2,400 gates drawn at random from
the traces. The worst run is 400 gates drawn from the 5% of traces with the
longest chain (Hamming with four iterations and the long decision tasks),
back to back. The third puts the worst run in the middle of the mix (2,800
gates). A gate starts every 2,240 cycles and is dropped as an overrun when
no context is free.

The rules are those of the sequencer. A context issues its steps in
programme order. A step waits until the slots it reads are written, and
the decision tasks, the ratios, the `PEAK` passes and the step after each
of them wait until every earlier step of the context is complete. Per unit
the oldest gate goes first, except that the window passes go ahead of any
vector pass. A chosen step waits for its banks and holds its unit
meanwhile. A vector pass that writes a bank waits while a lane pass that
writes the same bank was taken in the last `WRITE_DELAY + 48` cycles.

## Figures assumed

The unit figures come from the engine specification where it gives them.
The decision tasks are estimates built from the work that the model did
for each task, so they vary with the gate. They are listed below.

| Figure                 | Cycles                                        | Source        |
|------------------------|-----------------------------------------------|---------------|
| lane pass              | 64 at the input, done after 112 + 64 + 8      | section 3.2   |
| vector pass            | 64, writes from 16, done after 80             | estimate      |
| ratio                  | 48                                            | section 3.4   |
| row scan               | 64                                            | estimate      |
| tests, notch width     | 100 each                                      | estimate      |
| band decision          | 256 each                                      | estimate      |
| `PROBE`                | 228 (two row scans, tests)                    | estimate      |
| `TRIP_A`               | 320 to 548 in the traces                      | estimate      |
| `TRIP_B`               | 420 to 520 in the traces                      | estimate      |
| `BAND_A`               | 320 to 776 in the traces                      | estimate      |
| `FINAL`                | 60                                            | estimate      |
| done to dependent take | 8                                             | sequencer     |
| deadline               | 11,096 after start (hand-off of the 5th slot) | core top      |
| window passes          | gate buffer reads end by start + 2,240        | section 4     |

A gate alone on the engine takes 4,418 cycles (Blackman, no separation) to
9,348 cycles (Hamming, four iterations), 4.17 slots at most, which leaves
1,748 cycles for waiting on the units.

## Result

At the figures above, five contexts do not meet the five-slot latency.
From the run with the default options:

```
contexts sequence        gates overrun late window  max    99.9%  mean   lane   vector ratio  decide
       5 mix              2400      22  108      0   5.55   5.36   3.51  57.4%  39.2%   8.5%  70.6%
       5 worst             400      57  272      0   5.71   5.70   5.16  72.8%  51.3%  14.6%  67.3%
       5 mix then worst   2800      79  368      0   6.01   5.83   3.72  59.7%  41.0%   9.4%  70.2%
FAIL 5 contexts miss a deadline, a window slot or a start
```

The lane is busy 57% of the time in the mix and 85% in the worst run, and
the decision unit 70%. A gate waits on average about 600 cycles for the
lane and as long again for the decision unit, so its chain of about 9,000
cycles grows past the deadline. More contexts remove the overruns but
not the late gates, because every extra gate in flight adds to the queue at
the lane. Six contexts also let the window passes of a new gate slip out
of their slot, since the probe transforms and `PROBE` wait behind older
gates. Giving steps 3 to 5 the priority of the window passes
(`--probe-priority`) removes those misses and nothing else.

The runs are compared below. Latencies are in slots after the gate's
start, and "late" counts gates done after the deadline of the line.

| Change                                            | Contexts | Latency | Overrun | Late | Window | Max  | 99.9% |
|---------------------------------------------------|----------|---------|---------|------|--------|------|-------|
| none, mix then worst                              | 4        | 5       | 353     | 138  | 0      | 5.47 | 5.40  |
| none, mix then worst                              | 5        | 5       | 79      | 368  | 0      | 6.01 | 5.83  |
| none, mix then worst                              | 6        | 5       | 14      | 498  | 14     | 6.32 | 6.16  |
| probe priority                                    | 6        | 5       | 15      | 564  | 0      | 6.45 | 6.13  |
| decisions / 2, probe priority                     | 5        | 5       | 10      | 23   | 0      | 5.33 | 5.13  |
| decisions / 2, write delay 80, probe priority     | 5        | 5       | 0       | 1    | 0      | 4.99 | 4.86  |
| decisions / 4, write delay 96, probe priority     | 5        | 5       | 0       | 1    | 0      | 4.99 | 4.89  |
| decisions / 2, probe priority                     | 6        | 6       | 0       | 0    | 0      | 5.50 | 5.45  |
| probe priority                                    | 7        | 7       | 0       | 0    | 0      | 6.62 | 6.57  |

The worst run alone gives the same picture: with decisions at half the
estimate, six contexts and a six-slot latency it ends at 5.65 slots at
most, and at the estimated decisions seven contexts and a seven-slot
latency end at 6.61 slots.

What would suffice is therefore one of the following:

- a latency of 6 slots with 6 contexts and decision tasks of half the
  estimated cycles,
- a latency of 7 slots with 7 contexts at the estimated decision cycles.

Within five slots no tested change met every gate. Even decision tasks at
a quarter of the estimate and a lane write delay of 96 leave one gate of
2,800 late (4.99 slots against 4.95). The probe priority is needed in both
proposals, because the oldest-first rule alone lets the window passes of a
new gate miss their slot once six or more gates are in flight. A longer
latency also reaches the core: its final-spectrum store is addressed by a
two-bit tag on the assumption that a gate is written again four slots
later.

## Checks

The script fails (exit status 1) when the required number of contexts
(`--require`, 5 by default) drops a gate, finishes one after the deadline
or lets a window pass miss its slot. It also fails when the trace of a
gate holds a pass at a step that the programme does not have, when a step
that every gate must run is missing, when the number of lane passes
differs from `process_gate`'s count, when a slot is written before an
earlier reader of its context is through, or when the required context
count was not simulated. It failed as shown above at the specification's
figures and passed at the two proposals, for example:

```
python3 scripts/engine_schedule.py --latency-slots 7 --contexts 6 7 8 --require 7 --probe-priority
PASS 7 contexts meet every deadline and window slot
```

## Not modelled

The arithmetic and the data of the passes are not modelled, only their
kinds, banks and the branches that the traces took. The decision task
figures are estimates until the decision unit is built, and they dominate
the result. The vector unit that is being written writes its first word
about 27 cycles after it takes a pass, not 16. That changes no bank
reservation, because every vector pass still writes before a later lane
pass can. The gate buffer is modelled only through the window deadline, and
the copy of the phase differences at `start` and the hand-off are not
modelled.
The issue delay of 8 cycles is the design figure of the sequencer
pipeline, not a measured one.

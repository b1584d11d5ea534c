# Simulation checks of the variant S core: reads that a unit takes

## Cause

The stores and tables of `rsp_core_s`, the output queue's record RAMs and
the sequencer's settings, dot-product and final-noise RAMs have no
collision logic. Simulation checks stand in for it. The refit-load check
tested every read of the hand-off, also at a hand-off that moves no gate.
Such a hand-off, where the oldest gate is not yet due and `refit_valid` is
low, still reads that gate's loads at `{refit_slot.tag[2:0], trip, bin}`
for 128 steps, and the words go to a refit engine that is not started.
When the spectral unit finished that gate just before the hand-off, it
wrote the same words as they were read, and the check stopped the run on
ordinary traffic.

A scan of 288 single dwells through the whole-core testbench at f904ae3
(six scenes, 16 to 64 pulses, 1 to 4 gates, seeds 1 to 3) found the
overlap in nine, always on the dwell's first gate, and the check fired in
each. No overlap was found with `refit_valid` high. The scan script was not
kept; its three chosen dwells are the hand-off set of the testbench.

```
cycle 11172 (124143000): hand-off 4 reads load 00a of gate 0, tag 0, as it is written
[124149000] %Error: rsp_core_s.sv:524: Assertion failed in tb_core_s.dut: refit load 00a written in the cycle the hand-off reads it
%Error: rtl/core_s/rsp_core_s.sv:524: Verilog $stop
FAIL core-s-unit: hand-off dwells
```

## Fix

Every such check now fires when, and only when, a word that a unit takes
is written in the cycle in which it is read (02696e4). The rule of each is
stated in *Variant S Core Top*, section 3, and *Spectral Block Engine
(Variant S)*, section 3.7.

| Check | Before | After |
|---|---|---|
| refit loads | every hand-off read | only a hand-off that starts a refit |
| final spectra, refitted power | any read while the moments program runs | the reads taken two cycles later, in the cycles that add a bin's signal |
| decision and settings tables | a write at any time while the gate is in the stage | a write in the hand-off's last cycle, whose read the units sample at their start |
| sequencer dot products | any dot write of the context of a ratio in stage 4b | the row that the issued ratio takes (beta the earlier vector row, else the lane's) |
| sequencer final noise | lane steps only, either trip, issued or not | issued final lane passes for their own trip, and the gate's end for both trips |
| output-queue trip-2 record | any read of the pair | the record popped in the next cycle, not an end record |
| sequencer settings, block store | | unchanged, they already tested the reads taken |

## Results

The whole-core testbench gained the hand-off set (7b58cc4). Runs on
exports of the commits named:

| Run | RTL | Result |
|---|---|---|
| `make core-s-unit`, mixed set | f904ae3 | 147 passed, 0 failed, 88 records |
| `make core-s-unit`, hand-off set | f904ae3 | stops at 124.149 us on the refit-load check |
| `make core-s-unit`, mixed set | 02696e4 | 147 passed, 0 failed, 88 records |
| `make core-s-unit`, hand-off set | 02696e4 | 75 passed, 0 failed, 16 records, 3 overlap cycles (loads 0x00A, 0x02B, 0x007) |
| s-engine-top, top_s, core_faults x5, product_stall x5 | 02696e4 | pass, same counts as before |

The checks are in `ifndef SYNTHESIS` blocks, so the netlists were compared
with those of f904ae3 (`make netlist-same REF=f904ae3` at 7b58cc4, 4 min
47 s):

```
PASS netlist-compare: 95 modules, 127538 cells the same apart from source lines
PASS netlist-compare: 95 modules, 24260 cells the same apart from source lines
```

The variant S JSON differs from that of f904ae3 in source lines only
(names such as `rsp_core_s.sv:279` become `:286`), and the golden netlist
is the same byte for byte, so the routed golden image and its layout stay
valid and no layout run was made.

## Probes

`tests/unit/core_s/run_checks.sh` (de611e1, part of `make core-s-unit`
since the next commit) plants one write at a time in the seven-dwell run.
At de611e1, 20 runs in 28 s:

```
PASS core-checks none: 147 passed, 0 failed
PASS core-checks load: refit load 07f written in the cycle the hand-off reads it (255593000 ps)
PASS core-checks load_untaken: 147 passed, 0 failed
PASS core-checks decision_refit: decisions of tag 0 written in the cycle a unit's start reads them (255626000 ps)
PASS core-checks spectrum_untaken: 147 passed, 0 failed
PASS core-checks dot_vector: dot product of context 2 written in the cycle its ratio reads it (365813000 ps)
PASS core-checks noise_end: final noise of context 0 written in the cycle its step reads it (104781000 ps)
PASS core-checks trip_2: trip-2 record of pair 0 read in the cycle it is written (312464000 ps)
PASS core-checks: wrong message, missing stop and stopped run refused
```

All 12 writes at a taken read stopped on their own check, and all 5 writes
next to one (refit step 128, the cycle after the hand-off's last, BIN_PASS
cycle 4 for spectra and power, the end's commit cycle for the final noise)
left the 147 checks passing, so the reads that the checks no longer cover
are indeed not used. The first build forced and released registers, and a
released register kept its value for a second edge, so each write happened
twice; registers are now written at the falling edge and a monitor requires
one edge per write. A force of `slot_start` compiled into the build, even
unexecuted, moved the intake's handshake by a cycle and failed 8 records,
so the settings probes write it from the testbench, a second writer of an
`always_ff` variable that Verilator 5.046 accepts and IEEE 1800 forbids.

The script was seen to fail with a wrong expected message, an untaken write
declared as a stop, a disturbing write declared as untaken (145 passed, 2
failed), a released force on a register (two edges), a run limit of
0.3 s, Verilator missing from the path and a build error.

## Not checked

- No probe leaves the settings, dot-product and trip-2 writes next to a
  taken read, because their enables also start a gate, change a context's
  counts or move the queue pointers.
- The block store's check was left as it was. It counts every word that a
  running pass of a reader reads, also words that the pass then masks or
  treats as zero; whether such a word can meet a write in legal traffic was
  not analysed, and none has in any run.
- The hand-off set depends on the engine's data-dependent finish time; the
  testbench fails when the overlap no longer occurs, and the dwells must
  then be searched again.

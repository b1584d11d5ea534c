# Runs

Each record in this folder is a run that decided something, failed runs
included, with the commit it ran on, short excerpts of the tool reports,
the cause of what went wrong and the fix that followed. Logs, netlists and
bitstreams stay in `build/` and are never committed. A small PNG of each
routed image's placement sits beside its record.

| Record | Subject |
|---|---|
| `model-bars.md` | the customer's figures measured on the bit-exact model |
| `ooc-*.md` | out-of-context timing of single units |
| `pnr-*.md` | whole-image synthesis, placement and routing |
| `fit-*.md` | logic-cell and flip-flop reductions of single units, bit for bit unchanged |
| `engine-schedule.md` | schedule model of the spectral engine at the full gate rate, and the deadlock found at gate 510 |
| `rates.md` | full-size rates from the front end to RGMII |
| `coverage.md` | line coverage of the testbenches |
| `release-sim.md` | netlist smoke test and four-state run of both images |
| `sim-checks.md` | simulation checks of the variant S core, the reads they cover and their probes |

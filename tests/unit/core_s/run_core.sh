#!/bin/sh
# ============================================================================
# run_core.sh : whole-core testbench, two vector sets and a corrupted record
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/core-top
SOURCES="rtl/common/rsp_pkg.sv rtl/front_end/rsp_fe_pkg.sv rtl/front_end/rsp_sincos.sv
         rtl/front_end/rsp_mult.sv $(ls rtl/core_s/*.sv)"
mkdir -p $OUT/sim

python3 tests/unit/core_s/gen_core_vectors.py $OUT/vectors
python3 tests/unit/core_s/gen_core_vectors.py --scenario handoff $OUT/handoff
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit/common -Irtl/common \
  --top-module tb_core_s -Mdir $OUT/sim/obj -o tb_core_s tests/unit/core_s/tb_core_s.sv $SOURCES \
  > $OUT/sim/build.log 2>&1 || { tail -20 $OUT/sim/build.log; echo "FAIL core-s-unit: build"; exit 1; }

FAILED=0

# ----------------------------------------------------------------------------
# Seven mixed dwells, reset in dwell 4
# ----------------------------------------------------------------------------

$OUT/sim/obj/tb_core_s +vectors=$OUT/vectors | tee $OUT/sim/core.log

# One bit of one expected record flipped must fail the run.
rm -rf $OUT/corrupt
cp -r $OUT/vectors $OUT/corrupt
python3 - $OUT/corrupt/core_records.txt <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
fields = lines[20].split()
fields[4] = f"{int(fields[4], 16) ^ (1 << 70):032x}"
lines[20] = " ".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
PY
if ! grep -q '^[1-9][0-9]* passed, 0 failed$' $OUT/sim/core.log; then
  echo "FAIL core-s-unit: mixed dwells"
  FAILED=1
elif $OUT/sim/obj/tb_core_s +vectors=$OUT/corrupt > $OUT/sim/corrupt.log 2>&1; then
  echo "FAIL core-s-unit: a corrupted record passed"
  FAILED=1
elif ! grep -q '^[0-9]* passed, [1-9][0-9]* failed$' $OUT/sim/corrupt.log; then
  echo "FAIL core-s-unit: corrupted run gave no failure count"
  FAILED=1
else
  grep '^FAIL dwell' $OUT/sim/corrupt.log | head -1
  echo "PASS core-s-unit: records bit-exact, corrupted record caught"
fi

# ----------------------------------------------------------------------------
# Hand-off reading the loads of a gate that the spectral unit is writing
# ----------------------------------------------------------------------------

# The core's own check stops the run with an error should it take such a
# read for a collision, so a missing pass line covers that case too.
$OUT/sim/obj/tb_core_s +vectors=$OUT/handoff +expect_overlap 2>&1 | tee $OUT/sim/handoff.log
OVERLAP=$(sed -n 's/^\([0-9]*\) cycles with a load word written as a hand-off without a refit reads it$/\1/p' \
          $OUT/sim/handoff.log)
if grep -q '^[1-9][0-9]* passed, 0 failed$' $OUT/sim/handoff.log && [ "${OVERLAP:-0}" -gt 0 ]; then
  echo "PASS core-s-unit: hand-off dwells, records bit-exact, $OVERLAP load words read in the cycle of their write"
else
  echo "FAIL core-s-unit: hand-off dwells"
  FAILED=1
fi

exit $FAILED

#!/bin/sh
# ============================================================================
# run_front.sh : spectral front stage testbench, clean and corrupted vectors
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/rtl-spectral
SOURCES="rtl/front_end/rsp_mult.sv rtl/core_s/rsp_s_fft64.sv rtl/core_s/rsp_s_fft_stage.sv
         rtl/core_s/rsp_s_fft_twiddle.sv rtl/core_s/rsp_s_spectral_window.sv rtl/core_s/rsp_s_spectral_front.sv"
mkdir -p $OUT/sim

python3 tests/unit/s_spectral/gen_front_vectors.py $OUT/vectors
iverilog -g2012 -Itests/unit/common -o $OUT/sim/tb_front tests/unit/s_spectral/tb_s_spectral_front.sv $SOURCES
vvp -n $OUT/sim/tb_front +vectors=$OUT/vectors | tee $OUT/sim/front.log
grep -q '^[1-9][0-9]* passed, 0 failed$' $OUT/sim/front.log

# One expected spectrum word changed by one LSB must fail the run.
rm -rf $OUT/corrupt
cp -r $OUT/vectors $OUT/corrupt
python3 - $OUT/corrupt/short16.txt <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
index = next(n for n, line in enumerate(lines) if line.startswith("z "))
fields = lines[index].split()
fields[1] = f"{(int(fields[1], 16) ^ 1):05x}"
lines[index] = " ".join(fields)
open(path, "w").write("\n".join(lines) + "\n")
PY
if vvp -n $OUT/sim/tb_front +vectors=$OUT/corrupt > $OUT/sim/front-corrupt.log 2>&1; then
  echo "FAIL corrupted vector passed"
  exit 1
fi
grep 'passed,' $OUT/sim/front-corrupt.log
echo "PASS front: clean vectors pass, corrupted vector fails"

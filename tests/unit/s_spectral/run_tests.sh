#!/bin/sh
# ============================================================================
# run_tests.sh : spectral unit testbenches, clean and corrupted vectors
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/rtl-spectral
HERE=tests/unit/s_spectral
mkdir -p $OUT/sim

python3 $HERE/gen_front_vectors.py $OUT/vectors
python3 $HERE/gen_decision_vectors.py $OUT/vectors
python3 $HERE/gen_clean_vectors.py $OUT/vectors
python3 $HERE/gen_gate_cases.py $OUT/cases

iverilog -g2012 -Itests/unit/common -o $OUT/sim/tb_front $HERE/tb_s_spectral_front.sv \
  rtl/front_end/rsp_mult.sv rtl/core_s/rsp_s_fft64.sv rtl/core_s/rsp_s_fft_stage.sv \
  rtl/core_s/rsp_s_fft_twiddle.sv rtl/core_s/rsp_s_spectral_window.sv rtl/core_s/rsp_s_spectral_noise.sv \
  rtl/core_s/rsp_s_spectral_front.sv
iverilog -g2012 -Itests/unit/common -o $OUT/sim/tb_decisions $HERE/tb_s_spectral_decisions.sv \
  rtl/front_end/rsp_mult.sv rtl/core_s/rsp_s_log2.sv rtl/core_s/rsp_s_wide_multiply.sv \
  rtl/core_s/rsp_s_spectral_notch.sv rtl/core_s/rsp_s_spectral_divide.sv rtl/core_s/rsp_s_spectral_band.sv
iverilog -g2012 -Itests/unit/common -Irtl/common -o $OUT/sim/tb_clean rtl/common/rsp_pkg.sv \
  rtl/front_end/rsp_fe_pkg.sv $HERE/tb_s_spectral_clean.sv rtl/front_end/rsp_mult.sv rtl/front_end/rsp_sincos.sv \
  rtl/core_s/rsp_s_fft64.sv rtl/core_s/rsp_s_fft_stage.sv rtl/core_s/rsp_s_fft_twiddle.sv \
  rtl/core_s/rsp_s_remodulate.sv rtl/core_s/rsp_s_spectral_clean.sv
iverilog -g2012 -Itests/unit/common -Irtl/common -o $OUT/sim/tb_decide rtl/common/rsp_pkg.sv \
  rtl/front_end/rsp_fe_pkg.sv $HERE/tb_s_spectral_decide.sv rtl/front_end/rsp_mult.sv rtl/front_end/rsp_sincos.sv \
  rtl/core_s/rsp_s_fft64.sv rtl/core_s/rsp_s_fft_stage.sv rtl/core_s/rsp_s_fft_twiddle.sv \
  rtl/core_s/rsp_s_remodulate.sv rtl/core_s/rsp_s_log2.sv rtl/core_s/rsp_s_wide_multiply.sv \
  rtl/core_s/rsp_s_spectral_*.sv

vvp -n $OUT/sim/tb_decide +cases=tests/cases/spectral | tee $OUT/sim/decide.log
grep -q '^[1-9][0-9]* passed, 0 failed$' $OUT/sim/decide.log
vvp -n $OUT/sim/tb_decide +cases=$OUT/cases +names=hamming32,rect40,blackman23,mode2,mode3,strong2 \
  | tee $OUT/sim/decide-drawn.log
grep -q '^[1-9][0-9]* passed, 0 failed$' $OUT/sim/decide-drawn.log

for bench in front decisions clean; do
  vvp -n $OUT/sim/tb_$bench +vectors=$OUT/vectors | tee $OUT/sim/$bench.log
  grep -q '^[1-9][0-9]* passed, 0 failed$' $OUT/sim/$bench.log
done

# One expected value changed per bench must fail that bench.
rm -rf $OUT/corrupt
cp -r $OUT/vectors $OUT/corrupt
python3 - $OUT/corrupt <<'PY'
import sys
from pathlib import Path
folder = Path(sys.argv[1])

def corrupt(name, prefix, field, reached=None):
    path = folder / name
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith(prefix) and (reached is None or fields[reached] == "1"):
            fields[field] = f"{int(fields[field], 16) ^ 1:x}"
            lines[index] = " ".join(fields)
            break
    path.write_text("\n".join(lines) + "\n")

corrupt("short16.txt", "z ", 1)
corrupt("decisions.txt", "b ", 12, reached=15)
corrupt("clean.txt", "o ", 2)
PY
for bench in front decisions clean; do
  if vvp -n $OUT/sim/tb_$bench +vectors=$OUT/corrupt > $OUT/sim/$bench-corrupt.log 2>&1; then
    echo "FAIL $bench passed a corrupted vector"
    exit 1
  fi
  grep 'passed,' $OUT/sim/$bench-corrupt.log
done
# a changed notch in a committed decision file must fail the gate bench
rm -rf $OUT/corrupt-cases
cp -r tests/cases/spectral $OUT/corrupt-cases
sed -i '0,/ trip 1 first \([01]\) notch 0000000000000000/s// trip 1 first \1 notch 0000000000000001/' \
  $OUT/corrupt-cases/clutter50_decisions.txt
if vvp -n $OUT/sim/tb_decide +cases=$OUT/corrupt-cases > $OUT/sim/decide-corrupt.log 2>&1; then
  echo "FAIL decide passed a corrupted vector"
  exit 1
fi
grep 'passed,' $OUT/sim/decide-corrupt.log

echo "PASS spectral unit benches: clean vectors pass, corrupted vectors fail"

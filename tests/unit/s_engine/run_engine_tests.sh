#!/bin/sh
# ============================================================================
# run_engine_tests.sh : engine lane, vector and ratio testbenches
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/s-engine
HERE=tests/unit/s_engine
UNITS="lane vector ratio"

# --reference runs the benches on their own behavioural units and on
# planted faults of those, to show the benches pass and fail as they should
SOURCE=rtl
if [ "${1:-}" = "--reference" ]; then
  SOURCE=reference
elif [ $# -ne 0 ]; then
  echo "FAIL s-engine: unknown option $1"
  exit 1
fi

for tool in python3 verilator; do
  command -v $tool > /dev/null || { echo "FAIL s-engine: $tool not found"; exit 1; }
done
mkdir -p $OUT/$SOURCE

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
python3 $HERE/gen_engine_vectors.py $OUT/vectors

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# build <unit> <folder> <unit sources>
build() {
  # a port of the bench wider or narrower than the unit's fails
  verilator --lint-only --timing -Wall -Wno-fatal -Itests/unit/common -I$HERE -Irtl/common \
    -y rtl/core_s -y rtl/front_end --top-module tb_s_$1 \
    rtl/common/rsp_pkg.sv rtl/front_end/rsp_fe_pkg.sv $HERE/tb_s_$1.sv $3 > $2-lint.log 2>&1 || true
  if grep 'port connection' $2-lint.log | grep -q "tb_s_$1.sv"; then
    grep 'port connection' $2-lint.log | grep "tb_s_$1.sv" | head -3
    echo "FAIL s-engine: $1 bench ports differ from the unit's"
    exit 1
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit/common -I$HERE -Irtl/common \
    -y rtl/core_s -y rtl/front_end --top-module tb_s_$1 -Mdir $2 -o tb_s_$1 \
    rtl/common/rsp_pkg.sv rtl/front_end/rsp_fe_pkg.sv $HERE/tb_s_$1.sv $3 \
    > $2.log 2>&1 || { tail -20 $2.log; echo "FAIL s-engine: $1 bench does not build ($2.log)"; exit 1; }
}

for unit in $UNITS; do
  if [ $SOURCE = rtl ]; then
    [ -f rtl/core_s/rsp_s_$unit.sv ] || { echo "FAIL s-engine: rtl/core_s/rsp_s_$unit.sv missing"; exit 1; }
    build $unit $OUT/rtl/$unit ""
  else
    build $unit $OUT/reference/$unit $HERE/ref_s_$unit.sv
  fi
  # issue with random gaps, then with none
  for run in "+seed=1 +gap=20" "+seed=2 +gap=0"; do
    $OUT/$SOURCE/$unit/tb_s_$unit +vectors=$OUT/vectors $run | grep -v '^- ' | tee $OUT/$SOURCE/$unit-run.log
    grep -q "^PASS $unit" $OUT/$SOURCE/$unit-run.log || { echo "FAIL s-engine: $unit bench ($run)"; exit 1; }
  done
done

# ----------------------------------------------------------------------------
# One expected value changed per bench must fail that bench
# ----------------------------------------------------------------------------
rm -rf $OUT/corrupt
cp -r $OUT/vectors $OUT/corrupt
python3 - $OUT/corrupt <<'PY'
import sys
from pathlib import Path
folder = Path(sys.argv[1])

def corrupt(name, header, pick, column):
    """Flip bit 0 of one expected value: column of the line `pick` lines after a chosen header."""
    path = folder / name
    lines = path.read_text().splitlines()
    chosen = [index for index, line in enumerate(lines) if header(line.split())][7]
    fields = lines[chosen + pick].split()
    fields[column] = f"{int(fields[column], 16) ^ 1:x}"
    lines[chosen + pick] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")
    print(f"{name} line {chosen + pick + 1}: field {column} changed")

# lane: written word 5 of a pass that writes (field 16 is write_on)
corrupt("lane.txt", lambda f: f[0] == "lane" and f[16] == "1", 6, 4)
# vector: word 9 of an UPDATE result
corrupt("vector.txt", lambda f: f[0] == "vector" and f[2] == "1", 10, 3)
# ratio: q_h of a ratio with a positive quotient
corrupt("ratio.txt", lambda f: f[0] == "ratio" and f[7] != "0", 0, 7)
PY
for unit in $UNITS; do
  if $OUT/$SOURCE/$unit/tb_s_$unit +vectors=$OUT/corrupt > $OUT/$SOURCE/$unit-corrupt.log 2>&1; then
    echo "FAIL s-engine: $unit bench passed a changed expected value"
    exit 1
  fi
  grep -q '^FAIL \(pass\|ratio\|cycle\) [0-9]' $OUT/$SOURCE/$unit-corrupt.log ||
    { echo "FAIL s-engine: $unit bench failed without naming the changed value"; exit 1; }
  echo "$unit, changed value: $(grep -m 1 '^FAIL' $OUT/$SOURCE/$unit-corrupt.log)"
done

# ----------------------------------------------------------------------------
# Planted faults in copies of the behavioural units must fail
# ----------------------------------------------------------------------------

# fault <unit> <name> <sed expression>
fault() {
  folder=$OUT/faults/$1-$2
  mkdir -p $folder
  sed "$3" $HERE/ref_s_$1.sv > $folder/ref_s_$1.sv
  if cmp -s $HERE/ref_s_$1.sv $folder/ref_s_$1.sv; then
    echo "FAIL s-engine: fault $1-$2 changed nothing"
    exit 1
  fi
  # only a refusal of the ports counts at the build, any other build error fails
  if ! (build $1 $folder/obj $folder/ref_s_$1.sv) > $folder/build.txt 2>&1; then
    grep -q 'ports differ' $folder/build.txt || { cat $folder/build.txt; exit 1; }
    echo "$1, fault $2: $(grep -m 1 'port connection' $folder/build.txt)"
    return
  fi
  if $folder/obj/tb_s_$1 +vectors=$OUT/vectors > $folder/run.log 2>&1; then
    echo "FAIL s-engine: $1 bench passed fault $2"
    exit 1
  fi
  echo "$1, fault $2: $(grep -m 1 '^FAIL' $folder/run.log)"
}

if [ $SOURCE = reference ]; then
  fault lane rest-limit 's/131071 : 65535/131071 : 65534/'
  fault lane late-done 's/if (offset == 69) begin/if (offset == 70) begin/'
  fault lane live-cut 's/if (f.a_live \&\& n >= pulses)/if (f.a_live \&\& n > pulses)/'
  fault lane power-row 's/{f.context_id, f.power_row, /{f.context_id, ~f.power_row, /'
  fault lane load-keep 's/f.final_keep\[bin\] ? 48/1 ? 48/g'
  fault lane dot-shift 's/int.(signed.(f.dot_shift))/0/'
  fault lane b-read 's/b_read_valid \( *\)= (taking || reading) \&\& kind != 2.d0;/b_read_valid\1= taking || reading;/'
  fault lane tag-width 's/input  logic \[3:0\]  issue_tag,/input  logic [2:0]  issue_tag,/'
  fault lane dot-order "s/6'(bit_reverse(int'(offset + 8)))/6'(offset + 8)/"
  fault vector update-limit 's/)), 131071);/)), 131070);/'
  fault vector lag-sum 's/if (n < 63) sums/if (n < 62) sums/'
  fault vector write-order 's/{f.context_id, 6.(offset)}/{f.context_id, ~offset[5:0]}/'
  fault vector dot-row 's/dot\[s\]\[0\] += value\[0\] \* value\[0\] + value\[1\] \* value\[1\];/dot[s][0] += 0;/'
  fault vector buffer-late 's/cycle + 1 - taken\[s\] == 8/cycle + 1 - taken[s] == 9/'
  fault ratio divisor-bits 's/top_d <= 30 ? denominator <<< (30 - top_d)/top_d <= 29 ? denominator <<< (29 - top_d)/'
  fault ratio late 's/localparam int LATENCY = 25;/localparam int LATENCY = 26;/'
  fault ratio double-done 's/if (countdown == 1) begin/if (countdown <= 2) begin/'
  fault ratio no-hold 's/pending_q\[0\], pending_x\[0\]);/q_h, pending_x[0]);/'
fi

echo "PASS s-engine ($SOURCE): lane, vector and ratio benches pass, changed expected values fail"

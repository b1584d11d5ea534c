#!/bin/sh
# ============================================================================
# run.sh : decision unit testbench, run and seen to fail
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/s-engine-decision
HERE=tests/unit/s_engine_decision
REPEAT=1
SEED=1
RTL=rtl
FAULTS=no
while [ $# -gt 0 ]; do
  case $1 in
    --repeat) REPEAT=$2; shift 2 ;;
    --seed)   SEED=$2; shift 2 ;;
    --rtl)    RTL=$2; shift 2 ;;
    --out)    OUT=$2; shift 2 ;;
    --faults) FAULTS=yes; shift ;;
    *) echo "FAIL s-engine-decision: unknown option $1"; exit 1 ;;
  esac
done

for tool in python3 verilator; do
  command -v $tool > /dev/null || { echo "FAIL s-engine-decision: $tool not found"; exit 1; }
done
for file in $RTL/core_s/rsp_s_decision.sv rtl/tables/s_log2.hex rtl/tables/s_twiddle.hex; do
  [ -f $file ] || { echo "FAIL s-engine-decision: $file missing"; exit 1; }
done
mkdir -p $OUT

# ----------------------------------------------------------------------------
# Vectors, build, run
# ----------------------------------------------------------------------------
python3 $HERE/gen_decision_vectors.py $OUT/vectors --repeat $REPEAT

# build <folder> <decision unit source>
build() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit/common -I$RTL/common \
    -y $RTL/core_s -y $RTL/front_end --top-module tb_s_decision -Mdir $1 -o tb_s_decision \
    $RTL/common/rsp_pkg.sv $RTL/front_end/rsp_fe_pkg.sv $HERE/tb_s_decision.sv $2 \
    > $1.log 2>&1 || { tail -20 $1.log; echo "FAIL s-engine-decision: bench does not build ($1.log)"; exit 1; }
}

build $OUT/obj $RTL/core_s/rsp_s_decision.sv
$OUT/obj/tb_s_decision +vectors=$OUT/vectors +seed=$SEED > $OUT/run.log 2>&1 || true
cat $OUT/run.log
grep -q '^PASS decision' $OUT/run.log || { echo "FAIL s-engine-decision: bench failed ($OUT/run.log)"; exit 1; }

# ----------------------------------------------------------------------------
# One expected mask bit changed must fail the run
# ----------------------------------------------------------------------------
rm -rf $OUT/corrupt
mkdir -p $OUT/corrupt
python3 - $OUT/vectors/decision.txt $OUT/corrupt/decision.txt <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
# notch of trip 1 (view field 3, token 10) after the TRIP_B task of the
# fifth gate that has one
chosen = [i for i, line in enumerate(lines) if line.startswith("task 2 ") and line.split()[10] != "0"][4]
fields = lines[chosen].split()
fields[10] = f"{int(fields[10], 16) ^ (1 << 63):x}"
lines[chosen] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"line {chosen + 1}: notch_1 after TRIP_B changed to {fields[10]}")
PY
if $OUT/obj/tb_s_decision +vectors=$OUT/corrupt +seed=$SEED > $OUT/corrupt.log 2>&1; then
  echo "FAIL s-engine-decision: bench passed a changed expected value"
  exit 1
fi
grep -q '^FAIL gate [0-9]* .* after TRIP_B: view_notch_1' $OUT/corrupt.log ||
  { echo "FAIL s-engine-decision: bench failed without naming the changed value"; exit 1; }
echo "changed value: $(grep -m 1 '^FAIL' $OUT/corrupt.log)"

# ----------------------------------------------------------------------------
# With --faults: a lower task limit and planted faults in copies of the unit
# ----------------------------------------------------------------------------

# fault <name> <sed expression> <failure that must be reported>
fault() {
  folder=$OUT/faults/$1
  mkdir -p $folder
  sed "$2" $RTL/core_s/rsp_s_decision.sv > $folder/rsp_s_decision.sv
  if cmp -s $RTL/core_s/rsp_s_decision.sv $folder/rsp_s_decision.sv; then
    echo "FAIL s-engine-decision: fault $1 changed nothing"
    exit 1
  fi
  build $folder/obj $folder/rsp_s_decision.sv
  if $folder/obj/tb_s_decision +vectors=$OUT/vectors +seed=$SEED > $folder/run.log 2>&1; then
    echo "FAIL s-engine-decision: bench passed fault $1"
    exit 1
  fi
  grep -q "^FAIL .*$3" $folder/run.log || { echo "FAIL s-engine-decision: fault $1 failed without \"$3\""; exit 1; }
  echo "fault $1: $(grep -m 1 "^FAIL .*$3" $folder/run.log)"
}

if [ $FAULTS = yes ]; then
  if $OUT/obj/tb_s_decision +vectors=$OUT/vectors +seed=$SEED +task_limit=500 > $OUT/limit.log 2>&1; then
    echo "FAIL s-engine-decision: bench passed a task limit of 500 cycles"
    exit 1
  fi
  echo "task limit 500: $(grep -m 1 '^FAIL .* took' $OUT/limit.log)"
  fault done-context "s/done_context <= active_context;/done_context <= active_context + 3'd1;/" 'done for context'
  fault never-ready "s/task_ready   <= 1'b1;/task_ready   <= 1'b0;/" 'not taken in'
fi

echo "PASS s-engine-decision: decision unit bit for bit, changed expected value fails"

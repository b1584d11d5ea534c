#!/bin/sh
# ============================================================================
# run.sh : spectral engine top testbench, run and seen to fail
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/s-engine-top
HERE=tests/unit/s_engine_top
GATES=60
SEED=1
DRAW=7
RTL=rtl

# --reference runs the bench on its own behavioural top and on planted
# faults of it, to show the bench passes and fails as it should
SOURCE=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --reference) SOURCE=reference; shift ;;
    --gates)     GATES=$2; shift 2 ;;
    --seed)      SEED=$2; shift 2 ;;
    --draw)      DRAW=$2; shift 2 ;;
    --rtl)       RTL=$2; shift 2 ;;
    --out)       OUT=$2; shift 2 ;;
    *) echo "FAIL s-engine-top: unknown option $1"; exit 1 ;;
  esac
done

for tool in python3 verilator; do
  command -v $tool > /dev/null || { echo "FAIL s-engine-top: $tool not found"; exit 1; }
done
mkdir -p $OUT/$SOURCE

# ----------------------------------------------------------------------------
# Vectors, read back against the model
# ----------------------------------------------------------------------------
python3 $HERE/gen_engine_top_vectors.py $OUT/vectors --gates $GATES --seed $DRAW
python3 $HERE/replay_vectors.py $OUT/vectors/engine_top.txt

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# build <folder> <top source or empty for the RTL>
build() {
  if [ -n "$2" ]; then
    sources="$2"
  else
    sources="-y $RTL/core_s -y $RTL/front_end -DENGINE_PASSES -I$HERE"
  fi
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit/common -I$RTL/common \
    $sources --top-module tb_s_engine -Mdir $1 -o tb_s_engine \
    $RTL/common/rsp_pkg.sv $RTL/front_end/rsp_fe_pkg.sv $HERE/tb_s_engine.sv \
    > $1.log 2>&1 || { tail -20 $1.log; echo "FAIL s-engine-top: bench does not build ($1.log)"; exit 1; }
}

if [ $SOURCE = rtl ]; then
  for file in rsp_s_spectral rsp_s_sequencer rsp_s_block_store rsp_s_lane rsp_s_vector rsp_s_ratio rsp_s_decision; do
    [ -f $RTL/core_s/$file.sv ] || { echo "FAIL s-engine-top: $RTL/core_s/$file.sv missing"; exit 1; }
  done
  build $OUT/rtl/obj ""
else
  build $OUT/reference/obj $HERE/ref_s_spectral.sv
fi
$OUT/$SOURCE/obj/tb_s_engine +vectors=$OUT/vectors +reference_vectors=$OUT/vectors +seed=$SEED > $OUT/$SOURCE/run.log 2>&1 || true
grep -v '^- ' $OUT/$SOURCE/run.log
grep -q '^PASS engine' $OUT/$SOURCE/run.log || { echo "FAIL s-engine-top: bench failed ($OUT/$SOURCE/run.log)"; exit 1; }

# ----------------------------------------------------------------------------
# One expected final word changed must fail the replay and the bench
# ----------------------------------------------------------------------------
rm -rf $OUT/corrupt
mkdir -p $OUT/corrupt
python3 - $OUT/vectors/engine_top.txt $OUT/corrupt/engine_top.txt <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
# bin 5 of trip 2 of the seventh gate, bit 0 of V imaginary
gate = [i for i, line in enumerate(lines) if line.startswith("gate ")][6]
chosen = next(i for i in range(gate, len(lines)) if lines[i].startswith("final 1 5 "))
fields = lines[chosen].split()
fields[3] = f"{int(fields[3], 16) ^ 1:x}"
lines[chosen] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print(f"line {chosen + 1}: gate 6 trip 2 bin 5 final word changed")
PY
cp $OUT/vectors/passes.txt $OUT/corrupt/
if python3 $HERE/replay_vectors.py $OUT/corrupt/engine_top.txt > $OUT/corrupt/replay.log 2>&1; then
  echo "FAIL s-engine-top: replay passed a changed expected value"
  exit 1
fi
echo "replay, changed value: $(grep -m 1 '^FAIL' $OUT/corrupt/replay.log)"
if $OUT/$SOURCE/obj/tb_s_engine +vectors=$OUT/corrupt +reference_vectors=$OUT/vectors +seed=$SEED > $OUT/$SOURCE/corrupt.log 2>&1; then
  echo "FAIL s-engine-top: bench passed a changed expected value"
  exit 1
fi
grep -q '^FAIL gate 6 .* trip 2 bin 5: final_data' $OUT/$SOURCE/corrupt.log ||
  { echo "FAIL s-engine-top: bench failed without naming the changed value"; exit 1; }
echo "bench, changed value: $(grep -m 1 '^FAIL' $OUT/$SOURCE/corrupt.log)"

# ----------------------------------------------------------------------------
# Planted faults in copies of the behavioural top must fail
# ----------------------------------------------------------------------------

# fault <name> <sed expression> <failure that must be reported>
fault() {
  folder=$OUT/faults/$1
  mkdir -p $folder
  sed "$2" $HERE/ref_s_spectral.sv > $folder/ref_s_spectral.sv
  if cmp -s $HERE/ref_s_spectral.sv $folder/ref_s_spectral.sv; then
    echo "FAIL s-engine-top: fault $1 changed nothing"
    exit 1
  fi
  build $folder/obj $folder/ref_s_spectral.sv
  if $folder/obj/tb_s_engine +vectors=$OUT/vectors +reference_vectors=$OUT/vectors +seed=$SEED > $folder/run.log 2>&1; then
    echo "FAIL s-engine-top: bench passed fault $1"
    exit 1
  fi
  grep -q "^FAIL .*$3" $folder/run.log || { echo "FAIL s-engine-top: fault $1 failed without \"$3\""; exit 1; }
  echo "fault $1: $(grep -m 1 "^FAIL .*$3" $folder/run.log)"
}

if [ $SOURCE = reference ]; then
  fault read-late 's/READ_DELAY   = 60;/READ_DELAY   = 2150;/' 'gate 0 .*final_data'
  fault header-late 's/HEADER_DELAY = 4;/HEADER_DELAY = 2200;/' 'gate 8 .*final_data'
  fault other-bank 's/bank_of\[free\]        <= bank;/bank_of[free]        <= !bank;/' 'gate 0 .*final_data'
  fault done-late 's/DUE_SLOTS    = 5;/DUE_SLOTS    = 8;/' 'no done by its deadline'
  fault never-done 's/DUE_SLOTS    = 5;/DUE_SLOTS    = 17;/' 'still in flight'
  fault word-lost 's/if (word_count < WORDS) begin/if (word_count < WORDS - 1) begin/' 'done after 127 final'
  fault word-twice 's/k    = reversed(word_count % 64);/k    = reversed(word_count % 64 == 1 ? 0 : word_count % 64);/' \
    'final word repeated'
  fault done-with-word 's/DONE_GAP     = 2;/DONE_GAP     = 0;/' 'done in the cycle of its last word'
  fault five-contexts 's/CONTEXTS     = 8;/CONTEXTS     = 5;/' 'overrun'
fi

echo "PASS s-engine-top ($SOURCE): $GATES gates bit for bit, done before the hand-off $((8 * 2240 - 104)) cycles after start, changed expected value fails"

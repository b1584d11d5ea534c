#!/bin/sh
# ============================================================================
# run_checks.sh : planted collisions against the core's simulation checks
# ============================================================================

set -eu
cd "$(dirname "$0")/../../.."

OUT=build/core-checks
LIMIT=120
FAILED=0

for tool in verilator python3 timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "FAIL core-checks: $tool not found"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

SOURCES="rtl/common/rsp_pkg.sv rtl/front_end/rsp_fe_pkg.sv rtl/front_end/rsp_sincos.sv
         rtl/front_end/rsp_mult.sv $(ls rtl/core_s/*.sv)"
rm -rf $OUT/obj $OUT/runs
mkdir -p $OUT/runs

timeout 300 python3 tests/unit/core_s/gen_core_vectors.py $OUT/vectors > $OUT/vectors.log 2>&1 ||
  { tail -5 $OUT/vectors.log; echo "FAIL core-checks: vectors"; exit 1; }
timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests/unit/common -Irtl/common \
  --top-module tb_core_checks -Mdir $OUT/obj -o tb_core_checks \
  tests/unit/core_s/tb_core_checks.sv tests/unit/core_s/tb_core_s.sv $SOURCES \
  > $OUT/build.log 2>&1 || { tail -20 $OUT/build.log; echo "FAIL core-checks: build"; exit 1; }

# ----------------------------------------------------------------------------
# Run classes
# ----------------------------------------------------------------------------

# A stop must come from the named check alone, after the probe's write.
stopped() {
  file=$1 name=$2 expected=$3
  errors=$(grep -c 'Assertion failed in' $file || true)
  message=$(sed -n 's/^\[\([0-9]*\)\] %Error: [^ ]*: Assertion failed in [^:]*: \(.*\)$/\2 (\1 ps)/p' $file | head -1)
  if ! grep -q "^planted $name: " $file; then
    REASON="no write planted"
  elif grep -q '^FAIL probe' $file; then
    REASON=$(grep -m 1 '^FAIL probe' $file)
  elif [ "$errors" -ne 1 ]; then
    REASON="$errors check messages"
  elif ! echo "$message" | grep -q "^$expected ("; then
    REASON="stopped on: ${message:-no check message}"
  else
    REASON=$message
    return 0
  fi
  return 1
}

# A write to an untaken read must leave every record bit-exact.
clean() {
  file=$1 name=$2 code=$3
  result=$(grep '^[0-9]* passed, [0-9]* failed$' $file | tail -1 || true)
  if [ "$name" != none ] && ! grep -q "^landed $name: " $file; then
    REASON="no write landed"
  elif [ "$name" != none ] && ! grep -q "^single $name: " $file; then
    REASON="planted write not confined to one rising edge"
  elif grep -v finish_report $file | grep -q 'Assertion failed in'; then
    REASON=$(grep -v finish_report $file | grep -m 1 'Assertion failed in')
  elif ! echo "$result" | grep -q '^[1-9][0-9]* passed, 0 failed$'; then
    REASON="records: ${result:-no result line}"
  elif grep -q '%Error\|%Fatal' $file; then
    REASON=$(grep -m 1 '%Error\|%Fatal' $file)
  elif [ "$code" -ne 0 ]; then
    REASON="exit status $code"
  else
    REASON=$result
    return 0
  fi
  return 1
}

# ----------------------------------------------------------------------------
# Probes
# ----------------------------------------------------------------------------

while read -r probe kind pattern; do
  log=$OUT/runs/$probe.log
  status=0
  timeout $LIMIT $OUT/obj/tb_core_checks +vectors=$OUT/vectors +inject=$probe < /dev/null > $log 2>&1 ||
    status=$?
  grep '^planted\|^landed' $log || true

  if [ $status -eq 124 ]; then
    echo "FAIL core-checks $probe: time-out after $LIMIT s"
    FAILED=1
  elif [ $kind = stop ] && stopped $log $probe "$pattern"; then
    echo "PASS core-checks $probe: $REASON"
  elif [ $kind = clean ] && clean $log $probe $status; then
    echo "PASS core-checks $probe: $REASON"
  else
    echo "FAIL core-checks $probe: $REASON"
    FAILED=1
  fi
done <<'EOF'
none             clean
load             stop   refit load [0-9a-f]* written in the cycle the hand-off reads it
load_untaken     clean
decision_refit   stop   decisions of tag [0-9]* written in the cycle a unit's start reads them
decision_moments stop   decisions of tag [0-9]* written in the cycle a unit's start reads them
decision_untaken clean
settings_refit   stop   settings of tag [0-9]* written in the cycle a unit's start reads them
settings_moments stop   settings of tag [0-9]* written in the cycle a unit's start reads them
spectrum_first   stop   final spectrum [0-9a-f]* written in the cycle the moments unit reads it
spectrum         stop   final spectrum [0-9a-f]* written in the cycle the moments unit reads it
spectrum_untaken clean
power_first      stop   refitted power [0-9a-f]* written in the cycle the moments unit reads it
power            stop   refitted power [0-9a-f]* written in the cycle the moments unit reads it
power_untaken    clean
dot_lane         stop   dot product of context [0-7] written in the cycle its ratio reads it
dot_vector       stop   dot product of context [0-7] written in the cycle its ratio reads it
noise_end        stop   final noise of context [0-7] written in the cycle its step reads it
noise_lane       stop   final noise of context [0-7] written in the cycle its step reads it
noise_untaken    clean
trip_2           stop   trip-2 record of pair [0-3] read in the cycle it is written
EOF

# ----------------------------------------------------------------------------
# Classes against runs of the wrong kind
# ----------------------------------------------------------------------------

# The spectrum stop read as a power stop, the untaken spectrum write read as
# a stop, and the spectrum stop read as a clean run must all be refused.
if stopped $OUT/runs/spectrum.log spectrum "refitted power [0-9a-f]* written in the cycle the moments unit reads it" ||
   stopped $OUT/runs/spectrum_untaken.log spectrum_untaken "final spectrum [0-9a-f]* written in the cycle the moments unit reads it" ||
   clean $OUT/runs/spectrum.log spectrum 1; then
  echo "FAIL core-checks: a wrong stop or a run without a stop was accepted"
  FAILED=1
else
  echo "PASS core-checks: wrong message, missing stop and stopped run refused"
fi

exit $FAILED

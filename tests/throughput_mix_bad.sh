#!/usr/bin/env bash
# ============================================================================
# throughput_mix_bad.sh
# Throughput mix check must fail on a gapped stream
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
work=${THROUGHPUT_MIX_BAD_WORK:-${BUILD_ROOT:-build}/checks/throughput_mix_bad}
mixes="m300 m800"
mkdir -p "$work"
status=0

expect_line() {
  local pattern=$1 what=$2
  if grep -Eq "$pattern" "$log"; then
    echo "PASS  $what"
  else
    echo "FAIL  $what (see $log)"
    status=1
  fi
}

# ---- s_axis_tvalid low before half the beats --------------------------
# The mixes that pass at LANES 6 must fall below the bound, each on a
# measured figure and not on a broken run.
log=$work/gap.log
if THROUGHPUT_MIX_WORK=$work THROUGHPUT_MIX_LANES=6 THROUGHPUT_MIX_CASES="$mixes" \
    THROUGHPUT_MIX_PLUSARGS=+gap_percent=50 scripts/throughput_mix.sh > "$log" 2>&1; then
  echo "FAIL  the check exits 0 on a gapped stream (see $log)"
  status=1
fi
grep -E "^(6 |THROUGHPUT MIX)" "$log"
expect_line "^LANES 6 built in [0-9]+ s" "bench builds with LANES 6"
for mix in $mixes; do
  expect_line "^6 +$mix +[0-9]+ +5100  FAIL$" "$mix is measured and below the bound"
done
if [ "$(tail -n 1 "$log")" = "THROUGHPUT MIX FAIL" ]; then
  echo "PASS  verdict is FAIL"
else
  echo "FAIL  the last line is not THROUGHPUT MIX FAIL (see $log)"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "throughput-mix-bad FAIL"
  exit 1
fi
echo "throughput-mix-bad PASS: the gapped stream fails the check"

#!/usr/bin/env bash
# ============================================================================
# table_tests_bad.sh
# Table tests must fail on capped ages and a busy scrub
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
work=${TABLE_TESTS_BAD_WORK:-${BUILD_ROOT:-build}/checks/table_tests_bad}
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

# ---- faulty table ------------------------------------------------------
python3 tests/faults/table_age_capped.py "$work/spc_dialog_table.sv" || exit 1

log=$work/run.log
if TABLE_TESTS_WORK=$work/run TABLE_TESTS_TABLE=$work/spc_dialog_table.sv \
    scripts/table_tests.sh > "$log" 2>&1; then
  echo "FAIL  the check exits 0 on the faulty table (see $log)"
  status=1
fi
grep -E "^(evict_age_long|lookup_rate|TABLE TESTS)" "$log"
expect_line "^build [0-9]+ s" "bench builds with the faulty table"
expect_line "^evict_age_long: BENCH FAIL record [0-9]+ differs" "evict_age_long fails on an export record"
expect_line "^lookup_rate: FIGURE lookups_per_cycle_hit 0\.4[0-6]" "lookup_rate measures the hit rate below 0.47"
expect_line "^lookup_rate +FAIL" "lookup_rate fails"
if [ "$(tail -n 1 "$log")" = "TABLE TESTS FAIL" ]; then
  echo "PASS  verdict is FAIL"
else
  echo "FAIL  verdict is not FAIL (see $log)"
  status=1
fi

[ $status -eq 0 ] && echo "TABLE TESTS BAD PASS" || echo "TABLE TESTS BAD FAIL"
exit $status

#!/usr/bin/env bash
# ============================================================================
# table_tests.sh
# Long dialog-table bench tests on the RTL
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
build_root=${BUILD_ROOT:-build}
work=${TABLE_TESTS_WORK:-$build_root/checks/table_tests}
table_rtl=${TABLE_TESTS_TABLE:-rtl/top/spc_dialog_table.sv}
tests=${TABLE_TESTS_NAMES:-evict_age_long lookup_rate}
build_limit=${TABLE_TESTS_BUILD_LIMIT:-2400}
run_limit=${TABLE_TESTS_RUN_LIMIT:-1200}
design=designs/spc_top.json
mkdir -p "$work"

fail() {
  echo "$*"
  echo "TABLE TESTS FAIL"
  exit 1
}

[ -n "${tests// /}" ] || fail "no tests given"
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# ---- sources ---------------------------------------------------------
[ -s "$design" ] || fail "$design is missing"
[ -s "$table_rtl" ] || fail "table RTL $table_rtl is missing"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in $design"
[ ${#bench_files[@]} -gt 0 ] || fail "no bench files in $design"

sources=()
replaced=no
for file in "${rtl_files[@]}"; do
  if [ "$file" = rtl/top/spc_dialog_table.sv ]; then
    file=$table_rtl
    replaced=yes
  fi
  sources+=("$file")
done
[ $replaced = yes ] || fail "rtl/top/spc_dialog_table.sv is not in $design"
sources+=(tb/sram/*.sv "${bench_files[@]}")
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
echo "table RTL $table_rtl"

# ---- clock gate model ------------------------------------------------
# The kit model opens its latch from delayed copies of its inputs that only
# a timing check connects, so under Verilator the gate would never open.
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# ---- build -----------------------------------------------------------
started=$SECONDS
rm -f "$work/obj/bench"
status=0
timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module spc_top_tb \
    --Mdir "$work/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$work/icg_model.sv" "${sources[@]}" > "$work/build.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  fail "Verilator build timed out after $build_limit s (see $work/build.log)"
elif [ $status -ne 0 ] || [ ! -x "$work/obj/bench" ]; then
  grep -E "^%Error" "$work/build.log" | head -20 || true
  fail "Verilator could not build the bench (see $work/build.log)"
fi
echo "build $((SECONDS - started)) s"

# ---- runs ------------------------------------------------------------
failures=0
for test in $tests; do
  log=$work/$test.log
  started=$SECONDS
  status=0
  timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns=0.941 \
    > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - started))

  grep -E "^(FIGURE lookups|evict_age:|BENCH FAIL)" "$log" | sed "s/^/$test: /" || true
  verdict=PASS
  reason=""
  if [ $status -eq 124 ]; then
    verdict=FAIL
    reason="timed out after $run_limit s"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict=FAIL
    reason="bench failed"
  elif [ $status -ne 0 ]; then
    verdict=FAIL
    reason="bench exited with $status"
  elif ! grep -q "^BENCH PASS" "$log"; then
    verdict=FAIL
    reason="no BENCH PASS line"
  fi
  printf "%-16s %-4s %5d s  %s\n" "$test" "$verdict" "$seconds" "$reason"
  [ $verdict = PASS ] || failures=$((failures + 1))
done

if [ $failures -ne 0 ]; then
  echo "$failures of $(echo $tests | wc -w) tests failed"
  echo "TABLE TESTS FAIL"
  exit 1
fi
echo "TABLE TESTS PASS"

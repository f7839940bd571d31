#!/usr/bin/env bash
# ============================================================================
# tap_static_sim.sh
# Top bench on the RTL with the SCAN static check
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."
build_root=${BUILD_ROOT:-build}
work=${TAP_STATIC_WORK:-$build_root/checks/tap_static}
tap_rtl=${TAP_STATIC_TAP_RTL:-rtl/top/spc_tap.sv}
tests=${TAP_STATIC_TESTS:-tap reset_tap bist registers}
build_limit=${TAP_STATIC_BUILD_LIMIT:-900}
run_limit=${TAP_STATIC_RUN_LIMIT:-120}
mkdir -p "$work"

fail() {
  echo "TAP STATIC FAIL: $*"
  exit 1
}

[ -n "${tests// /}" ] || fail "no tests given"
for tool in verilator python3 make timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# ---- sources ---------------------------------------------------------
design=designs/spc_top.json
[ -s "$design" ] || fail "$design is missing"
[ -s "$tap_rtl" ] || fail "TAP RTL $tap_rtl is missing"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in $design"
[ ${#bench_files[@]} -gt 0 ] || fail "no bench files in $design"

sources=()
replaced=no
for file in "${rtl_files[@]}"; do
  if [ "$file" = rtl/top/spc_tap.sv ]; then
    file=$tap_rtl
    replaced=yes
  fi
  sources+=("$file")
done
[ $replaced = yes ] || fail "rtl/top/spc_tap.sv is not in $design"
sources+=(tb/sram/*.sv "${bench_files[@]}" tb/spc_tap_static_check.sv)
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
echo "TAP RTL $tap_rtl"

# ---- clock gate model ------------------------------------------------
# The kit model drives its latch from delayed copies of its inputs that only
# a timing check connects, so under Verilator the gate never opens. The RTL
# is built with this model of the cell's function instead.
cat > "$work/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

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
# SCAN is loaded in tap and reset_tap only
failed=()
for test in $tests; do
  case $test in
    tap | reset_tap)                                               scan=1 ;;
    bist | registers | workload | dialogs | reset_main | reset_reg) scan=0 ;;
    *)                                                             fail "no SCAN expectation for test $test" ;;
  esac

  log=$work/$test.log
  started=$SECONDS
  status=0
  timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 +test="$test" +tap_static_scan=$scan \
    +period_ns=0.941 > "$log" 2>&1 || status=$?
  seconds=$((SECONDS - started))

  grep -E "^(TAP STATIC FAIL|BENCH FAIL)" "$log" | sed "s/^/$test: /" || true
  summary=$(grep -E "^TAP STATIC CHECK (PASS|FAIL):" "$log" | tail -n 1 | sed 's/^TAP STATIC CHECK [A-Z]*: //' || true)
  verdict=PASS
  reason=""
  if [ $status -eq 124 ]; then
    verdict=FAIL
    reason="timed out after $run_limit s"
  elif [ $status -ne 0 ]; then
    verdict=FAIL
    reason="bench exited with $status"
  elif [ -z "$summary" ]; then
    verdict=FAIL
    reason="no check verdict"
  elif ! grep -q "^BENCH PASS" "$log"; then
    verdict=FAIL
    reason="no BENCH PASS"
  elif grep -Eq "^(TAP STATIC FAIL|BENCH FAIL)|%Error" "$log"; then
    verdict=FAIL
    reason="failed checks"
  fi

  echo "$test: $verdict, ${summary:-no summary}${reason:+, $reason}, $seconds s (see $log)"
  [ $verdict = PASS ] || failed+=("$test")
done

# ---- verdict ---------------------------------------------------------
if [ ${#failed[@]} -ne 0 ]; then
  fail "${failed[*]}"
fi
echo "TAP STATIC PASS: $tests"

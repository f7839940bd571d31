#!/usr/bin/env bash
# ============================================================================
# throughput_mix.sh
# Partition throughput on fixed message mixes
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
build_root=${BUILD_ROOT:-build}
work=${THROUGHPUT_MIX_WORK:-$build_root/checks/throughput_mix}
lane_counts=${THROUGHPUT_MIX_LANES:-6 10}
mixes=${THROUGHPUT_MIX_CASES:-m300 m800 m800_300 m800_300x5}
plusargs=${THROUGHPUT_MIX_PLUSARGS:-}
build_limit=${THROUGHPUT_MIX_BUILD_LIMIT:-900}
run_limit=${THROUGHPUT_MIX_RUN_LIMIT:-120}
mkdir -p "$work"

fail() {
  echo "$*"
  echo "THROUGHPUT MIX FAIL"
  exit 1
}

[ -n "${lane_counts// /}" ] || fail "no LANES values given"
[ -n "${mixes// /}" ] || fail "no mixes given"
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# ---- sources ---------------------------------------------------------
design=designs/spc_parser.json
bench=tb/spc_parser_mix_tb.sv
[ -s "$design" ] || fail "$design is missing"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in $design"
sources=(tb/sram/fakeram_256x64.sv "${rtl_files[@]}" "$bench")
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
done
for mix in $mixes; do
  for file in meta.hex s0.hex d0.hex; do
    [ -s "tests/cases/parser_mix/$mix/$file" ] || fail "tests/cases/parser_mix/$mix/$file is missing"
  done
done

# ---- clock gate model ------------------------------------------------
# The kit model opens its latch from delayed copies of its inputs that only
# a timing check connects, so under Verilator the gate would never open.
cat > "$work/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# ---- builds ----------------------------------------------------------
for lanes in $lane_counts; do
  obj=$work/lanes$lanes
  rm -f "$obj/bench"
  started=$SECONDS
  status=0
  timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module spc_parser_mix_tb -GLANES="$lanes" \
      --Mdir "$obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "$work/icg_model.sv" "${sources[@]}" > "$work/build_lanes$lanes.log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    fail "LANES $lanes: Verilator build timed out after $build_limit s (see $work/build_lanes$lanes.log)"
  elif [ $status -ne 0 ] || [ ! -x "$obj/bench" ]; then
    grep -E "^%Error" "$work/build_lanes$lanes.log" | head -20
    fail "LANES $lanes: Verilator could not build the bench (see $work/build_lanes$lanes.log)"
  fi
  echo "LANES $lanes built in $((SECONDS - started)) s"
done

# ---- runs ------------------------------------------------------------
# Bound in bytes per 1,000 cycles: 850 for each lane, at most 7,600
failures=0
printf "%-6s %-12s %12s %6s  %s\n" LANES mix bytes/kcycle bound verdict
for lanes in $lane_counts; do
  bound=$((850 * lanes))
  [ $bound -le 7600 ] || bound=7600
  for mix in $mixes; do
    log=$work/lanes${lanes}_$mix.log
    status=0
    # shellcheck disable=SC2086
    timeout "$run_limit" "$work/lanes$lanes/bench" +verilator+seed+1 +mix="$mix" $plusargs \
      +period_ns=0.941 > "$log" 2>&1 || status=$?
    figure=$(sed -n 's/^FIGURE bytes_per_kcycle \([0-9][0-9]*\)$/\1/p' "$log" | tail -n 1)
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)

    verdict=PASS
    reason=""
    if [ $status -eq 124 ]; then
      verdict=FAIL reason="timed out after $run_limit s"
    elif [ $status -ne 0 ]; then
      verdict=FAIL reason="bench exited with $status"
    elif grep -q "^BENCH FAIL" "$log"; then
      verdict=FAIL reason=$(grep -m 1 "^BENCH FAIL" "$log")
    elif [ "$last" != "BENCH PASS" ]; then
      verdict=FAIL reason="no BENCH PASS"
    elif [ -z "$figure" ]; then
      verdict=FAIL reason="no figure"
    elif [ "$figure" -lt $bound ]; then
      verdict=FAIL
    fi
    [ $verdict = PASS ] || failures=$((failures + 1))
    printf "%-6s %-12s %12s %6s  %s\n" "$lanes" "$mix" "${figure:--}" "$bound" "$verdict${reason:+ ($reason, see $log)}"
  done
done

# ---- verdict ---------------------------------------------------------
if [ $failures -ne 0 ]; then
  echo "THROUGHPUT MIX FAIL"
  exit 1
fi
echo "THROUGHPUT MIX PASS"

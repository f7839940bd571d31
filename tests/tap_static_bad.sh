#!/usr/bin/env bash
# ============================================================================
# tap_static_bad.sh
# SCAN static check must fail on bad TAP copies
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
work=${TAP_STATIC_BAD_WORK:-${BUILD_ROOT:-build}/checks/tap_static_bad}
mkdir -p "$work"
status=0

# Copies the TAP with one sed edit and runs the tap test on the copy
run_bad() {
  local name=$1 edit=$2
  local copy=$work/$name/spc_tap.sv
  mkdir -p "$work/$name"
  sed "$edit" rtl/top/spc_tap.sv > "$copy"
  if cmp -s rtl/top/spc_tap.sv "$copy"; then
    echo "FAIL  $name: the edit left the TAP unchanged"
    status=1
    return
  fi
  diff rtl/top/spc_tap.sv "$copy" | sed "s/^/$name: /"
  if TAP_STATIC_WORK=$work/$name TAP_STATIC_TAP_RTL=$copy TAP_STATIC_TESTS=tap \
      scripts/tap_static_sim.sh > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the static check exits 0"
    status=1
  fi
  grep -E "^(tap:|TAP STATIC)" "$work/$name.log" | sed "s/^/$name: /"
}

expect_line() {
  local log=$1 pattern=$2 what=$3
  if grep -Eq "$pattern" "$log"; then
    echo "PASS  $what"
  else
    echo "FAIL  $what (see $log)"
    status=1
  fi
}

# ---- decode also follows Capture-DR -----------------------------------
run_bad capture_dr 's/scan_held <= (ir == IR_SCAN);/scan_held <= (ir == IR_SCAN) | (state == CAPTURE_DR);/'
log=$work/capture_dr.log
expect_line "$log" "^build [0-9]+ s" "bench with the Capture-DR copy builds"
expect_line "$log" "^tap: TAP STATIC FAIL: scan_held rose on the rising tck edge that left Capture-DR, not Update-IR" \
  "rise after Capture-DR is reported"
expect_line "$log" "^TAP STATIC FAIL: tap$" "verdict is FAIL"

# ---- decode flops on the falling edge ---------------------------------
# scan_held then changes half a tck period after the edge that leaves Update-IR
run_bad falling_edge '/The decodes are registered/,/always_ff/ s/always_ff @(posedge tck or/always_ff @(negedge tck or/'
log=$work/falling_edge.log
expect_line "$log" "^build [0-9]+ s" "bench with the falling-edge copy builds"
expect_line "$log" "^tap: TAP STATIC FAIL: scan_held rose on a falling tck edge in Run-Test/Idle" \
  "rise on the falling edge is reported"
expect_line "$log" "^TAP STATIC FAIL: tap$" "verdict is FAIL"

# ---- SCAN decoded from a code that is never loaded ---------------------
# The check must not pass a SCAN test in which scan_held never moves
run_bad unused_code "s/IR_SCAN        = 4'b0010;/IR_SCAN        = 4'b1101;/"
log=$work/unused_code.log
expect_line "$log" "^build [0-9]+ s" "bench with the unused-code copy builds"
expect_line "$log" "^tap: TAP STATIC FAIL: a test that loads SCAN shows no change of scan_held" \
  "missing change of scan_held is reported"
expect_line "$log" "^TAP STATIC FAIL: tap$" "verdict is FAIL"

exit $status

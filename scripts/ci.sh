#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks of both levels
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# $1 name, rest command; output kept in build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# signoff prints its verdict last; OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$out/$name"
  tail -n 1 "$out/$name.log"
}

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
step model python3 -m pytest -q model/test_model.py
step scripts python3 -m pytest -q tests/test_scripts.py

# ----------------------------------------------------------------------------
# Lock, design, benches, mutants and coverage at both levels
# ----------------------------------------------------------------------------
signoff_step parser_function signoff/spc_parser.toml --only lock,design,bench,mutants,coverage
signoff_step top_function    signoff/spc_top.toml    --only lock,design,bench,mutants,coverage

# ----------------------------------------------------------------------------
# Partition flow through global placement, early sign-off
# ----------------------------------------------------------------------------
step parser_gpl make gpl-spc_parser THREADS=8
signoff_step parser_early signoff/spc_parser.toml --early build/spc_parser/5_gpl.odb
step top_synth make synth-spc_top
signoff_step top_early signoff/spc_top.toml --early build/spc_top/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
step check_floorplan env LEVEL=spc_parser CHECK_STAGE=5_gpl \
  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
step check_floorplan_bad make check-floorplan-bad
step four_state make four-state-rtl
step four_state_netlist make four-state-netlist
step four_state_bad make four-state-bad
step table_rate make table-rate-power
step table_rate_bad tests/table_rate_bad.sh
step flat_timing_bad make flat-timing-bad
step handoff_sdc_bad env HANDOFF_NETLIST=build/spc_parser/1_synth.v HANDOFF_SPEF= make handoff-sdc-bad
step throughput_mix_bad make throughput-mix-bad

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

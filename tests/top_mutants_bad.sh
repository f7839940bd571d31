#!/usr/bin/env bash
# ============================================================================
# top_mutants_bad.sh
# Top bench tests must fail on former surviving mutants
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
work=${TOP_MUTANTS_BAD_WORK:-${BUILD_ROOT:-build}/checks/top_mutants_bad}
build_limit=${TOP_MUTANTS_BAD_BUILD_LIMIT:-2400}
run_limit=${TOP_MUTANTS_BAD_RUN_LIMIT:-1200}
design=designs/spc_top.json
mkdir -p "$work"
status=0

# ---- clock gate model ------------------------------------------------
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")

# ---- one mutant ------------------------------------------------------
# Builds the bench with the mutated copy in place of its source and runs
# the test entry of designs/spc_top.json that must fail on it.
check_mutant() {
  local mutant=$1 source=$2 test=$3
  local dir=$work/$mutant
  local log=$dir/run.log
  local copy=$dir/$(basename "$source")
  local sources=() plusargs=()
  local run_status=0

  mkdir -p "$dir"
  if ! python3 tests/faults/top_survivors.py "$mutant" "$copy"; then
    echo "FAIL  $mutant: no mutated copy"
    status=1
    return
  fi
  for file in "${rtl_files[@]}"; do
    [ "$file" = "$source" ] && file=$copy
    sources+=("$file")
  done

  rm -f "$dir/obj/bench"
  timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -j "${TOP_MUTANTS_BAD_JOBS:-3}" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module spc_top_tb \
      --Mdir "$dir/obj" -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "$work/icg_model.sv" tb/sram/*.sv "${sources[@]}" "${bench_files[@]}" > "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/bench" ]; then
    echo "FAIL  $mutant: the bench does not build (see $dir/build.log)"
    status=1
    return
  fi

  read -r -a plusargs < <(python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if entry.split()[0] == "+test=" + sys.argv[2]:
        print(entry)' "$design" "$test")
  if [ ${#plusargs[@]} -eq 0 ]; then
    echo "FAIL  $mutant: no entry +test=$test in $design"
    status=1
    return
  fi

  timeout "$run_limit" "$dir/obj/bench" +verilator+seed+1 "${plusargs[@]}" > "$log" 2>&1 || run_status=$?
  grep -E "^BENCH (PASS|FAIL)" "$log" | sed "s/^/$mutant: /"
  if [ $run_status -eq 124 ]; then
    echo "FAIL  $mutant: test=$test timed out after $run_limit s"
    status=1
  elif grep -q "^BENCH FAIL" "$log" && ! grep -q "^BENCH PASS" "$log"; then
    echo "PASS  $mutant fails test=$test"
  else
    echo "FAIL  $mutant passes test=$test (see $log)"
    status=1
  fi
}

check_mutant relay_hold rtl/top/spc_reg_relay.sv reset_reg
check_mutant due_pending rtl/top/spc_dialog_table.sv evict_age
check_mutant moved_bit15 rtl/top/spc_dialog_table.sv evict_age

[ $status -eq 0 ] && echo "TOP MUTANTS BAD PASS" || echo "TOP MUTANTS BAD FAIL"
exit $status

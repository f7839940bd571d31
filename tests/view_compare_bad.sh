#!/usr/bin/env bash
# ============================================================================
# view_compare_bad.sh
# View comparison must fail on wrong views
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
root=${BUILD_ROOT:-build}
threads=${CHECK_THREADS:-4}
work=$root/checks/view_compare_bad
part=$root/spc_parser
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"
status=0

for file in "$part/final.odb" "$part/final.v" "$part/final.spef" "$part/views/spc_parser_ss.lib"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  $file is missing"
    exit 1
  fi
done

# Runs the comparison and keeps its exit code
run_compare() {
  local log=$1 corner=$2 view=$3
  CORNER=$corner BUILD_ROOT=$root VIEW=$view \
    sta -no_init -no_splash -exit -threads "$threads" scripts/view_compare.tcl > "$log" 2>&1
}

expect_fail() {
  local log=$1 pattern=$2 what=$3
  if ! grep -Eq "^VIEW COMPARE FAIL: .*$pattern" "$log"; then
    echo "FAIL  $what is not reported (see $log)"
    status=1
  else
    echo "PASS  $what is reported"
  fi
}

# ---- slow view checked as the fast corner ------------------------------
if run_compare "$work/slow_as_fast.log" fast "$part/views/spc_parser_ss.lib"; then
  echo "FAIL  check exits 0 on the slow view at the fast corner"
  status=1
fi
expect_fail "$work/slow_as_fast.log" "nom_voltage .*clock to output over" "slow view at the fast corner"

# ---- view written with ideal clocks ------------------------------------
# Written here as flow/views_final.tcl writes it, less set_propagated_clock
ideal_view=$work/spc_parser_ff_ideal.lib
cat > "$work/write_ideal_view.tcl" <<EOF
source flow/libs.tcl
source flow/spc_parser.cfg
foreach file [cell_libs fast] {
  read_liberty \$file
}
foreach name \$macros {
  read_liberty [macro_lib \$name fast]
}
read_db $part/final.odb
read_spef $part/final.spef
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/spc_parser.flow.sdc
read_spef $part/final.spef
write_timing_model -library_name spc_parser_ff -cell_name spc_parser $ideal_view
EOF
rm -f "$ideal_view"
if ! BUILD_ROOT=$root openroad -no_init -no_splash -exit -threads "$threads" \
       "$work/write_ideal_view.tcl" > "$work/write_ideal_view.log" 2>&1 || [ ! -s "$ideal_view" ]; then
  echo "FAIL  ideal-clock view could not be written (see $work/write_ideal_view.log)"
  exit 1
fi
if run_compare "$work/ideal_clock.log" fast "$ideal_view"; then
  echo "FAIL  check exits 0 on the ideal-clock view"
  status=1
fi
expect_fail "$work/ideal_clock.log" "clock to output over" "ideal-clock view"

# ---- view with one value for each check --------------------------------
# Written as above with the tree propagated, at 0 ps on every input: its
# checks hold at 0 ps only
scalar_view=$work/spc_parser_ff_scalar.lib
sed -e 's/^read_sdc .*/&\nset_propagated_clock [all_clocks]/' \
    -e "s|$ideal_view|$scalar_view|" "$work/write_ideal_view.tcl" > "$work/write_scalar_view.tcl"
rm -f "$scalar_view"
if ! BUILD_ROOT=$root openroad -no_init -no_splash -exit -threads "$threads" \
       "$work/write_scalar_view.tcl" > "$work/write_scalar_view.log" 2>&1 || [ ! -s "$scalar_view" ]; then
  echo "FAIL  one-value view could not be written (see $work/write_scalar_view.log)"
  exit 1
fi
if run_compare "$work/scalar_checks.log" fast "$scalar_view"; then
  echo "FAIL  check exits 0 on the one-value view"
  status=1
fi
expect_fail "$work/scalar_checks.log" "input checks over" "one-value view"

# ---- view whose checks are timed without the derates -------------------
# Written by flow/views_final.tcl less the step that puts the SDC's derates
# back before the checks are timed, as the views of cb779c2 were
underived=$work/underived
rm -rf "$underived"
mkdir -p "$underived"
ln -s "$(realpath "$part/final.odb")" "$underived/final.odb"
ln -s "$(realpath "$part/final.spef")" "$underived/final.spef"
sed -e '/^    set_timing_derate {\*}\$derate$/d' flow/views_final.tcl > "$work/views_underived.tcl"
if cmp -s flow/views_final.tcl "$work/views_underived.tcl"; then
  echo "FAIL  the derate step of flow/views_final.tcl was not found"
  exit 1
fi
if ! env LEVEL=spc_parser BUILD_DIR="$underived" BUILD_ROOT="$root" THREADS="$threads" \
       FLOW_SDC=constraints/spc_parser.flow.sdc CORNER=fast \
       openroad -no_init -no_splash -exit "$work/views_underived.tcl" > "$work/views_underived.log" 2>&1 \
     || [ ! -s "$underived/views/spc_parser_ff.lib" ]; then
  echo "FAIL  view without derates could not be written (see $work/views_underived.log)"
  exit 1
fi
if run_compare "$work/underived.log" fast "$underived/views/spc_parser_ff.lib"; then
  echo "FAIL  check exits 0 on the view without derates"
  status=1
fi
expect_fail "$work/underived.log" "input checks over" "view without derates"

exit $status

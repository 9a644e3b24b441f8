#!/usr/bin/env bash
set -u

netlist=${1:-build/flow/results/asap7/ulva_fec/base/1_2_yosys.v}
database=${2:-build/flow/results/asap7/ulva_fec/base/3_place.odb}
work=${3:-build/checks/bad}
mkdir -p "$work"
failures=0

expect_miss() {
  local name=$1 pattern=$2
  shift 2
  local log="$work/$name.log"
  "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "$pattern" "$log"; then
    echo "ok   $name fails as it should ($(grep -m1 "$pattern" "$log"))"
  else
    echo "MISS $name: exit $status, no '$pattern' in $log"
    failures=$((failures + 1))
  fi
}

# MISSING INPUTS
expect_miss reset_x_missing "not found" python3 scripts/check_reset_x.py --netlist "$work/missing.v" --work "$work/reset_x"
expect_miss vt_missing "MISS vt" python3 scripts/check_vt.py "$work/missing.v"
expect_miss spares_missing "not found" openroad -python -exit scripts/check_spares.py "$work/missing.odb"

# PORT REGISTER WITHOUT RESET
# in_ready's register holds its own unknown start value.
perl -0pe 's/(in_ready_q\$_SDFF_PN0_\s*\(\s*\.CLK\(clk\),\s*)\.D\([^)]*\),(\s*\.QN\(([^)]*)\))/$1.D(~$3),$2/' \
  "$netlist" >"$work/in_ready_no_reset.v"
if cmp -s "$netlist" "$work/in_ready_no_reset.v"; then
  echo "MISS reset_x_no_reset: the in_ready register was not found in $netlist"
  failures=$((failures + 1))
else
  expect_miss reset_x_no_reset "MISS reset_x_unknown_samples" \
    python3 scripts/check_reset_x.py --netlist "$work/in_ready_no_reset.v" --work "$work/reset_x"
fi

# A THIRD OF THE CELLS IN SLVT
awk '/_ASAP7_75t_L /{n++; if (n % 3 == 0) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' \
  "$netlist" >"$work/slvt_third.v"
expect_miss vt_slvt_third "MISS slvt_share_pct" python3 scripts/check_vt.py "$work/slvt_third.v"

# SPARE GROUPS AND CLOCKS
for fault in groups tree; do
  openroad -python -exit scripts/tests/bad_spares.py "$database" "$work/spares_$fault.odb" --fault "$fault" \
    >"$work/make_spares_$fault.log" 2>&1
done
expect_miss spares_groups "MISS groups_without_one_flop_per_clock" \
  openroad -python -exit scripts/check_spares.py "$work/spares_groups.odb"
expect_miss spares_unclocked "MISS spare_flops_unclocked" \
  openroad -python -exit scripts/check_spares.py "$work/spares_tree.odb"
expect_miss spares_off_leaves "MISS spare_flops_off_tree_leaves" \
  openroad -python -exit scripts/check_spares.py "$work/spares_tree.odb"

echo "bad_inputs: $failures misses"
[ "$failures" -eq 0 ]

#!/usr/bin/env bash
set -u

results=${1:-build/flow/results/asap7/ulva_fec/base}
work=${2:-build/checks/base/bad}
mkdir -p "$work"
failures=0
openroad_python="openroad -python -exit"

expect_miss() {
  local name=$1 pattern=$2
  shift 2
  local log="$work/$name.log"
  "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "ok   $name fails as it should: $(grep -m1 -- "$pattern" "$log" | cut -c1-160)"
  else
    echo "MISS $name: exit $status, no '$pattern' in $log"
    failures=$((failures + 1))
  fi
}

spoil() {
  local tool=$1 source=$2 fault=$3 output=$4
  if ! $tool "$source" "$output" --fault "$fault" >"$work/spoil_$fault.log" 2>&1 || [ ! -s "$output" ]; then
    echo "MISS spoil_$fault: no spoiled copy of $source (log in $work/spoil_$fault.log)"
    failures=$((failures + 1))
  fi
}

floorplan_check() {
  $openroad_python scripts/check_floorplan.py --config flow/config.mk --floorplan "$1" --placed "$2" \
    --chains "$results/3_3_scan_chains.txt"
}

# MISSING INPUTS
expect_miss floorplan_missing "not found" floorplan_check "$work/missing.odb" "$results/3_place.odb"
expect_miss vt_missing "MISS vt" python3 scripts/check_vt.py "$work/missing.v"
expect_miss vt_missing_database "MISS vt" $openroad_python scripts/check_vt.py "$work/missing.odb"
expect_miss spares_missing "not found" $openroad_python scripts/check_spares.py "$work/missing.odb"
expect_miss scan_shift_missing "not found" python3 scripts/scan_shift.py --netlist "$work/missing.v" --work "$work/scan"
expect_miss reset_x_missing "not found" python3 scripts/check_reset_x.py --netlist "$work/missing.v" --work "$work/reset_x"

# FLOORPLAN
for fault in aspect strap_m7 strap_m7_wide keepout_removed; do
  spoil "$openroad_python scripts/tests/spoil_database.py" "$results/2_floorplan.odb" $fault "$work/$fault.odb"
done
expect_miss floorplan_aspect "MISS aspect_ratio" floorplan_check "$work/aspect.odb" "$results/3_place.odb"
expect_miss floorplan_strap_m7 "MISS straps_across_m7_tracks" floorplan_check "$work/strap_m7.odb" "$results/3_place.odb"
expect_miss floorplan_strap_m7_wide "MISS strap_share_m7_pct" floorplan_check "$work/strap_m7_wide.odb" "$results/3_place.odb"
expect_miss floorplan_keepout "MISS macro_pin_edges_without_keepout" \
  floorplan_check "$work/keepout_removed.odb" "$results/3_place.odb"

# PLACEMENT AND CHAINS
for fault in macro_rotated pin_layer chain_break chain_clock chain_sync_end spare_outside_chain; do
  spoil "$openroad_python scripts/tests/spoil_database.py" "$results/3_place.odb" $fault "$work/$fault.odb"
done
expect_miss floorplan_macro_rotated "MISS macros_wrong_orientation" \
  floorplan_check "$results/2_floorplan.odb" "$work/macro_rotated.odb"
expect_miss floorplan_pin_layer "MISS pins_above_top_layer" floorplan_check "$results/2_floorplan.odb" "$work/pin_layer.odb"
expect_miss floorplan_chain_break "MISS scan_chains_broken" floorplan_check "$results/2_floorplan.odb" "$work/chain_break.odb"
expect_miss floorplan_chain_clock "MISS chains_mixing_clocks" floorplan_check "$results/2_floorplan.odb" "$work/chain_clock.odb"
expect_miss floorplan_chain_sync_end "MISS chains_ending_on_synchronizer" \
  floorplan_check "$results/2_floorplan.odb" "$work/chain_sync_end.odb"
expect_miss floorplan_spare_outside_chain "MISS spare_flops_outside_chains" \
  floorplan_check "$results/2_floorplan.odb" "$work/spare_outside_chain.odb"

# SPARE CELLS AND VT MIX ON THE FINAL DATABASE
for fault in spare_groups tree_leaves missing_group slvt; do
  spoil "$openroad_python scripts/tests/spoil_database.py" "$results/6_final.odb" $fault "$work/$fault.odb"
done
expect_miss spares_groups "MISS groups_without_one_flop_per_clock" $openroad_python scripts/check_spares.py "$work/spare_groups.odb"
expect_miss spares_unclocked "MISS spare_flops_unclocked" $openroad_python scripts/check_spares.py "$work/tree_leaves.odb"
expect_miss spares_off_leaves "MISS spare_flops_off_tree_leaves" $openroad_python scripts/check_spares.py "$work/tree_leaves.odb"
expect_miss spares_missing_group "MISS free_tiles_without_spares" $openroad_python scripts/check_spares.py "$work/missing_group.odb"
expect_miss spares_no_tree "MISS clock_trees" $openroad_python scripts/check_spares.py "$results/3_place.odb" --tree
expect_miss spares_outside_chain "MISS spare_flops_outside_chains" \
  $openroad_python scripts/check_spares.py "$work/spare_outside_chain.odb"
expect_miss vt_slvt_database "MISS slvt_share_pct" $openroad_python scripts/check_vt.py "$work/slvt.odb"

# NETLISTS
spoil "python3 scripts/tests/spoil_netlist.py" "$results/6_final.v" slvt "$work/slvt.v"
spoil "python3 scripts/tests/spoil_netlist.py" "$results/6_final.v" chain_break "$work/chain_break.v"
spoil "python3 scripts/tests/spoil_netlist.py" "$results/6_final.v" scan_enable "$work/scan_enable.v"
spoil "python3 scripts/tests/spoil_netlist.py" "$results/1_2_yosys.v" in_ready_reset "$work/in_ready_reset.v"
expect_miss vt_slvt_netlist "MISS slvt_share_pct" python3 scripts/check_vt.py "$work/slvt.v"
expect_miss scan_shift_chain_break "MISS scan_shift: chain 3" \
  python3 scripts/scan_shift.py --netlist "$work/chain_break.v" --work "$work/scan"
expect_miss scan_shift_scan_enable "MISS chain_2_shift" \
  python3 scripts/scan_shift.py --netlist "$work/scan_enable.v" --work "$work/scan"
expect_miss reset_x_in_ready "MISS reset_x_unknown_samples" \
  python3 scripts/check_reset_x.py --netlist "$work/in_ready_reset.v" --work "$work/reset_x"

echo "bad_inputs: $failures misses"
[ "$failures" -eq 0 ]

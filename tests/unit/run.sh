#!/bin/sh
# Usage: tests/unit/run.sh [rotator|lane|engine|all]
set -e
cd "$(dirname "$0")/../.."
out=build/engine
mkdir -p $out
what=${1:-all}
flags="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style"
status=0

run() {
  name=$1
  shift
  if ! "$@" > $out/$name.log 2>&1; then
    status=1
  fi
  if tail -n 20 $out/$name.log | grep -q "^BENCH PASS"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $out/$name.log)"
    status=1
  fi
}

if [ "$what" = rotator ] || [ "$what" = all ]; then
  verilator $flags --top-module rotator_tb -Mdir $out/obj_rotator -o rotator_tb \
    rtl/ulva_rotator.sv tests/unit/rotator_tb.sv > $out/rotator_build.log 2>&1
  run rotator $out/obj_rotator/rotator_tb
fi

if [ "$what" = lane ] || [ "$what" = all ]; then
  verilator $flags --top-module lane_tb -Mdir $out/obj_lane -o lane_tb \
    rtl/ulva_lane.sv tests/unit/lane_tb.sv > $out/lane_build.log 2>&1
  run lane $out/obj_lane/lane_tb
fi

if [ "$what" = engine ] || [ "$what" = all ]; then
  python3 tests/unit/gen_engine_cases.py --out $out/cases > $out/cases.log
  verilator $flags --top-module engine_tb -Mdir $out/obj_engine -o engine_tb \
    tests/unit/ICGx1_ASAP7_75t_R.sv rtl/ulva_clock_gate.sv \
    rtl/models/fakeram7_256x256.sv rtl/models/fakeram_256x64.sv \
    rtl/ulva_sram_256x256.sv rtl/ulva_sram_256x64.sv \
    rtl/ulva_bg2_rom.sv rtl/ulva_rotator.sv rtl/ulva_lane.sv rtl/ulva_ldpc_walk.sv \
    rtl/ulva_deinterleave.sv rtl/ulva_polar_walk.sv rtl/ulva_engine.sv \
    tests/unit/engine_tb.sv > $out/engine_build.log 2>&1
  for suite in ldpc_small ldpc_sweep polar polar_sweep; do
    run engine_$suite $out/obj_engine/engine_tb +case=$out/cases/$suite.txt +stall=1
  done

  # the large suites give the cycles per iteration, so the packer never stalls
  for suite in ldpc_large polar_large; do
    run engine_$suite $out/obj_engine/engine_tb +case=$out/cases/$suite.txt
    grep "^FIGURE" $out/engine_$suite.log || true
  done
fi

exit $status

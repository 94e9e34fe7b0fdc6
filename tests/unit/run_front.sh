#!/bin/sh
# hic_front unit test against the model and the specification's slot table at LANES = 1, 2 and 3, built in the
# folder given as the argument
set -e

out=${1:-/var/cache/hic/front/unit}
mkdir -p "$out"

sources="rtl/hic_front.sv rtl/hic_input.sv rtl/hic_prefilter.sv rtl/hic_prefilter_coefficients.sv
  rtl/hic_equalizer.sv rtl/hic_lane.sv rtl/hic_error.sv rtl/hic_remodulator.sv rtl/hic_clock_gate.sv
  tb/models/sg13g2_slgcp_1.v tests/unit/hic_front_tb.sv"

# the slot table of the specification, which every run holds the lanes to
python3 tests/unit/slot_table.py doc/specification.rst "$out/slot_table.hex"

status=0
run() {
  lanes=$1
  name=$2
  shift 2
  "$out/obj$lanes/hic_front_tb" +schedule="$out/slot_table.hex" "$@" > "$out/lanes$lanes.$name.log" 2>&1 || true
  printf "LANES=%s %-16s %s\n" "$lanes" "$name" "$(grep -E "^BENCH (PASS|FAIL)" "$out/lanes$lanes.$name.log" | tail -n 1)"
  grep -q "^BENCH PASS" "$out/lanes$lanes.$name.log" || status=1
}

for lanes in 1 2 3; do
  if [ $lanes = 1 ]; then
    cases=tests/cases
  else
    cases=$out/cases$lanes
    python3 model/make_cases.py --lanes $lanes --output "$cases" > /dev/null
  fi
  for case in workload strobes config reset; do
    python3 tests/unit/front_expected.py --case "$cases/$case" --output "$out/expected$lanes/$case" > /dev/null
  done

  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
    --top-module hic_front_tb -Mdir "$out/obj$lanes" -o hic_front_tb $sources > "$out/build$lanes.log" 2>&1

  run $lanes workload +case=$cases/workload +expected=$out/expected$lanes/workload +full_rate
  run $lanes workload_holds +case=$cases/workload +expected=$out/expected$lanes/workload +holds=1 +seed=2
  run $lanes strobes +case=$cases/strobes +expected=$out/expected$lanes/strobes +gaps=40 +seed=3
  run $lanes strobes_holds +case=$cases/strobes +expected=$out/expected$lanes/strobes +holds=1 +seed=9
  run $lanes config +case=$cases/config +expected=$out/expected$lanes/config
  run $lanes config_holds +case=$cases/config +expected=$out/expected$lanes/config +holds=1 +seed=4
  run $lanes reset +case=$cases/reset +expected=$out/expected$lanes/reset +gaps=200 +holds=1 +seed=5
done
exit $status

#!/bin/sh
# hic_back unit test against the reference model
# usage: tests/unit/run_back.sh [build folder]
set -e

out=${1:-/var/cache/hic/back/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

engine="rtl/hic_engine.sv rtl/hic_butterfly.sv rtl/hic_twiddle.sv rtl/hic_twiddle_table.sv rtl/hic_ram_2p_1024x32.sv
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# vectors
for case in workload strobes config reset; do
  python3 tests/unit/back_vectors.py --case tests/cases/$case --output "$out/vectors/$case"
done
for case in stall drops; do
  python3 tests/unit/back_vectors.py --make $case --lanes 1 --case "$out/cases/$case" --output "$out/vectors/$case"
done
for lanes in 2 3; do
  python3 tests/unit/back_vectors.py --make workload --lanes $lanes --case "$out/cases$lanes/workload" \
    --output "$out/vectors/lanes$lanes"
done

# builds
for lanes in 1 2 3; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GLANES=$lanes \
    --top-module hic_back_tb -Mdir "$out/obj$lanes" -o hic_back_tb \
    rtl/hic_back.sv rtl/hic_sequencer.sv rtl/hic_ring.sv rtl/hic_snapshot.sv rtl/hic_spectrum.sv \
    rtl/hic_inversion.sv rtl/hic_canceller.sv rtl/hic_bin_output.sv rtl/hic_clock_gate.sv \
    rtl/hic_ram_1p_1024x64.sv rtl/hic_ram_1p_1024x32.sv rtl/hic_ram_1p_64x64.sv \
    $engine tb/models/sg13g2_slgcp_1.v tests/unit/hic_back_tb.sv \
    $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$out/build$lanes.log" 2>&1
done

# runs
status=0
run() {
  name=$1
  lanes=$2
  shift 2
  "$out/obj$lanes/hic_back_tb" "$@" > "$out/$name.log" 2>&1 || true
  printf "%-16s %s\n" "$name" "$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1)"
  grep -q "^BENCH PASS" "$out/$name.log" || status=1
}

run workload 1 +vectors=$out/vectors/workload +ready=high
run workload_drop 1 +vectors=$out/vectors/workload +ready=drop +seed=3
run workload_single 1 +vectors=$out/vectors/workload +ready=single
run workload_real 1 +vectors=$out/vectors/workload +rate=real +ready=drop +seed=5
run strobes 1 +vectors=$out/vectors/strobes +ready=drop +seed=7 +open_late
run config 1 +vectors=$out/vectors/config +ready=high +open_late
run reset 1 +vectors=$out/vectors/reset +ready=drop +seed=11
run stall 1 +vectors=$out/vectors/stall +ready=stall
run drops 1 +vectors=$out/vectors/drops +ready=high
run drops_late 1 +vectors=$out/vectors/drops +ready=single +open_late
run lanes2 2 +vectors=$out/vectors/lanes2 +ready=drop +seed=13
run lanes3 3 +vectors=$out/vectors/lanes3 +ready=high
grep -h "^FIGURE" "$out/workload.log"
exit $status

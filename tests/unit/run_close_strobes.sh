#!/bin/sh
# Strobes on close samples through the front and the back at LANES = 1 and 3, built in the folder given as the
# argument
set -e

out=${1:-build/unit/close_strobes}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

status=0
for lanes in 1 3; do
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GLANES=$lanes \
    --top-module hic_close_strobes_tb -Mdir "$out/obj$lanes" -o hic_close_strobes_tb \
    rtl/hic_front.sv rtl/hic_input.sv rtl/hic_prefilter.sv rtl/hic_prefilter_coefficients.sv rtl/hic_equalizer.sv \
    rtl/hic_lane.sv rtl/hic_error.sv rtl/hic_remodulator.sv \
    rtl/hic_back.sv rtl/hic_sequencer.sv rtl/hic_ring.sv rtl/hic_snapshot.sv rtl/hic_spectrum.sv \
    rtl/hic_inversion.sv rtl/hic_canceller.sv rtl/hic_bin_output.sv rtl/hic_engine.sv rtl/hic_butterfly.sv \
    rtl/hic_twiddle.sv rtl/hic_twiddle_table.sv rtl/hic_clock_gate.sv \
    rtl/hic_ram_1p_1024x64.sv rtl/hic_ram_1p_1024x32.sv rtl/hic_ram_1p_64x64.sv rtl/hic_ram_2p_1024x32.sv \
    tb/models/sg13g2_slgcp_1.v tests/unit/hic_close_strobes_tb.sv \
    $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    > "$out/build$lanes.log" 2>&1 || { echo "LANES=$lanes build failed, see $out/build$lanes.log"; exit 1; }

  "$out/obj$lanes/hic_close_strobes_tb" > "$out/lanes$lanes.log" 2>&1 || true
  grep -v "^- " "$out/lanes$lanes.log" | sed "s/^/LANES=$lanes /"
  grep -q "^BENCH PASS" "$out/lanes$lanes.log" || status=1
done
exit $status

#!/bin/sh
# Earliest tap job against its strobe slot's snapshot at LANES = 3, then the late snapshot write that the
# snapshot's assertion must catch; the first argument is the build folder
set -e

out=${1:-build/unit/tap_start}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GLANES=3 \
  --top-module hic_tap_start_tb -Mdir "$out/obj" -o hic_tap_start_tb \
  rtl/hic_front.sv rtl/hic_input.sv rtl/hic_prefilter.sv rtl/hic_prefilter_coefficients.sv rtl/hic_equalizer.sv \
  rtl/hic_lane.sv rtl/hic_error.sv rtl/hic_remodulator.sv \
  rtl/hic_back.sv rtl/hic_sequencer.sv rtl/hic_ring.sv rtl/hic_snapshot.sv rtl/hic_spectrum.sv \
  rtl/hic_inversion.sv rtl/hic_canceller.sv rtl/hic_bin_output.sv rtl/hic_engine.sv rtl/hic_butterfly.sv \
  rtl/hic_twiddle.sv rtl/hic_twiddle_table.sv rtl/hic_clock_gate.sv \
  rtl/hic_ram_1p_1024x64.sv rtl/hic_ram_1p_1024x32.sv rtl/hic_ram_1p_64x64.sv rtl/hic_ram_2p_1024x32.sv \
  tb/models/sg13g2_slgcp_1.v tests/unit/hic_tap_start_tb.sv \
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  > "$out/build.log" 2>&1

"$out/obj/hic_tap_start_tb" > "$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log" | grep -v "^ERROR" || true
grep -q "^BENCH PASS" "$out/run.log"

# the snapshot's assertion must stop the run with the write a cycle late
"$out/obj/hic_tap_start_tb" +fault=late_write > "$out/late_write.log" 2>&1 || true
if grep -q "^BENCH PASS" "$out/late_write.log" || ! grep -q "hic_snapshot.sv.*Assertion failed" "$out/late_write.log"; then
  echo "late snapshot write: not caught"
  exit 1
fi
echo "late snapshot write: caught ($(grep -m 1 "hic_snapshot.sv.*Assertion failed" "$out/late_write.log" | cut -c 1-100))"

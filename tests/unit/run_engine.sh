#!/bin/sh
# Transform engine unit test at LANES = 1, 2 and 3, then the injected faults that must fail; the first argument is the build folder
set -e

out=${1:-build/unit/engine}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# the first symbol of the workload case, as the reference model transforms it (a LANES = 1 case)
python3 model/hic_model.py --case tests/cases/workload --dump "$out/dump" > "$out/dump.log"

for lanes in 1 2 3; do
  dir=$out/lanes$lanes
  mkdir -p "$dir"
  dump=
  if [ $lanes = 1 ]; then
    dump="--dump $out/dump"
  fi
  python3 tests/unit/engine_reference.py --lanes $lanes --seed $lanes $dump "$dir/vectors" > "$dir/vectors.log"
  tail -n 1 "$dir/vectors.log"

  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-LATCH -DFUNCTIONAL -GLANES=$lanes \
    --top-module hic_engine_tb -Mdir "$dir" -o hic_engine_tb \
    rtl/hic_clock_gate.sv rtl/hic_ram_2p_1024x32.sv rtl/hic_twiddle_table.sv rtl/hic_twiddle.sv \
    rtl/hic_butterfly.sv rtl/hic_engine.sv tb/models/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/unit/hic_engine_tb.sv > "$dir/build.log" 2>&1

  "$dir/hic_engine_tb" +vectors="$dir/vectors" > "$dir/run.log" 2>&1 || true
  echo "LANES=$lanes: $(grep "^UNIT" "$dir/run.log" | tail -n 1)"
  grep -q "^UNIT PASS" "$dir/run.log"
done

# every check must catch its fault: the run may not pass, and its log must show that check
dir=$out/lanes2
for fault in expected:"bin 5 is" cycles:"transform took" latency:"point read of bin" clock:"engine clock ran" \
             collision:"hic_ram_2p_1024x32.sv.*Assertion failed" bank:"hic_engine.sv.*Assertion failed"; do
  name=${fault%%:*}
  evidence=${fault#*:}
  "$dir/hic_engine_tb" +vectors="$dir/vectors" +fault=$name > "$dir/fault_$name.log" 2>&1 || true
  if grep -q "^UNIT PASS" "$dir/fault_$name.log" || ! grep -q "$evidence" "$dir/fault_$name.log"; then
    echo "fault $name: not caught"
    exit 1
  fi
  echo "fault $name: caught ($(grep -m 1 "$evidence" "$dir/fault_$name.log" | cut -c 1-100))"
done

#!/bin/sh
# Handshake unit test: Verilator over several seeds, then one four-state run in Icarus
set -e

out=${1:-build/unit/handshake}
mkdir -p "$out"

sources="rtl/hic_sync.sv rtl/hic_reset_sync.sv rtl/hic_clock_gate.sv rtl/hic_apb.sv rtl/hic_revision.sv rtl/hic_regs.sv
  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v
  tests/unit/hic_handshake_tb.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-LATCH -Wno-ZERODLY \
  --timescale 1ns/100fs --top-module hic_handshake_tb -Mdir "$out" -o hic_handshake_tb $sources > "$out/build.log" 2>&1

# expected REVISION, as the bench entries of design.json give it
revision=$(python3 -c '
import json, re
entries = json.load(open("design.json"))["bench"]["plusargs"]
fields = {" ".join(re.findall(r"\+revision_\w+=\d+", entry)) for entry in entries}
if len(fields) != 1 or len(next(iter(fields)).split()) != 3:
    raise SystemExit("design.json: the bench entries do not all give the three REVISION plusargs alike")
print(fields.pop())')

for seed in 1 2 3 4 5 6 7 8; do
  "$out/hic_handshake_tb" +seed=$seed $revision > "$out/seed$seed.log" 2>&1 || true
  grep "^UNIT" "$out/seed$seed.log" || true
  grep -q "^UNIT PASS" "$out/seed$seed.log"
done

iverilog -g2012 -s hic_handshake_tb -o "$out/hic_handshake_tb.vvp" $sources
vvp -n "$out/hic_handshake_tb.vvp" +seed=9 $revision > "$out/four_state.log" 2>&1 || true
grep "^UNIT" "$out/four_state.log" || true
grep -q "^UNIT PASS" "$out/four_state.log"

#!/usr/bin/env bash
# Four-state reset simulation of the final netlist: four_state.sh NETLIST WORK_DIR
set -uo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tb/four_state_tb.sv

fail() {
  echo "four_state: FAIL $*"
  exit 1
}

# inputs
for file in "$netlist" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  test -s "$file" || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/four_state.vvp" "$work/four_state.log"

# SRAM models that the netlist uses
models=()
for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$netlist" | sort -u); do
  test -s "$srams/$macro.v" || fail "no model $srams/$macro.v"
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Flops get a 100 ps clock-to-output delay in a patched copy of the kit's cell models, because with zero
# delay a flop clocked a few events early behind the clock tree passes its new Q on within the same edge.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" \
  > "$work/sg13g2_stdcell_delayed.v"
[ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_delayed.v")" -gt 0 ] ||
  fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

# compile and run
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" "$bench" "$netlist" \
  "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" "${models[@]}" > "$work/compile.log" 2>&1 ||
  fail "iverilog stopped, see $work/compile.log"

# Icarus declines the kit's ifnone timing paths, which carry no function. Any other message fails.
message=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | head -1)
[ -z "$message" ] || fail "iverilog: $message"

timeout 600 vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s, see $work/four_state.log"

if [ $status -eq 0 ] && grep -q '^FOUR_STATE PASS' "$work/four_state.log" &&
  ! grep -q '^FOUR_STATE FAIL' "$work/four_state.log"; then
  echo "four_state: $(grep -m1 '^FOUR_STATE PASS' "$work/four_state.log" | sed 's/^FOUR_STATE //')"
  exit 0
fi
count=$(grep -c '^FOUR_STATE FAIL .* is ' "$work/four_state.log")
first=$(grep -m1 '^FOUR_STATE FAIL' "$work/four_state.log" | sed 's/^FOUR_STATE FAIL //')
[ "$count" -eq 1 ] && noun=finding || noun=findings
fail "${first:-simulation ended without a result (status $status)} ($count $noun), see $work/four_state.log"

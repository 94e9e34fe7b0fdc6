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
rm -f "$work/four_state_tb.vvp" "$work/four_state.log"

# compile
source "$root/scripts/netlist_compile.sh" || fail "cannot read scripts/netlist_compile.sh"
compile_netlist four_state_tb "$bench"

timeout 600 vvp -n "$work/four_state_tb.vvp" > "$work/four_state.log" 2>&1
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

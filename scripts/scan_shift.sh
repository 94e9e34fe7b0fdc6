#!/usr/bin/env bash
# Scan shift simulation of the final netlist: scan_shift.sh NETLIST SCAN_REPORT WORK_DIR
set -uo pipefail

netlist=${1:?netlist}
report=${2:?scan report}
work=${3:?work folder}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$root/tb/scan_shift_tb.sv

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# inputs
for file in "$netlist" "$report" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  test -s "$file" || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/scan_shift.vvp" "$work/scan_shift.log"

# chain lengths from the scan report
lengths=$(awk '$1 == "chain" { print $2, $5 }' "$report")
plusargs=()
summary=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(awk -v chain=$chain '$1 == chain { print $2 }' <<< "$lengths")
  [[ $length =~ ^[0-9]+$ ]] || fail "no length for chain $chain in $report"
  plusargs+=("+length$chain=$length")
  summary+=("$length")
done
[ "$(wc -l <<< "$lengths")" -eq 8 ] || fail "$report lists $(wc -l <<< "$lengths") chains, not 8"

# every scan flop of the netlist in a chain
in_chains=$(awk '{ sum += $2 } END { print sum }' <<< "$lengths")
in_netlist=$(grep -cE '^\s*sg13g2_sdf\w+\s' "$netlist")
[ "$in_chains" -eq "$in_netlist" ] ||
  fail "the netlist has $in_netlist scan flops and the report's chains $in_chains"

# SRAM models that the netlist uses
models=()
for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$netlist" | sort -u); do
  test -s "$srams/$macro.v" || fail "no model $srams/$macro.v"
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# The kit's flop models switch Q with no delay. Behind a clock tree of zero-delay buffers a flop that is
# clocked a few events early then passes its new Q to the next flop of the chain in the same edge, so each
# flop gets a 100 ps clock-to-output delay in a patched copy of the cell models.
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" \
  > "$work/sg13g2_stdcell_delayed.v"
[ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_delayed.v")" -gt 0 ] ||
  fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

# compile and run
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" "$bench" "$netlist" \
  "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" "${models[@]}" > "$work/compile.log" 2>&1 ||
  fail "iverilog stopped, see $work/compile.log"

# Icarus declines the kit's ifnone timing paths, which carry no function. Any other message fails.
message=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | head -1)
[ -z "$message" ] || fail "iverilog: $message"

timeout 1200 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 1200 s, see $work/scan_shift.log"

if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$work/scan_shift.log" &&
  ! grep -q '^SCAN FAIL' "$work/scan_shift.log"; then
  echo "scan_shift: PASS 8 chains of ${summary[*]} flops as in $(basename "$report"), marker and pattern intact"
  exit 0
fi
count=$(grep -c '^SCAN FAIL chain' "$work/scan_shift.log")
first=$(grep -m1 '^SCAN FAIL' "$work/scan_shift.log" | sed 's/^SCAN FAIL //')
[ "$count" -eq 1 ] && noun=finding || noun=findings
fail "${first:-simulation ended without a result (status $status)} ($count $noun), see $work/scan_shift.log"

# Icarus build of the final netlist with the kit's cell and SRAM models, sourced by the netlist checks.
# Needs netlist, work, cells, srams and a fail function; compile_netlist TOP BENCH writes $work/TOP.vvp.
compile_netlist() {
  local top=$1 bench=$2
  local models=()
  local macro message

  # SRAM models that the netlist uses
  for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$netlist" | sort -u); do
    test -s "$srams/$macro.v" || fail "no model $srams/$macro.v"
    models+=("$srams/$macro.v")
  done
  models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

  # The kit's flop models switch Q with no delay. Behind a clock tree of zero-delay buffers a flop that is
  # clocked a few events early then passes its new Q on within the same edge, so each flop gets a 100 ps
  # clock-to-output delay in a patched copy of the cell models.
  sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" \
    > "$work/sg13g2_stdcell_delayed.v"
  [ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ)' "$work/sg13g2_stdcell_delayed.v")" -gt 0 ] ||
    fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

  iverilog -g2012 -DFUNCTIONAL -s "$top" -o "$work/$top.vvp" "$bench" "$netlist" \
    "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" "${models[@]}" > "$work/compile.log" 2>&1 ||
    fail "iverilog stopped, see $work/compile.log"

  # Icarus declines the kit's ifnone timing paths, which carry no function. Any other message fails.
  message=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | head -1)
  [ -z "$message" ] || fail "iverilog: $message"
}

#!/usr/bin/env bash
# Control outputs after reset, four-state gate simulation
#
# Usage: scripts/x_after_reset.sh NETLIST [WORK_FOLDER]
set -euo pipefail

netlist=$(realpath -m "${1:?usage: scripts/x_after_reset.sh NETLIST [WORK_FOLDER]}")
work=$(realpath -m "${2:-$(dirname "$0")/../build/checks/x_after_reset}")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$(date +%s)

fail() {
  echo "x_after_reset: FAIL, $*"
  exit 1
}

# Check the inputs and tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -s $netlist ]] || fail "no netlist $netlist"
kit_ram=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
[[ -s $kit_ram ]] || fail "no kit model $kit_ram"
rm -rf "$work"
mkdir -p "$work"
echo "x_after_reset: netlist $netlist"

# Model the macros
# The kit's fakeram model ORs each write into the old word, so the copy writes the word itself.
# Its specify block is dropped, because Icarus does not parse the edge path in it.
sed -E -e 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' -e '/^ *specify/,/endspecify/d' \
  "$kit_ram" >"$work/fakeram_256x64.v"
grep -q '<= wd_in;' "$work/fakeram_256x64.v" || fail "the write in $kit_ram was not found"

# Write the cell models
python3 scripts/gate_netlist.py models "$netlist" "$work/cells.v" \
  --model "$work/fakeram_256x64.v" --model models/fakeram7_64x256.sv || fail "no cell models"

# Compile
# X_AFTER_RESET_PROBE names an extra source whose top module X_AFTER_RESET_PROBE_TOP watches the
# bench. It changes nothing that the check decides.
probe=()
if [[ -n ${X_AFTER_RESET_PROBE:-} ]]; then
  [[ -s $X_AFTER_RESET_PROBE && -n ${X_AFTER_RESET_PROBE_TOP:-} ]] || fail "probe $X_AFTER_RESET_PROBE or its top missing"
  probe=(-s "$X_AFTER_RESET_PROBE_TOP" "$X_AFTER_RESET_PROBE")
fi
echo "x_after_reset: compiling"
iverilog -g2012 -o "$work/x_after_reset.vvp" -s x_after_reset_tb "${probe[@]}" \
  scripts/x_after_reset_tb.sv "$netlist" "$work/cells.v" "$work/fakeram_256x64.v" models/fakeram7_64x256.sv \
  >"$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  fail "the netlist does not compile (log $work/compile.log)"
}

# Simulate
status=0
timeout 1800 vvp -n "$work/x_after_reset.vvp" | tee "$work/simulation.log" || status=$?
grep -q '^x_after_reset: PASS' "$work/simulation.log" || status=1
echo "x_after_reset: $(($(date +%s) - start)) s"
((status == 0)) || fail "see $work/simulation.log"
echo "x_after_reset: PASS"

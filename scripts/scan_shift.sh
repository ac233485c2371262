#!/usr/bin/env bash
# Scan shift simulation
#
# Usage: scripts/scan_shift.sh NETLIST [WORK_FOLDER]
set -euo pipefail

netlist=$(realpath -m "${1:?usage: scripts/scan_shift.sh NETLIST [WORK_FOLDER]}")
work=$(realpath -m "${2:-$(dirname "$0")/../build/checks/scan_shift}")
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL, $*"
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
echo "scan_shift: netlist $netlist"

# Model the macros
# The kit's fakeram model ORs each write into the old word, so the copy writes the word itself.
# Its specify block is dropped, because Icarus does not parse the edge path in it, and so is its
# warning on an unknown address, which every macro gives in each shift cycle.
sed -E -e 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' -e '/^ *specify/,/endspecify/d' \
  -e '/\$display\("warning/d' \
  "$kit_ram" >"$work/fakeram_256x64.v"
grep -q '<= wd_in;' "$work/fakeram_256x64.v" || fail "the write in $kit_ram was not found"

# Write the cell models
python3 scripts/gate_netlist.py models "$netlist" "$work/cells.v" \
  --model "$work/fakeram_256x64.v" --model models/fakeram7_64x256.sv || fail "no cell models"

# Trace the chains in the netlist
traced=0
python3 scripts/gate_netlist.py chains "$netlist" "$work/chains.txt" || traced=1
plusargs=()
ring_chains=0
longest=0
while read -r word chain what length _ inversions _ clock; do
  [[ $word == chain ]] || continue
  if [[ $what == length ]]; then
    plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
    if ((length > longest)); then
      longest=$length
    fi
    if [[ $clock == ring_clk ]]; then
      ring_chains=$((ring_chains | 1 << chain))
    fi
  fi
done <"$work/chains.txt"
((longest > 0)) || fail "no chain could be traced in $netlist"

# Compile
echo "scan_shift: compiling"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/fakeram_256x64.v" models/fakeram7_64x256.sv \
  >"$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  fail "the netlist does not compile (log $work/compile.log)"
}

# Shift every chain for its traced length and 256 bits more
cycles=$((longest + 300))
echo "scan_shift: shifting $cycles cycles, chains on ring_clk $(printf '%02x' $ring_chains)"
status=0
timeout 3600 vvp -n "$work/scan_shift.vvp" +cycles=$cycles +ring_chains=$(printf '%x' $ring_chains) "${plusargs[@]}" \
  | tee "$work/simulation.log" || status=$?
grep -q '^scan_shift: PASS' "$work/simulation.log" || status=1
((traced == 0)) || status=1
echo "scan_shift: $(($(date +%s) - start)) s"
((status == 0)) || fail "see $work/simulation.log and $work/chains.txt"
echo "scan_shift: PASS"

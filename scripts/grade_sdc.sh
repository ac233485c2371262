#!/bin/sh
# Writes the 1.1 GHz speed grade's constraints, constraints/trp_1100_func.sdc and trp_1100_shift.sdc,
# from the base's constraints/trp_func.sdc and trp_shift.sdc. With --check it writes nothing and fails
# if a committed file differs from what it would write.
# Usage: scripts/grade_sdc.sh [--check]
set -eu
cd "$(dirname "$0")/.."
status=0
for mode in func shift; do
  base=constraints/trp_$mode.sdc
  grade=constraints/trp_1100_$mode.sdc
  test -s "$base" || { echo "grade_sdc: $base is missing" >&2; exit 1; }
  if [ $mode = func ]; then
    title="functional mode"; clock="gpu_clk runs at 909 ps (1.1 GHz)."
  else
    title="scan shift mode"; clock="gpu_clk runs at 909 ps (1.1 GHz) in the functional mode; shift stays at 10 ns."
  fi
  tmp=$(mktemp)
  {
    echo "# TRP at the 1.1 GHz speed grade (trp_1100), $title"
    echo "# Generated from $base by the commands in scripts/grade_sdc.sh; edit that script,"
    echo "# not this file. The grade's constraints are the base's with these differences:"
    echo "# - $clock"
    echo "# - every bound written as one gpu_clk period (the reset wires and the crossings' set_max_delay) is"
    echo "#   restated as 909 ps, for the same reason as in the base: a wire or a synchronizer's first stage"
    echo "#   is given one functional cycle."
    echo "# - the external delays stay in ps as the requirements give them (400 ps transfer, 500 ps warp"
    echo "#   links, 4 ns ring), because the neighbours' clock-to-output and wires do not shrink with the"
    echo "#   period, and they count from the mean clock arrival at the registers as in the base."
    sed -e 1d \
        -e 's/^create_clock -name gpu_clk -period 1000 /create_clock -name gpu_clk -period 909 /' \
        -e 's/^set_max_delay 1000 /set_max_delay 909 /' "$base"
  } >"$tmp"
  # Every period bound must have been restated: no 1000 ps bound may remain.
  if grep -n 'max_delay 1000\|-period 1000 ' "$tmp" >&2; then
    echo "grade_sdc: a bound of 1000 ps is left in the grade's $mode constraints" >&2; rm -f "$tmp"; exit 1
  fi
  if [ "${1:-}" = --check ]; then
    if ! cmp -s "$tmp" "$grade"; then echo "grade_sdc: $grade differs from its generator" >&2; status=1; fi
    rm -f "$tmp"
  else
    mv "$tmp" "$grade"
  fi
done
[ $status = 0 ] && echo "grade_sdc: ${1:+checked }constraints/trp_1100_func.sdc and trp_1100_shift.sdc"
exit $status

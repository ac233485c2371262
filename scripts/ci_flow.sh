#!/usr/bin/env bash
# Flow check through placement
set -euo pipefail
cd "$(dirname "$0")/.."

flow_work=${FLOW_WORK:-$PWD/build/flow}
# CI_GRADE names a speed grade (trp_1100), which has its own variant, constraints and configuration
grade=${CI_GRADE:-}
flow_variant=${FLOW_VARIANT:-${grade:-base}}
sdc_prefix=constraints/${grade:-trp}
config=signoff/${grade:-trp}.toml
logs=$flow_work/ci/$flow_variant
placed=$flow_work/results/asap7/trp/$flow_variant/3_place.odb
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TRP_PIN_ORDER=$PWD/flow/pin_order.cfg
mkdir -p "$logs"
start=$(date +%s)

echo "ci_flow: synthesis, floorplan and placement ($flow_variant)"
if [[ -n $grade ]]; then
  place=(make --no-print-directory grade-place FLOW_WORK="$flow_work" GRADE_VARIANT="$flow_variant")
else
  place=(make --no-print-directory -f flow/Makefile.flow place FLOW_WORK="$flow_work" FLOW_VARIANT="$flow_variant")
fi
"${place[@]}" ${FLOW_ARGS:+FLOW_ARGS="$FLOW_ARGS"} >"$logs/flow.log" 2>&1 || {
  tail -20 "$logs/flow.log"
  echo "ci_flow: FAIL, the flow stopped (log $logs/flow.log)"
  exit 1
}
echo "ci_flow: placed in $(($(date +%s) - start)) s"

# Check each constraint set at the slow corner. In shift, scan_en holds every clock gate's SE at 1,
# and OpenSTA then passes no clock through the gate, so the gated registers look unconstrained there.
# Shift is checked for names only, and sign-off's early run judges its endpoints.
failed=0
for mode in func flow shift; do
  echo "ci_flow: constraints and timing, $mode"
  log=$logs/report_$mode.log
  if ! REPORT_DB=$placed REPORT_SDC=${sdc_prefix}_$mode.sdc TRP_CONSTRAINTS=$PWD/constraints \
      openroad -no_init -exit scripts/flow_report.tcl >"$log" 2>&1; then
    echo "ci_flow: FAIL, the $mode report did not finish (log $log)"
    failed=1
    continue
  fi
  grep '^FIGURE' "$log" | sed 's/^/  /'
  if grep -E 'WARNING STA-[0-9]+\].*(not found|matches nothing|no .* matched)' "$log"; then
    echo "ci_flow: FAIL, a $mode constraint matches nothing"
    failed=1
  fi
  if [[ $mode != shift ]] && ! grep -q '^FIGURE constraint_problems 0$' "$log"; then
    grep -A3 '^CONSTRAINT' "$log" | head -20
    echo "ci_flow: FAIL, $mode constraints leave endpoints or ports unconstrained"
    failed=1
  fi
done

echo "ci_flow: floorplan and scan targets"
if ! CHECK_DB=$placed CHECK_GRADE=$grade openroad -no_init -exit scripts/check_floorplan.tcl >"$logs/check.log" 2>&1; then
  grep -E '^(ok|MISS|FAIL)' "$logs/check.log" || tail -5 "$logs/check.log"
  echo "ci_flow: FAIL, floorplan check (log $logs/check.log)"
  failed=1
else
  grep -E '^(ok|MISS)' "$logs/check.log"
fi

echo "ci_flow: sign-off early checks"
if [[ ! -f $config ]]; then
  echo "ci_flow: FAIL, $config is missing"
  failed=1
elif ! signoff run "$config" --early "$placed" --out "$flow_work/ci/$flow_variant/early" >"$logs/early.log" 2>&1; then
  tail -20 "$logs/early.log"
  echo "ci_flow: FAIL, sign-off early checks"
  failed=1
else
  tail -1 "$logs/early.log"
fi

echo "ci_flow: $(($(date +%s) - start)) s in all"
if [[ $failed -ne 0 ]]; then
  echo "ci_flow: FAIL"
  exit 1
fi
echo "ci_flow: PASS"

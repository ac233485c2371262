#!/usr/bin/env bash
# Setup paths by class at SS and FF, on a routed layout with sign-off's extraction and on its placed
# database, under the given functional constraints.
# Usage: scripts/path_classes.sh SIGNOFF_RUN PLACED_ODB SDC OUT_DIR
#   SIGNOFF_RUN  a sign-off run's folder (build/signoff/NAME): its layout, parasitics and Liberty copies
set -euo pipefail
if (($# != 4)); then
  echo "usage: path_classes.sh SIGNOFF_RUN PLACED_ODB SDC OUT_DIR" >&2
  exit 2
fi
run=$1 placed=$2 sdc=$3 out=$4
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# Take each corner's Liberty list from sign-off's own timing script, whose clock gates are timed
libs_of() {
  local script=$run/timing/func/$1/sta.tcl
  [[ -f $script ]] || { echo "path_classes: $script is missing" >&2; exit 1; }
  local line
  line=$(grep -m1 '^set ::so::libs \[list ' "$script") || { echo "path_classes: no Liberty list in $script" >&2; exit 1; }
  echo "$line" | sed 's/^set ::so::libs \[list //; s/\]$//; s/"//g'
}

status=0
for corner in SS FF; do
  libs=$(libs_of $corner)
  echo "path_classes: routed, $corner"
  CLASSES_LIBS=$libs CLASSES_ODB=$run/layout/final.odb CLASSES_SPEF=$run/parasitics/$corner.spef \
    CLASSES_SDC=$sdc CLASSES_SLACK=40 CLASSES_OUT=$out/routed_$corner.txt \
    openroad -no_init -exit -threads 4 scripts/path_classes.tcl >"$out/routed_$corner.log" 2>&1 || status=1
  echo "path_classes: placed, $corner"
  CLASSES_LIBS=$libs CLASSES_ODB=$placed CLASSES_PLACED=1 \
    CLASSES_SDC=$sdc CLASSES_SLACK=60 CLASSES_OUT=$out/placed_$corner.txt \
    openroad -no_init -exit -threads 4 scripts/path_classes.tcl >"$out/placed_$corner.log" 2>&1 || status=1
done
for file in "$out"/{routed,placed}_{SS,FF}.txt; do
  if [[ ! -s $file ]] || ! grep -q '^worst setup slack' "$file"; then
    echo "path_classes: FAIL, $file was not written" >&2
    status=1
  fi
done
if ((status)); then
  echo "path_classes: FAIL (logs in $out)"
  exit 1
fi
echo "path_classes: PASS, reports in $out"

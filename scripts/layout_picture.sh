#!/usr/bin/env bash
# Layout picture
#
# Usage: PICTURE_DB=X.odb PICTURE_PNG=Y.png scripts/layout_picture.sh
set -euo pipefail

fail() {
  echo "layout_picture: FAIL, $*"
  exit 1
}

db=$(realpath -m "${PICTURE_DB:?PICTURE_DB is not set}")
png=$(realpath -m "${PICTURE_PNG:?PICTURE_PNG is not set}")
dump=${png%.png}.dump
log=${png%.png}.log
python=${PYTHON_EXE:-python3}
cd "$(dirname "$0")/.."

# Check the inputs and tools
[[ -s $db ]] || fail "no database $db"
command -v openroad >/dev/null || fail "openroad is not installed"
"$python" -c "import klayout.lay" 2>/dev/null || fail "$python has no klayout module"
mkdir -p "$(dirname "$png")"
rm -f "$png" "$dump"

# Dump the cells, macros, nets and pins
echo "layout_picture: reading $db"
PICTURE_DB=$db PICTURE_DUMP=$dump openroad -no_init -no_splash -exit -threads 2 \
  scripts/layout_picture.tcl >"$log" 2>&1 || { tail -20 "$log"; fail "openroad failed (log $log)"; }
grep '^layout_picture:' "$log" || true
[[ -s $dump ]] || fail "openroad wrote no dump (log $log)"

# Draw the picture
"$python" scripts/layout_picture.py "$dump" "$png"
[[ -s $png ]] || fail "no picture in $png"

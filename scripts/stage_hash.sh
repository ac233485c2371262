#!/usr/bin/env bash
# Stage input hash
set -euo pipefail
if (($# < 3)); then
  echo "usage: stage_hash.sh STAMP SETTINGS FILE[:SECTION]..." >&2
  exit 2
fi

stamp=$1
settings=$2
shift 2

# Hash the settings, each file and each config section (from '# SECTION' to the next header)
hash=$(
  {
    printf 'settings %s\n' "$settings"
    for input in "$@"; do
      file=${input%%:*}
      if [[ $input == *:* ]]; then
        section=${input#*:}
        grep -q "^# $section\$" "$file" || { echo "stage_hash: no section '$section' in $file" >&2; exit 1; }
        printf 'section %s %s\n' "$file" "$section"
        awk -v header="# $section" '$0 == header {on = 1; next} on && /^# [A-Z]/ && !/^# .*[.,]$/ {on = 0} on' "$file"
      else
        [[ -f $file ]] || { echo "stage_hash: missing input $file" >&2; exit 1; }
        printf 'file %s\n' "$file"
        cat "$file"
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

# Rewrite the stamp only on a new hash
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$hash" ]]; then
  echo "$hash" >"$stamp"
  echo "stage_hash: $(basename "$stamp" .hash) inputs changed"
fi

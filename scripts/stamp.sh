#!/usr/bin/env bash
# ===========================================================================
# stamp.sh
# Content hash of a stage's inputs, rewritten only on change
# ===========================================================================

set -euo pipefail

stamp=$1
shift

files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
words="$*"

for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: input $file is missing" >&2
    exit 1
  fi
done

hash=$({ sha256sum "${files[@]}"; printf '%s\n' "$words"; } | sha256sum | cut -d ' ' -f 1)

# The stamp keeps its date while the inputs keep their content, so make redoes
# a stage only when something it reads has changed.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi

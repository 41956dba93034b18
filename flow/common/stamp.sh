#!/bin/bash
# The stamp is rewritten only when the sha256 of the text and of the files'
# contents differs from what it holds, so make sees a new date only on a
# change.
set -euo pipefail

stamp=$1
text=$2
shift 2

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

sum=$( { printf '%s\n' "$text"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"

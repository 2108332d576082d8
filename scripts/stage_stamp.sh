#!/bin/sh
# Usage: scripts/stage_stamp.sh STAMP INPUT...
# STAMP holds the sha256 of the inputs' names and content. It is rewritten, and so becomes newer than
# the stage's result, only when that hash changes, so a stage follows content and not file dates.
set -eu
stamp=$1
shift
sums=$(sha256sum -- "$@")
hash=$(printf '%s\n' "$sums" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stage inputs changed: $stamp"

#!/usr/bin/env bash
# stamp.sh INPUT...: one digest of the inputs' contents and of STAMP_SETTINGS
# A stage is current when its output exists and OUTPUT.sha256 holds this digest, so that
# touching a file without changing it reruns nothing.
set -euo pipefail
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: no input $file" >&2; exit 1; }
done
for file in "$@"; do
  printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
done | { cat; printf '%s\n' "${STAMP_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1

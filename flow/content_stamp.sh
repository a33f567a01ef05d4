#!/bin/bash
# content_stamp.sh STAMP FILES.. : rewrites STAMP only when the files' content
# (or the list of names) has changed, so make reruns a stage on content, not dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do
  if [ -f "$file" ]; then
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  else
    printf 'missing %s\n' "$file"
  fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi

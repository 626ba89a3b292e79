#!/bin/sh
# Rewrite the stamp $1 only when the content of the other arguments changes
set -e
stamp=$1
shift
hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
fi

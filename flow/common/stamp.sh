#!/bin/sh
# Content stamp of a stage's inputs

set -e
stamp=$1
shift

# Hash every input by name and content
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
hash=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)

# Rewrite the stamp only when the hash moves
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$hash" > "$stamp"
  echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi

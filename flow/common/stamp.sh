#!/bin/sh
set -e
key=$1
shift
mkdir -p "$(dirname "$key")"
sha256sum "$@" > "$key.new"

# Keep the old file, and its date, when nothing changed, so that make restarts a stage from
# content and not from timestamps.
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
fi

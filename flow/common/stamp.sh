#!/bin/sh
set -e
key=$1
shift
mkdir -p "$(dirname "$key")"
# A file of its own for each run, since two makes (make signoff runs the base partition and the
# base top side by side) may stamp the same key at once.
new=$(mktemp "$key.XXXXXX")
trap 'rm -f "$new"' EXIT
chmod 644 "$new"
sha256sum "$@" > "$new"

# Keep the old file, and its date, when nothing changed, so that make restarts a stage from
# content and not from timestamps.
if ! cmp -s "$new" "$key"; then
  mv -f "$new" "$key"
fi

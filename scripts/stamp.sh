#!/bin/sh
# Content stamp of a stage's inputs, rewritten only when their content changes
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi

#!/bin/sh
# stamp.sh STAMP FILES..: rewrites STAMP only when the content of FILES changes
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi

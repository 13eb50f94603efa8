#!/bin/sh
# Rewrite the stamp only when the content of the inputs changes, so make compares contents, not dates.
stamp=$1
shift
new="$stamp.new"
sha256sum "$@" > "$new" || { rm -f "$new"; exit 1; }
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi

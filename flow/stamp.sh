#!/bin/sh
# Content stamp: rewrites STAMP only when the inputs' names or contents change
stamp=$1
shift
new=$stamp.new
for input in "$@"; do
    if [ -f "$input" ]; then
        printf '%s %s\n' "$(sha256sum < "$input" | cut -c1-64)" "$input"
    else
        printf 'word %s\n' "$input"
    fi
done > "$new"
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
    echo "inputs changed: $stamp"
fi

#!/bin/sh
# Key of the content of the files and words given; the key file is rewritten only when it changes
out=$1
shift
key=$(for item in "$@"; do
    if [ -f "$item" ]; then sha256sum "$item"; else echo "$item"; fi
done | sha256sum | cut -d ' ' -f 1)
mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$key" ]; then
    echo "$key" > "$out"
fi

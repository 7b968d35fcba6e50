#!/bin/bash
# Usage: stamp.sh STAMP FILE... [-- WORD...]
# The stamp holds a hash of the files' contents and the words, and is
# rewritten only when that hash changes.
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files+=("$1")
    shift
done
[ $# -gt 0 ] && shift
sum=$( { cat "${files[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1 )
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
fi

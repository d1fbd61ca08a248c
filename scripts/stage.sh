#!/bin/sh
# usage: scripts/stage.sh NAME STAMPDIR 'INPUT FILES' COMMAND...
# runs COMMAND unless the content of every input and the command are unchanged since its last success
set -eu
name=$1; stamps=$2; inputs=$3; shift 3
mkdir -p "$stamps"
digest=$( { printf '%s\n' "$*"; for f in $inputs; do sha256sum "$f"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$digest" ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi
rm -f "$stamps/$name"
"$@"
echo "$digest" > "$stamps/$name"

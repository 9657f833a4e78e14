#!/bin/sh
# ============================================================================
# run_stage.sh  Run a flow stage unless its inputs are unchanged
# ============================================================================
# usage: run_stage.sh STAMP TOOL_VERSION "INPUTS" "OUTPUTS" -- COMMAND...
#
# The stamp holds a sha256 over the tool version, the command line and the
# name and content of every input. The stage is skipped when the stamp
# matches and every output exists, whatever the file dates say.
set -eu

if [ $# -lt 6 ] || [ "$5" != "--" ]; then
    echo "usage: run_stage.sh STAMP TOOL_VERSION \"INPUTS\" \"OUTPUTS\" -- COMMAND..." >&2
    exit 2
fi
stamp=$1
version=$2
inputs=$3
outputs=$4
shift 5

for file in $inputs; do
    if [ ! -f "$file" ]; then
        echo "run_stage.sh: missing input $file" >&2
        exit 1
    fi
done

digest=$( {
    echo "$version"
    echo "$*"
    for file in $inputs; do
        echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
    done
} | sha256sum | cut -d' ' -f1 )

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for file in $outputs; do
    [ -f "$file" ] || current=no
done
if [ "$current" = yes ]; then
    echo "run_stage.sh: $stamp up to date"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
for file in $outputs; do
    if [ ! -f "$file" ]; then
        echo "run_stage.sh: $file was not written" >&2
        exit 1
    fi
done
echo "$digest" > "$stamp"

#!/bin/sh
# -----------------------------------------------------------------------------
# stamp.sh : rewrite a stage's input digest only when it changes
# -----------------------------------------------------------------------------
# stamp.sh STAMP FILE... [-- WORD...]
# Make compares dates, so each stage depends on a stamp whose date moves only
# when the content of its inputs, or the words after --, change.

set -e
stamp=$1
shift
digest=$(
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        if [ ! -f "$1" ]; then
            echo "stamp.sh: missing input $1" >&2
            exit 1
        fi
        sha256sum "$1"
        shift
    done
    [ "$1" = "--" ] && shift
    echo "$*"
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    printf '%s\n' "$digest" > "$stamp"
fi

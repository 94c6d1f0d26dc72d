#!/bin/sh
# -----------------------------------------------------------------------------
# check_build.sh : hand-off inputs taken from one build
# -----------------------------------------------------------------------------
# check_build.sh RULE...
#   same:A:B   A and B hold the same netlist, in any order of lines and pins
#   after:A:B  A was written no earlier than B, from which it is made

set -u
stale=0

fingerprint() {
    tr -s ' \t,;(){}' '\n' < "$1" | grep -v '^$' | sort | md5sum
}

for rule in "$@"; do
    kind=${rule%%:*}
    rest=${rule#*:}
    first=${rest%%:*}
    second=${rest#*:}
    for file in "$first" "$second"; do
        if [ ! -s "$file" ]; then
            echo "check_build.sh: missing $file"
            stale=1
            continue 2
        fi
    done
    case $kind in
        same)
            if [ "$(fingerprint "$first")" != "$(fingerprint "$second")" ]; then
                echo "check_build.sh: $first and $second hold different netlists"
                stale=1
            fi
            ;;
        after)
            if [ "$first" -ot "$second" ]; then
                echo "check_build.sh: $first is older than $second"
                stale=1
            fi
            ;;
        *)
            echo "check_build.sh: unknown rule $rule"
            stale=1
            ;;
    esac
done

if [ $stale -ne 0 ]; then
    echo "check_build.sh: the inputs come from more than one build"
    exit 1
fi
echo "check_build.sh: $# rules hold"

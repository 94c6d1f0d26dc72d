#!/bin/sh
# -----------------------------------------------------------------------------
# manifest.sh : list of the hand-off views and their commit
# -----------------------------------------------------------------------------
# manifest.sh MANIFEST HANDOFF_DIR FILE...

set -eu
manifest=$1
root=$2
shift 2

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
    commit="$commit-dirty"
fi

# Level from the folder, corner and mode from the name's last words
describe() {
    path=${1#"$root"/}
    folder=$(dirname "$path")
    name=$(basename "$path")
    case $folder in
        tlc|tlc_slice) level=$folder ;;
        *)             level=both ;;
    esac
    case $name in
        *.gds)  kind=gds ;;
        *.lef)  kind=lef ;;
        *.lib)  kind=liberty ;;
        *.v)    kind=netlist ;;
        *.spef) kind=spef ;;
        *.sdc)  kind=sdc ;;
        scan_chains.rst) kind=scan-chains ;;
        *.rst)  kind=timing-summary ;;
        *_lef.rpt) kind=lef-check ;;
        *.rpt)  kind=timing-report ;;
        *)      echo "manifest.sh: no kind for $path" >&2; exit 1 ;;
    esac
    corner=-
    mode=-
    for word in $(echo "${name%.*}" | tr _ ' '); do
        case $word in
            slow|typ|fast)    corner=$word ;;
            func|shift|bist)  mode=$word ;;
        esac
    done
    printf '%-34s %-9s %-14s %-6s %-5s %s\n' "$path" "$level" "$kind" "$corner" "$mode" "$commit"
}

missing=0
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "manifest.sh: missing $file" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1

{
    printf '%-34s %-9s %-14s %-6s %-5s %s\n' "# file" level kind corner mode commit
    for file in "$@"; do
        describe "$file"
    done
} > "$manifest.tmp"
mv "$manifest.tmp" "$manifest"
cat "$manifest"

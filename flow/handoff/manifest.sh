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

# Level from the folder, corner, mode and grade from the name's words.
# Constraints and timing are of one speed grade: 150 MHz where the name or
# the folder says 150, else 133 MHz. The other views serve both grades.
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
    grade=-
    case $kind in
        sdc|timing-report|timing-summary) grade=133 ;;
    esac
    for word in $(echo "${folder}_${name%.*}" | tr _ ' '); do
        case $word in
            slow|typ|fast)    corner=$word ;;
            func|shift|bist)  mode=$word ;;
            150)              grade=$word ;;
        esac
    done
    digest=$(sha256sum "$1" | cut -d ' ' -f 1)
    printf '%-40s %-9s %-14s %-6s %-5s %-5s %s %s\n' "$path" "$level" "$kind" "$corner" "$mode" "$grade" "$commit" "$digest"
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
    printf '%-40s %-9s %-14s %-6s %-5s %-5s %-40s %s\n' "# file" level kind corner mode grade commit sha256
    for file in "$@"; do
        describe "$file"
    done
} > "$manifest.tmp"
mv "$manifest.tmp" "$manifest"
cat "$manifest"

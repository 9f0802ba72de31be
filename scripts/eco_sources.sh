#!/usr/bin/env bash
# Sources of the ECO revisions

set -euo pipefail
cd "$(dirname "$0")/.."
export LC_ALL=C

out=build/eco/sources
revisions=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out="$2"; shift ;;
        a|b|ab) revisions+=("$1") ;;
        *) echo "usage: scripts/eco_sources.sh [--out DIR] [a] [b] [ab]"; exit 2 ;;
    esac
    shift
done
if [ ${#revisions[@]} -eq 0 ]; then
    revisions=(a b ab)
fi

# Apply every patch of one ECO folder in name order
# Each patch is tried first, so that one that does not apply leaves no
# half-patched file behind. Fuzz is not allowed, only offsets.
apply_eco() {
    local copy="$1"
    local eco="$2"
    local patches=(eco/"$eco"/*.patch)
    if [ ! -f "${patches[0]}" ]; then
        echo "ECO SOURCES FAIL eco/$eco holds no patch"
        return 1
    fi
    local file
    for file in "${patches[@]}"; do
        echo "  applying $file"
        if ! patch -d "$copy" -p1 --batch --forward --fuzz=0 --dry-run < "$file" > "$copy.patch.log" 2>&1; then
            cat "$copy.patch.log"
            echo "ECO SOURCES FAIL $file does not apply cleanly to revision $(basename "$copy")"
            return 1
        fi
        patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$file" | sed 's/^/    /'
    done
    rm -f "$copy.patch.log"
}

for revision in "${revisions[@]}"; do
    copy="$out/$revision"
    echo "=== revision $revision into $copy"

    # Copy the base tree
    # The revision's sign-off configurations run from its own folder, whose
    # build link leads back to this build folder, so that the base's routed
    # databases and the ECO's results have the same paths from both.
    rm -rf "$copy"
    mkdir -p "$copy"
    for entry in *; do
        if [ "$entry" != build ]; then
            cp -r "$entry" "$copy"/
        fi
    done
    ln -s ../../.. "$copy/build"

    # Apply ECO a, then ECO b
    for eco in $(echo "$revision" | fold -w 1); do
        apply_eco "$copy" "$eco"
    done

    # Generate the revision's vectors with its own model
    echo "  generating tests/cases"
    (cd "$copy" && python3 model/gen_cases.py --out tests/cases > /dev/null)
done
echo "ECO SOURCES PASS ${revisions[*]}"

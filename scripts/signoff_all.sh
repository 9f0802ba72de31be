#!/usr/bin/env bash
# Sign-off of every level
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
failed=0

# Run one named step, keep its log and count it
step() {
    local name="$1"
    shift
    local log="$out/$(echo "$name" | tr ' /' '__').log"
    echo "=== ${name} (log ${log})"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "=== ${name}: pass ($((SECONDS - start)) s)"
        echo "pass  ${name}" >> "$summary"
    else
        failed=$((failed + 1))
        echo "=== ${name}: FAIL ($((SECONDS - start)) s), last lines:"
        tail -n 5 "$log"
        echo "FAIL  ${name}" >> "$summary"
    fi
}

# Run signoff on one level, on a pinned number of cores, and keep its verdict
# Only SIGNOFF PASS counts as a pass. OPEN means that every miss is on the
# pending list, which still leaves the level unsigned.
level() {
    local level="$1" cores="$2"
    signoff run "signoff/${level}.toml" -j "$cores" --out "$out/${level}"
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
        "$out/${level}/report.json" 2>/dev/null || echo "none")
    echo "verdict: ${verdict}"
    echo "      ${level}: ${verdict}" >> "$summary"
    [ "$verdict" = "PASS" ]
}

# Build the partitions to GDS with their views
# The views come from a make run of their own. A make run that starts
# before the final database exists takes its views from placement.
# The two partitions have build folders of their own and run side by side,
# each at the flow's pinned thread count.
for level in psr_lane psr_hash; do
    step "${level} to GDS" sh -c "make final-${level} picture-${level} && make views-${level}" &
done
wait

# Sign off the partitions, whose runs the top's levels check reads
step "psr_lane sign-off" level psr_lane 6 &
step "psr_hash sign-off" level psr_hash 6 &
wait

# Build and sign off the top on the partitions' final views
step "psr_top to GDS" make final-psr_top
step "psr_top sign-off" level psr_top 8

# Run the project's own checks of what sign-off does not measure
step "flat timing" make flat-timing
for level in psr_lane psr_hash psr_top; do
    step "${level} targets" make "check-targets-${level}"
    step "${level} scan flush" make "scan-flush-${level}"
done
step "four-state simulation" make xcheck

# Show that each own check fails on a bad input
step "targets check fails on bad inputs" make test-check-targets
step "scan flush fails on a broken chain" make test-scan-flush
step "four-state check fails on a fault" make test-xcheck
step "flat timing fails on a slow chain" make test-flat-timing

# List where the ECO design-in sits, and show that a missing spare fails
step "ECO sites" make eco-sites
step "ECO sites check fails on a missing spare" make test-eco-sites

# Steps run in the background count their failures in a subshell, so the
# summary decides
failed=$(grep -c '^FAIL' "$summary")

echo
echo "Sign-off summary (also in ${summary})"
cat "$summary"
if [ "$failed" -ne 0 ]; then
    echo "make signoff: ${failed} steps failed"
    exit 1
fi
echo "make signoff: every level at SIGNOFF PASS and every own check passed"

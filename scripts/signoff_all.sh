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

# Run signoff on one configuration, on a pinned number of cores, and keep its verdict
# Only SIGNOFF PASS counts as a pass. OPEN means that every miss is on the
# pending list, which still leaves the level unsigned. The ECO revision's
# configurations run from its own source tree, whose build link leads back
# here.
configuration() {
    local name="$1" cores="$2" tree="$3" report="$4"
    (cd "$tree" && signoff run "signoff/${name}.toml" -j "$cores" --out "$report")
    local verdict
    verdict=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
        "$report/report.json" 2>/dev/null || echo "none")
    echo "verdict: ${verdict}"
    echo "      ${name}: ${verdict}" >> "$summary"
    [ "$verdict" = "PASS" ]
}

# Run a step that is off the longest path at a lower priority, so that the
# flows on it keep their cores; it lowers the step's own shell, whose
# children inherit it
low() {
    renice -n 10 -p "$BASHPID" > /dev/null
    "$@"
}

level() {
    configuration "$1" "$2" . "$out/$1"
}

eco_level() {
    configuration "$1_eco" "$2" build/eco/sources/ab "$PWD/build/eco/signoff/$1"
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

# Apply the ECO patches to copies of the sources
# Later make runs leave the copies be, because several of them run side by
# side.
step "ECO sources" make eco-sources
eco_make="make ECO_SOURCES_STAGE="

# Sign off the partitions and build the top, with both partitions' ECO
# revisions beside them
# The top (eight threads) and the lane's ECO (eight), which the ECO top
# waits for, keep their priority; the rest runs at a lower one.
step "psr_lane sign-off" low level psr_lane 3 &
step "psr_hash sign-off" low level psr_hash 3 &
step "psr_lane ECO to GDS" sh -c "${eco_make} eco-revision-psr_lane && ${eco_make} eco-views-psr_lane" &
step "psr_hash ECO to GDS" low sh -c "${eco_make} eco-revision-psr_hash && ${eco_make} eco-views-psr_hash" &
step "psr_top to GDS" make final-psr_top
wait

# Sign off the top and the ECO partitions, and build the top's ECO revision
# (eight threads), which is on the longest path
step "psr_top sign-off" low level psr_top 6 &
step "psr_lane ECO sign-off" low eco_level psr_lane 3 &
step "psr_hash ECO sign-off" low eco_level psr_hash 3 &
step "psr_top ECO to GDS" ${eco_make} eco-revision-psr_top
wait

# Run the project's own checks of what sign-off does not measure
# The base revision's checks run beside the ECO top's sign-off.
base_checks() {
    step "flat timing" make flat-timing
    for level in psr_lane psr_hash psr_top; do
        step "${level} targets" make "check-targets-${level}"
        step "${level} scan flush" make "scan-flush-${level}"
    done
    step "four-state simulation" make xcheck
    step "scanout read lead" make read-lead

    # Show that each own check fails on a bad input
    step "targets check fails on bad inputs" make test-check-targets
    step "scan flush fails on a broken chain" make test-scan-flush
    step "four-state check fails on a fault" make test-xcheck
    step "read lead check fails on two faults" make test-read-lead
    step "flat timing fails on a slow chain" make test-flat-timing

    # List where the ECO design-in sits, and show that a missing spare fails
    step "ECO sites" make eco-sites
    step "ECO sites check fails on a missing spare" make test-eco-sites
}

step "psr_top ECO sign-off" eco_level psr_top 8 &
base_checks &
wait

# Run the same checks on the ECO revision
step "ECO flat timing" ${eco_make} eco-flat-timing
for level in psr_lane psr_hash psr_top; do
    step "${level} ECO targets" ${eco_make} "eco-check-targets-${level}"
    step "${level} ECO scan flush" ${eco_make} "eco-scan-flush-${level}"
done
step "ECO four-state simulation" ${eco_make} eco-xcheck
step "ECO scanout read lead" ${eco_make} eco-read-lead

# Show that each ECO bench run fails on the base RTL
step "ECO runs fail on the base" make test-eco-bench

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
echo "make signoff: both revisions at SIGNOFF PASS at every level and every own check passed"

#!/usr/bin/env bash
# Landing checks
set -uo pipefail

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "=== ${name}"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

# Require a verdict line from a sign-off run
verdict() {
    local log
    log=$(mktemp)
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local last
    last=$(grep -E '^SIGNOFF ' "$log" | tail -n 1)
    rm -f "$log"
    [ "$status" -eq 0 ] || return 1
    case "$last" in
        "SIGNOFF PARTIAL"*|"SIGNOFF OPEN"*|"SIGNOFF PASS"*) return 0 ;;
        *) echo "unexpected verdict: ${last:-none}"; return 1 ;;
    esac
}

step "model self-test" python3 model/test_model.py
step "vectors rebuilt" make check-cases

for level in psr_top psr_lane psr_hash; do
    step "${level} lock, design, bench" verdict run "signoff/${level}.toml" --only lock,design,bench --out "build/ci/${level}-bench"
done

# Bench the ECO revision, and each ECO alone at the top, on the patched
# sources. The revision's configurations run from its own folder. Their
# limits are compared with the lock from here, where the locked limits lie
# beside the checkout, together with the design check on the base tree,
# because a run that judges nothing fails where there is no lock.
eco_bench() {
    local revision="$1" config="$2"
    (cd "build/eco/sources/${revision}" && verdict run "signoff/${config}.toml" --only design,bench \
        --out "../../../ci/${config}-${revision}-bench")
}

step "ECO sources" make eco-sources
for level in psr_top psr_lane psr_hash; do
    step "${level}_eco lock" verdict run "signoff/${level}_eco.toml" --only lock,design --out "build/ci/${level}_eco-lock"
done
for revision in a b; do
    step "ECO ${revision} alone, psr_top design, bench" eco_bench "$revision" psr_top_eco
done
for level in psr_top psr_lane psr_hash; do
    step "ECO revision, ${level} design, bench" eco_bench ab "${level}_eco"
done
step "ECO runs fail on the base RTL" make test-eco-bench

for level in psr_top psr_lane psr_hash; do
    step "${level} mutants" verdict run "signoff/${level}.toml" --only mutants --out "build/ci/${level}-mutants"
done

# Coverage holds since the RTL freeze
step "psr_top coverage" verdict run signoff/psr_top.toml --only coverage --out build/ci/psr_top-coverage
step "four-state check, and its failure on a fault" make test-xcheck
step "scanout read lead, and its failure on two faults" make test-read-lead

step "psr_lane flow through global placement" make place-psr_lane-ci
step "psr_lane floorplan and scan targets" make check-floorplan-psr_lane

step "psr_hash placement" make place-psr_hash
step "psr_hash floorplan and scan targets" make check-floorplan-psr_hash
step "floorplan check fails on a bad pin file" make test-check
step "partition views" make views-psr_lane views-psr_hash
step "view tables refuse differing models" scripts/test_view_tables.sh build/psr_lane/views

for level in psr_lane psr_hash psr_top; do
    step "${level} early" make "early-${level}"
done

echo
if [ "$failed" -gt 0 ]; then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

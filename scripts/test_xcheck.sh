#!/usr/bin/env bash
# Unknown-value check test

set -u
cd "$(dirname "$0")/.."
work=${1:-build/xcheck}
passed=0
failed=0
mkdir -p "$work"

echo "Check the design after reset"
if scripts/xcheck.sh --work "$work" > "$work/test_pass.log" 2>&1; then
    echo "  ok    every control output is known in both reset orders"
    passed=$((passed + 1))
else
    grep -E '^(xcheck: unknown|XCHECK FAIL)' "$work/test_pass.log"
    echo "  FAIL  the check fails on the design ($work/test_pass.log)"
    failed=$((failed + 1))
fi

# The fault bench never drives ring_rst_n, so the ring node and the
# display controls stay unknown
echo "Check with the ring reset left unknown"
scripts/xcheck.sh --work "$work" --fault > "$work/test_fault.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^XCHECK FAIL .*unknown values' "$work/test_fault.log"; then
    echo "  ok    the check reports unknown outputs"
    passed=$((passed + 1))
else
    echo "  FAIL  the check missed the unknown ring reset ($work/test_fault.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

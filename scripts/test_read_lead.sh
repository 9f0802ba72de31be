#!/usr/bin/env bash
# Scanout read lead check test

set -u
cd "$(dirname "$0")/.."
work=${1:-build/read_lead}
passed=0
failed=0
mkdir -p "$work"

echo "Check the composer"
if scripts/read_lead.sh --work "$work/design" > "$work/test_pass.log" 2>&1; then
    echo "  ok    every read leads its beats, and no queue overflows"
    passed=$((passed + 1))
else
    grep -E '^  FAIL|^READ LEAD FAIL' "$work/test_pass.log"
    echo "  FAIL  the check fails on the design ($work/test_pass.log)"
    failed=$((failed + 1))
fi

# Tied low, column_leaving gives the four-entry queues of release 1.1, whose
# read of column 4 after column 44 came only eight cycles ahead
echo "Check with column_leaving tied low"
scripts/read_lead.sh --work "$work/late" --fault late > "$work/test_late.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^READ LEAD FAIL' "$work/test_late.log" && grep -q 'a read led its first beat by' "$work/test_late.log"; then
    echo "  ok    the check reports the late reads"
    passed=$((passed + 1))
else
    echo "  FAIL  the check missed the late reads ($work/test_late.log)"
    failed=$((failed + 1))
fi

echo "Check with two beats reserved beyond the entries"
scripts/read_lead.sh --work "$work/early" --fault early > "$work/test_early.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^READ LEAD FAIL' "$work/test_early.log" && grep -q 'more than its entries' "$work/test_early.log"; then
    echo "  ok    the check reports the overfull queues"
    passed=$((passed + 1))
else
    echo "  FAIL  the check missed the overfull queues ($work/test_early.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

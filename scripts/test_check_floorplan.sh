#!/usr/bin/env bash
# Floorplan check test

set -u
cd "$(dirname "$0")/.."
database=${1:-build/psr_lane/results/asap7/psr_lane/base/3_place.odb}
passed=0
failed=0

echo "Check with the lane's own pin file"
if scripts/check_floorplan.py psr_lane --db "$database" > build/psr_lane/check_floorplan_good.log 2>&1; then
    echo "  ok    the placed lane passes"
    passed=$((passed + 1))
else
    echo "  FAIL  the placed lane fails its own pin file (build/psr_lane/check_floorplan_good.log)"
    failed=$((failed + 1))
fi

# The bad pin file swaps two bits and moves a group to the wrong edge, and
# the check must fail on exactly those pins
echo "Check with tests/cases/psr_lane_bad_pins.txt"
scripts/check_floorplan.py psr_lane --db "$database" --pins tests/cases/psr_lane_bad_pins.txt \
    > build/psr_lane/check_floorplan_bad.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q "FAIL .*in_valid to dec_tile\[8\] on the north edge" build/psr_lane/check_floorplan_bad.log \
    && grep -q "FAIL  rd_data\[0\] on the west edge" build/psr_lane/check_floorplan_bad.log; then
    echo "  ok    the check fails on the swapped bits and the wrong edge"
    passed=$((passed + 1))
else
    echo "  FAIL  the check missed the faults of the bad pin file (build/psr_lane/check_floorplan_bad.log)"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

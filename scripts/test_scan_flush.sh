#!/usr/bin/env bash
# Scan flush check test

set -u
cd "$(dirname "$0")/.."
level=${1:-psr_hash}
results=build/$level/results/asap7/$level/base
netlist=${2:-$results/6_final.v}
chains=${3:-$results/scan_chains_clock.txt}
work=${SCAN_TEST_WORK:-build/scan/test}
python=${PYTHON:-python3}
threads=${SCAN_THREADS:-3}
passed=0
failed=0

for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "  FAIL  $file is missing"
        exit 1
    fi
done
mkdir -p "$work"

# Report one case
outcome() {
    if [ "$1" -eq 0 ]; then
        echo "  ok    $2"
        passed=$((passed + 1))
    else
        echo "  FAIL  $3"
        failed=$((failed + 1))
    fi
}

# Flush the good netlist
echo "Flush of the $level netlist as built"
"$python" scripts/scan_flush.py "$level" --netlist "$netlist" --chains "$chains" --work "$work/good" \
    --threads "$threads" > "$work/good.log" 2>&1
outcome $? "the $level netlist passes" "the $level netlist fails ($work/good.log)"

# Swap the SI nets of places 100 and 200 of chain 1
# The chain then skips places 100 to 199, which close on themselves, so the
# marker must come out 100 cycles early.
echo "Flush with two SI connections swapped"
length=$("$python" - "$netlist" "$chains" "$work/swapped.v" <<'EOF'
import re
import sys

netlist, chains, target = sys.argv[1:]
members = {}
chain = None
for line in open(chains):
    line = line.strip()
    header = re.match(r"chain (\d+) ", line)
    if header:
        chain = int(header.group(1))
        members[chain] = []
    elif line:
        members[chain].append(re.sub(r"\\(.)", r"\1", line))
text = open(netlist).read()
spans = []
for name in (members[1][100], members[1][200]):
    start = re.compile(rf"\s\\?{re.escape(name)}\s+\(").search(text).start()
    found = re.compile(r"\.SI\(([^()]*)\)").search(text, start, text.index(";", start))
    spans.append(found.span(1))
(first_start, first_end), (second_start, second_end) = sorted(spans)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])
open(target, "w").write(text)
print(len(members[1]))
EOF
)
if [ -z "$length" ]; then
    outcome 1 "" "the swapped netlist could not be written"
else
    "$python" scripts/scan_flush.py "$level" --netlist "$work/swapped.v" --chains "$chains" --work "$work/swapped" \
        --threads "$threads" > "$work/swapped.log" 2>&1
    status=$?
    grep -q "FAIL  chain 1: marker after $((length - 100)) cycles" "$work/swapped.log"
    found=$?
    outcome $((status == 0 || found != 0)) "the check fails on chain 1, $((length - 100)) cycles instead of $length" \
        "the check missed the swapped SI connections ($work/swapped.log)"
fi

# Drop place 10 of chain 2 from the chain file
echo "Flush with one flop left out of the chain file"
awk '/^chain 2 / { chain = 1; place = 0; print; next } /^chain / { chain = 0 }
     chain && place++ == 10 { next } { print }' "$chains" > "$work/short_chains.txt"
"$python" scripts/scan_flush.py "$level" --netlist "$netlist" --chains "$work/short_chains.txt" --work "$work/short" \
    --threads "$threads" > "$work/short.log" 2>&1
status=$?
grep -q "FAIL  $level: 1 scan flops of the netlist are in no chain" "$work/short.log" \
    && grep -q "FAIL  chain 2: marker after" "$work/short.log"
found=$?
outcome $((status == 0 || found != 0)) "the check fails on the missing flop and on the length of chain 2" \
    "the check missed the missing flop ($work/short.log)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Flat timing test

set -u
cd "$(dirname "$0")/.."
build=${1:-build}
work=${2:-build/flat_timing_test}
passed=0
failed=0

# Copy the levels' final results, with a slow chain in one path of the top
# The chain of 40 buffers sits ahead of the D pin of dsi_valid's register,
# so setup must fail at the slow corner.
rm -rf "$work"
for level in psr_lane psr_hash psr_top; do
    results="$build/$level/results/asap7/$level/base"
    mkdir -p "$work/build/$level/results/asap7/$level/base"
    for file in 6_final.v 6_final.spef; do
        if [ ! -f "$results/$file" ]; then
            echo "  FAIL  $results/$file is missing"
            exit 1
        fi
        ln -s "$(realpath "$results/$file")" "$work/build/$level/results/asap7/$level/base/$file"
    done
done
netlist="$work/build/psr_top/results/asap7/psr_top/base/6_final.v"
rm "$netlist"
python3 - "$build/psr_top/results/asap7/psr_top/base/6_final.v" "$netlist" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"(SDF\w+\s+\\dsi_valid\S*\s*\((?:[^;]*?))\.D\(([^()]+)\)", text, re.S)
if not match:
    sys.exit("no D pin of dsi_valid's register in the netlist")
source = match.group(2).strip()
chain = []
net = source
for index in range(40):
    output = f"flat_fault_{index}"
    chain.append(f"  wire {output};\n  BUFx2_ASAP7_75t_R flat_fault_buffer_{index} (.A({net}), .Y({output}));\n")
    net = output
text = text[:match.start(2)] + net + text[match.end(2):]
end = text.rindex("endmodule")
text = text[:end] + "".join(chain) + text[end:]
open(sys.argv[2], "w").write(text)
print(f"put 40 buffers between {source} and dsi_valid's D pin")
EOF
[ -f "$netlist" ] || { echo "  FAIL  the faulty netlist was not written"; exit 1; }

echo "Flat timing of the final results"
python3 scripts/flat_timing.py --build "$build" --out "$work/good" --modes func --corners slow \
    > "$work/good.log" 2>&1
good=$(sed -n 's/.*func slow setup WNS \(-*[0-9.]*\) ps.*/\1/p' "$work/good.log")
if [ -z "$good" ]; then
    echo "  FAIL  no setup figure from the final results ($work/good.log)"
    exit 1
fi
echo "  setup WNS ${good} ps on the final results (judged by make flat-timing, not here)"

# The chain must fail the check and cost the path most of a nanosecond
echo "Flat timing with the slow chain"
python3 scripts/flat_timing.py --build "$work/build" --out "$work/bad" --modes func --corners slow \
    > "$work/bad.log" 2>&1
status=$?
bad=$(sed -n 's/.*func slow setup WNS \(-*[0-9.]*\) ps.*/\1/p' "$work/bad.log")
if [ $status -ne 0 ] && grep -q "func slow setup WNS -.*FAIL" "$work/bad.log" && [ -n "$bad" ] \
    && awk -v good="$good" -v bad="$bad" 'BEGIN { exit !(bad < good - 100) }'; then
    echo "  ok    the check fails on the slow chain (setup WNS ${bad} ps)"
    passed=$((passed + 1))
else
    echo "  FAIL  the check missed the slow chain ($work/bad.log)"
    failed=$((failed + 1))
fi

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Flat timing test

set -u
cd "$(dirname "$0")/.."
build=${1:-build}
work=${2:-build/flat_timing_test}
passed=0
failed=0

# Report one case
result() {
    if [ "$1" -eq 0 ]; then
        echo "  ok    $2"
        passed=$((passed + 1))
    else
        echo "  FAIL  $2 ($3)"
        failed=$((failed + 1))
    fi
}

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

# Check the hash partition's clock net in the stitched file
# It must be one net that holds the top's wire, the partition's wire and
# the partition's clock buffers, with the two files' capacitance added.
python3 - "$work/good/psr_top_flat.spef" \
    "$build/psr_top/results/asap7/psr_top/base/6_final.spef" \
    "$build/psr_hash/results/asap7/psr_hash/base/6_final.spef" > "$work/clock_net.log" 2>&1 <<'EOF'
import sys


def read(path, wanted):
    """Name map, and the nets whose *CONN has a wanted entry."""
    names = {}
    nets = []
    net = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*D_NET":
            net = {"total": float(fields[2]), "conn": []}
        elif net is not None and fields[0] in ("*I", "*P"):
            net["conn"].append(fields[1])
        elif net is not None and fields[0] == "*END":
            if any(wanted(names, node) for node in net["conn"]):
                nets.append(net)
            net = None
        elif net is None and fields[0][1:].isdigit() and len(fields) == 2:
            names[fields[0]] = fields[1]
    return names, nets


def resolve(names, node):
    base, _, pin = node.rpartition(":")
    return f"{names.get(base, base)}:{pin}" if base else names.get(node, node)


flat_names, flat = read(sys.argv[1], lambda names, node: resolve(names, node) == "u_hash:clk")
_, top = read(sys.argv[2], lambda names, node: resolve(names, node) == "u_hash:clk")
_, inner = read(sys.argv[3], lambda names, node: node == "clk")
print(f"{len(flat)} stitched, {len(top)} top and {len(inner)} partition nets at u_hash/clk")
if len(flat) != 1 or len(top) != 1 or len(inner) != 1:
    sys.exit(1)
loads = [resolve(flat_names, node) for node in flat[0]["conn"] if resolve(flat_names, node).startswith("u_hash/")]
expected = top[0]["total"] + inner[0]["total"]
print(f"capacitance {flat[0]['total']:.6g} pF, expected {expected:.6g} pF, loads inside {' '.join(loads)}")
sys.exit(0 if abs(flat[0]["total"] - expected) < 1e-9 and loads else 1)
EOF
result $? "the hash clock net joins both segments ($(tail -1 "$work/clock_net.log"))" "$work/clock_net.log"

# Compare the wire capacitance that OpenSTA reads on each partition pin's
# net with the stitched file's total for that net
# A capacitance that OpenSTA drops, such as a coupling left on a node of a
# partition's own net, shows up here and nowhere else.
python3 - "$work/good/psr_top_flat.spef" "$build" > "$work/pin_nets.log" 2>&1 <<'EOF'
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, "scripts")
from flat_timing import level_files, libraries

spef, build = sys.argv[1:3]
netlists = [level_files(build, level)[0] for level in ("psr_lane", "psr_hash", "psr_top")]
script = """
foreach library {LIBRARIES} { read_liberty $library }
foreach netlist {NETLISTS} { read_verilog $netlist }
link_design psr_top
read_spef SPEF
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_hash} {
    foreach pin [get_pins $instance/*] {
        foreach net [get_nets -quiet -of_objects $pin] {
            set name [get_full_name $net]
            sta::redirect_string_begin
            report_net -digits 6 $name
            set text [sta::redirect_string_end]
            regexp {Wire capacitance: (\S+)} $text -> wire
            puts "WIRE $name $wire"
        }
    }
}
"""
script = script.replace("LIBRARIES", " ".join(libraries("slow"))).replace("NETLISTS", " ".join(netlists))
with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
    handle.write(script.replace("SPEF", spef))
print("reading the stitched SPEF in OpenSTA", flush=True)
run = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", handle.name], capture_output=True, text=True)
os.unlink(handle.name)
read = {}
for line in run.stdout.splitlines():
    if line.startswith("WIRE "):
        name, wire = line.split()[1:3]
        read[name] = max(float(value) for value in wire.split("-") if value)

# Total of each net in the stitched file, in fF
names = {}
totals = {}
for line in open(spef):
    fields = line.split()
    if len(fields) == 3 and fields[0] == "*D_NET":
        totals[re.sub(r"\\(.)", r"\1", names.get(fields[1], fields[1]))] = float(fields[2]) * 1000
    elif len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
        names[fields[0]] = fields[1]

wrong = [name for name in read if abs(read[name] - totals.get(name, 0.0)) > 0.001]
for name in wrong[:5]:
    print(f"  {name}: {read[name]:.4f} fF read, {totals.get(name, 0.0):.4f} fF in the file")
print(f"{len(read)} nets at partition pins, {len(wrong)} read with another capacitance than the file's")
sys.exit(0 if run.returncode == 0 and read and not wrong else 1)
EOF
result $? "OpenSTA reads each partition pin's net whole ($(tail -1 "$work/pin_nets.log"))" "$work/pin_nets.log"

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

# Stitch with one broken input and expect a failure that names it
top_files="$build/psr_top/results/asap7/psr_top/base/6_final.v $build/psr_top/results/asap7/psr_top/base/6_final.spef"
lane_files="$build/psr_lane/results/asap7/psr_lane/base/6_final.v $build/psr_lane/results/asap7/psr_lane/base/6_final.spef"
hash_netlist="$build/psr_hash/results/asap7/psr_hash/base/6_final.v"
hash_spef="$build/psr_hash/results/asap7/psr_hash/base/6_final.spef"
stitch_broken() {
    local name=$1 spef=$2 message=$3
    # shellcheck disable=SC2086
    python3 scripts/spef_stitch.py --top $top_files \
        --partition psr_lane $lane_files u_lane0 u_lane1 u_lane2 u_lane3 \
        --partition psr_hash "$hash_netlist" "$spef" u_hash \
        --out "$work/$name.flat.spef" > "$work/$name.log" 2>&1
    local status=$?
    [ $status -ne 0 ] && grep -q "spef_stitch: FAIL, .*$message" "$work/$name.log" && [ ! -f "$work/$name.flat.spef" ]
}

echo "Stitching without the hash partition's clock port net"
awk '/^\*D_NET/ { block = ""; keep = 1; inside = 1 }
     inside { block = block $0 "\n"; if ($1 == "*P" && $2 == "clk") keep = 0
              if ($1 == "*END") { if (keep) printf "%s", block; inside = 0 }
              next }
     { print }' "$hash_spef" > "$work/no_clock_net.spef"
stitch_broken no_clock_net "$work/no_clock_net.spef" "has no net at port clk"
result $? "the stitch fails on the missing port net" "$work/no_clock_net.log"

echo "Stitching a truncated hash SPEF"
# Cut at a line boundary, so that the file ends between two lines of a net
# (a cut inside a line fails on that line instead, as in run s18)
head -n $(($(wc -l < "$hash_spef") / 2)) "$hash_spef" > "$work/truncated.spef"
stitch_broken truncated "$work/truncated.spef" "the file ends inside \*D_NET"
result $? "the stitch fails on the truncated file" "$work/truncated.log"

echo "Stitching a hash SPEF with a name that is not in its name map"
sed '0,/^\*D_NET \*1 /s//*D_NET *99999999 /' "$hash_spef" > "$work/bad_name.spef"
stitch_broken bad_name "$work/bad_name.spef" "\*99999999 is not in the \*NAME_MAP"
result $? "the stitch fails on the unknown name" "$work/bad_name.log"

echo "Stitching without the hash SPEF"
stitch_broken no_file "$work/absent.spef" "missing SPEF"
result $? "the stitch fails on the missing file" "$work/no_file.log"

# A missing level in the build must stop flat timing, not skip the level
echo "Flat timing without the hash partition's parasitics"
for level in psr_lane psr_hash psr_top; do
    mkdir -p "$work/partial/build/$level/results/asap7/$level/base"
    for file in 6_final.v 6_final.spef; do
        [ "$level/$file" = psr_hash/6_final.spef ] && continue
        ln -s "$(realpath "$build/$level/results/asap7/$level/base/$file")" \
            "$work/partial/build/$level/results/asap7/$level/base/$file"
    done
done
python3 scripts/flat_timing.py --build "$work/partial/build" --out "$work/partial/out" --modes func --corners slow \
    > "$work/partial.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q "missing input .*psr_hash/base/6_final.spef" "$work/partial.log" \
    && ! grep -q "timing func" "$work/partial.log"
result $? "flat timing fails on the missing SPEF" "$work/partial.log"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ECO bench runs on the base RTL

set -uo pipefail
cd "$(dirname "$0")/.."
build=$(pwd)/build
copy="$build/eco/sources/bench-only"
out="$build/ci/eco-bench-on-base"

# Copy the base tree with both bench patches and no RTL patch
echo "=== base RTL with the ECO benches in $copy"
rm -rf "$copy"
mkdir -p "$copy"
for entry in *; do
    if [ "$entry" != build ]; then
        cp -r "$entry" "$copy"/
    fi
done
ln -s ../../.. "$copy/build"
for file in eco/a/bench.patch eco/b/bench.patch; do
    echo "  applying $file"
    if ! patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$file" > /dev/null; then
        echo "TEST ECO BENCH FAIL $file does not apply to the base"
        exit 1
    fi
done
(cd "$copy" && python3 model/gen_cases.py --out tests/cases > /dev/null) || {
    echo "TEST ECO BENCH FAIL the patched generator stopped"
    exit 1
}

# Run the bench, which must fail
mkdir -p "$(dirname "$out")"
(cd "$copy" && signoff run signoff/psr_top_eco.toml --only bench --out "$out" > "$out.log" 2>&1)
if [ ! -f "$out/report.json" ]; then
    tail -n 20 "$out.log"
    echo "TEST ECO BENCH FAIL the bench left no report"
    exit 1
fi

# List each ECO run, which must fail on the base
python3 - "$out/report.json" <<'EOF'
import json
import sys

items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]
runs = [item for item in items if item["name"].startswith("run/test=eco_")]
wrong = [item for item in runs if item["status"] != "fail"]
for item in runs:
    print(f"  {item['status']:5s} {item['name'][4:]}: {item['text'][:150]}")
if not runs:
    sys.exit("TEST ECO BENCH FAIL no ECO run in the bench report")
if wrong:
    sys.exit(f"TEST ECO BENCH FAIL {len(wrong)} ECO runs pass on the base RTL")
print(f"TEST ECO BENCH PASS every one of the {len(runs)} ECO runs fails on the base RTL")
EOF

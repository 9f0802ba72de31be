#!/usr/bin/env bash
# view_tables.py must merge the per-slew models of a partition view and
# refuse models that differ anywhere but in an input constraint, and
# derated constraints that miss an input.
# Usage: test_view_tables.sh VIEWS_DIR (a partition's views, with slews/)
set -uo pipefail
views="$1"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
tool="$(dirname "$0")/../flow/common/view_tables.py"
slow5=$(ls "$views"/slews/*_slow_5.lib 2>/dev/null)
slow320=$(ls "$views"/slews/*_slow_320.lib 2>/dev/null)
derate=()
for slew in 5 320; do
    for kind in derated plain; do
        file=$(ls "$views"/slews/*_slow_${slew}_${kind}.txt 2>/dev/null)
        [ -n "$file" ] || { echo "no slow $kind constraints at $slew ps in $views/slews"; exit 1; }
    done
    derate+=(--derate "$slew" "$(ls "$views"/slews/*_slow_${slew}_derated.txt)" "$(ls "$views"/slews/*_slow_${slew}_plain.txt)")
done
if [ -z "$slow5" ] || [ -z "$slow320" ]; then
    echo "no slow models at 5 and 320 ps in $views/slews"
    exit 1
fi

# Good input: tables over the input slew, a bound on the inputs, derates
python3 "$tool" --out "$work/good.lib" "${derate[@]}" 5 "$slow5" 320 "$slow320" || { echo "merge of good models failed"; exit 1; }
grep -q 'variable_1 : constrained_pin_transition;' "$work/good.lib" || { echo "no slew template"; exit 1; }
grep -q 'max_transition : 320;' "$work/good.lib" || { echo "no input bound"; exit 1; }

# Bad input: one pin capacitance changed in the second model
awk '/capacitance :/ && !done {sub(/capacitance : [0-9.]+/, "capacitance : 99.0"); done=1} {print}' "$slow320" > "$work/bad.lib"
if python3 "$tool" --out "$work/bad_out.lib" 5 "$slow5" 320 "$work/bad.lib"; then
    echo "models that differ in a capacitance were merged"
    exit 1
fi
# Bad input: the derated constraints miss one input
plain5=$(ls "$views"/slews/*_slow_5_plain.txt)
sed 1d "$(ls "$views"/slews/*_slow_5_derated.txt)" > "$work/short.txt"
if python3 "$tool" --out "$work/bad_out.lib" --derate 5 "$work/short.txt" "$plain5" \
        "${derate[@]:4}" 5 "$slow5" 320 "$slow320"; then
    echo "derated constraints that miss an input were taken"
    exit 1
fi
echo "view_tables.py merges matching models and refuses differing models and short derate lists"

#!/usr/bin/env bash
# Unknown-value check after reset

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/xcheck
fault=0
while [ $# -gt 0 ]; do
    case "$1" in
        --fault) fault=1 ;;
        --work) work="$2"; shift ;;
        *) echo "usage: scripts/xcheck.sh [--fault] [--work DIR]"; exit 2 ;;
    esac
    shift
done

# Find the tools
for tool in yosys yosys-config iverilog vvp python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "XCHECK FAIL $tool is not installed"
        exit 1
    fi
done

mkdir -p "$work"
build=pass
defines=()
orders=(ring_first core_first)
if [ $fault -eq 1 ]; then
    build=fault
    defines=(-DXCHECK_FAULT)
    orders=(ring_first)
fi

# Read the sources and defines of the design
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t design_defines < <(python3 -c '
import json
defines = json.load(open("design.json")).get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{key}={value}" for key, value in defines.items()]
print("\n".join(f"-D{item}" for item in defines))')
if [ ${#sources[@]} -eq 0 ]; then
    echo "XCHECK FAIL design.json lists no sources"
    exit 1
fi

# Elaborate the RTL into plain Verilog
# Icarus cannot read some of the hash partition's packed arrays, so Yosys
# elaborates the design first. It adds no reset or initial value to any
# register, and its muxes merge an unknown select, which is stricter than an if.
echo "xcheck: elaborating ${#sources[@]} RTL files"
cat > "$work/elaborate.ys" <<EOF
read_verilog -sv -lib tb/fakeram_256x128.sv tb/ICGx2_ASAP7_75t_R.sv
read_slang --top psr_top --ignore-assertions ${design_defines[*]} ${sources[*]}
hierarchy -check -top psr_top
proc
opt_clean
write_verilog -noattr $work/psr_top_elaborated.v
EOF
if ! yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1; then
    grep -E 'ERROR|error' "$work/elaborate.log" | head -20
    echo "XCHECK FAIL elaboration, see $work/elaborate.log"
    exit 1
fi

# Build the bench
# The Yosys cell library models the few cells left in the elaborated RTL.
simlib="$(yosys-config --datdir)/simlib.v"
echo "xcheck: compiling the $build bench"
if ! iverilog -g2012 "${defines[@]}" -s psr_top_xcheck -o "$work/$build.vvp" \
    tb/psr_top_xcheck.sv tb/fakeram_256x128.sv tb/ICGx2_ASAP7_75t_R.sv "$work/psr_top_elaborated.v" "$simlib" \
    > "$work/$build.compile.log" 2>&1; then
    cat "$work/$build.compile.log"
    echo "XCHECK FAIL compile, see $work/$build.compile.log"
    exit 1
fi

# Run each reset order
failed=()
for order in "${orders[@]}"; do
    log="$work/$build.$order.log"
    echo "xcheck: simulating with $order"
    vvp -n "$work/$build.vvp" "+order=$order" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    last=$(grep -E '^XCHECK ' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
        failed+=("$order")
    fi
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "XCHECK FAIL in ${failed[*]}"
    exit 1
fi
echo "XCHECK PASS in ${orders[*]}"

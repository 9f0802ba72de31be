#!/usr/bin/env bash
# Target check test

set -u
cd "$(dirname "$0")/.."
openroad=${OPENROAD:-openroad}
threads=${THREADS:-2}
lane_db=$(realpath -m "${LANE_DB:-build/psr_lane/results/asap7/psr_lane/base/6_final.odb}")
hash_db=$(realpath -m "${HASH_DB:-build/psr_hash/results/asap7/psr_hash/base/6_final.odb}")
top_db=$(realpath -m "${TOP_DB:-build/psr_top/results/asap7/psr_top/base/6_final.odb}")
work=build/targets-test
partitions=(--partition-db "psr_lane=$lane_db" --partition-db "psr_hash=$hash_db")
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"

# Run the check on one input and expect a verdict with a given line in its log
expect() {
    local verdict=$1 target=$2 pattern=$3 name=$4
    shift 4
    local log=$work/$name.log
    echo "$name: check_targets.py $*"
    "$openroad" -python -exit scripts/check_targets.py "$@" --threads "$threads" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -E "^TARGET [a-z_]+ $target +(PASS|FAIL)" "$log")
    if [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ "$line" == *" PASS "* ]]; then
        echo "  ok    $line"
        passed=$((passed + 1))
    elif [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ "$line" == *" FAIL "* ]] && grep -qE -- "$pattern" "$log"; then
        echo "  ok    $line"
        passed=$((passed + 1))
    else
        echo "  FAIL  expected $verdict of $target, exit status $status, see $log"
        echo "        ${line:-no summary line}"
        failed=$((failed + 1))
    fi
}

# Make a faulty copy of a database
fault() {
    echo "making $3 from $2 ($1)"
    "$openroad" -python -exit "$work/make_fault.py" "$1" "$2" "$work/$3" > "$work/$3.log" 2>&1 \
        || { echo "  FAIL  could not make $3, see $work/$3.log"; failed=$((failed + 1)); return 1; }
    tail -n 1 "$work/$3.log"
}

cat > "$work/make_fault.py" <<'EOF'
import re
import sys

import odb

kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def standard(inst):
    master = inst.getMaster()
    return not master.isBlock() and not inst.isDoNotTouch() and \
        master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


# Put a chain of buffers ahead of a clock pin
def delay(iterm, count):
    master = database.findMaster("BUFx2_ASAP7_75t_R")
    net = iterm.getNet()
    x, y = iterm.getInst().getLocation()
    iterm.disconnect()
    for index in range(count):
        buffer = odb.dbInst_create(block, master, f"fault_delay_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"fault_delay_net_{index}")
        net.setSigType("CLOCK")
        buffer.findITerm("Y").connect(net)
    iterm.connect(net)


if kind == "utilization":
    # Remove every third standard cell
    cells = [inst for inst in block.getInsts() if standard(inst)]
    for inst in cells[::3]:
        odb.dbInst_destroy(inst)
    print(f"removed {len(cells[::3])} of {len(cells)} cells")
elif kind == "slvt":
    # Swap every standard cell that has an SLVT twin
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        twin = database.findMaster(re.sub(r"_(R|L)$", "_SL", name))
        if standard(inst) and twin is not None and twin.getName() != name:
            inst.swapMaster(twin)
            swapped += 1
    print(f"swapped {swapped} cells to SLVT")
elif kind == "channel":
    # Move u_lane3 east to leave 12.5 um after u_lane2
    west = block.findInst("u_lane2")
    east = block.findInst("u_lane3")
    status = east.getPlacementStatus()
    east.setPlacementStatus("PLACED")
    east.setLocation(west.getBBox().xMax() + int(round(12.5 * unit)), east.getLocation()[1])
    east.setPlacementStatus(status)
    print(f"moved u_lane3 to x = {east.getBBox().xMin() / unit:.3f} um")
elif kind == "skew":
    # Delay one register by eight buffers
    register = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    delay(register.findITerm("CLK"), 8)
    print(f"delayed {register.getName()}/CLK by 8 buffers")
elif kind == "partition":
    # Delay the hash partition's clock pin by eight buffers
    delay(block.findInst("u_hash").findITerm("clk"), 8)
    print("delayed u_hash/clk by 8 buffers")
else:
    sys.exit(f"unknown fault {kind}")
odb.write_db(database, target)
EOF

echo "Good inputs"
expect PASS utilization "" hash_good_utilization psr_hash --db "$hash_db" --only utilization
expect PASS utilization "" lane_good_utilization psr_lane --db "$lane_db" --only utilization
expect PASS slvt "" hash_good_slvt psr_hash --db "$hash_db" --only slvt
expect PASS pins "" hash_good_pins psr_hash --db "$hash_db" --only pins
expect PASS clock "" hash_good_clock psr_hash --db "$hash_db" --only clock
expect PASS slvt "" lane_good_slvt psr_lane --db "$lane_db" --only slvt
expect PASS pins "" lane_good_pins psr_lane --db "$lane_db" --only pins
expect PASS clock "" lane_good_clock psr_lane --db "$lane_db" --only clock
expect PASS channels "" top_good_channels psr_top --db "$top_db" --only channels
expect PASS slvt "" top_good_slvt psr_top --db "$top_db" --only slvt
expect PASS pins "" top_good_pins psr_top --db "$top_db" --only pins
expect PASS clock "" top_good_clock psr_top --db "$top_db" --only clock "${partitions[@]}"

echo "Bad inputs"
expect FAIL utilization "no database at" missing_database psr_hash --db "$work/missing.odb" --only utilization

# Utilization is judged after placement, so the fault thins the placed database
if fault utilization "$(dirname "$hash_db")/3_place.odb" hash_sparse.odb; then
    expect FAIL utilization "rule: within 2.0 points of 46.0%" hash_bad_utilization \
        psr_hash --db "$hash_db" --placed "$work/hash_sparse.odb" --only utilization
fi

if fault slvt "$hash_db" hash_slvt.odb; then
    expect FAIL slvt "by count \(held, at most 28.0%\)" hash_bad_slvt psr_hash --db "$work/hash_slvt.odb" --only slvt
fi

# Swap two pins of one group in a copy of each pin file
sed -e 's/^in_valid$/swapped/' -e 's/^in_ready$/in_valid/' -e 's/^swapped$/in_ready/' \
    flow/psr_lane/pins.txt > "$work/psr_lane_swapped.txt"
expect FAIL pins "FAIL  [0-9]+ pins in_ready to .* on the north edge on M5, in order" lane_bad_pins \
    psr_lane --db "$lane_db" --only pins --pins "$work/psr_lane_swapped.txt"
sed -e 's/ render0_valid / swapped /' -e 's/ render1_valid / render0_valid /' -e 's/ swapped / render1_valid /' \
    flow/psr_top/pins/psr_top.pins > "$work/psr_top_swapped.pins"
expect FAIL pins "north edge position 0: expected render1_valid, placed render0_valid" top_bad_pins \
    psr_top --db "$top_db" --only pins --pins "$work/psr_top_swapped.pins"

if fault channel "$top_db" top_channel.odb; then
    expect FAIL channels "FAIL  u_lane2 to u_lane3 +12.500 um" top_bad_channels \
        psr_top --db "$work/top_channel.odb" --only channels
fi

# The clock faults keep the good parasitics and are timed at the slow corner
if fault skew "$hash_db" hash_skew.odb; then
    expect FAIL clock "FAIL  slow: clk register skew [0-9.]+ ps is over 80.0 ps" hash_bad_clock \
        psr_hash --db "$work/hash_skew.odb" --spef "${hash_db%.odb}.spef" --only clock --corners slow
fi
if fault partition "$top_db" top_partition.odb; then
    expect FAIL clock "FAIL  slow: u_hash/clk is \+[0-9.]+ ps from its due arrival" top_bad_clock \
        psr_top --db "$work/top_partition.odb" --spef "${top_db%.odb}.spef" --only clock --corners slow \
        "${partitions[@]}"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

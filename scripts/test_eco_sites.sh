#!/usr/bin/env bash
# ECO site check test

set -u
cd "$(dirname "$0")/.."
database=${1:-build/psr_lane/results/asap7/psr_lane/base/6_final.odb}
openroad=${OPENROAD:-openroad}
work=build/eco-sites
passed=0
failed=0
mkdir -p "$work"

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

echo "Check the routed lane $database"
"$openroad" -python -exit -threads 1 scripts/eco_sites.py psr_lane --db "psr_lane=$database" > "$work/good.log" 2>&1
result $? "the routed lane passes" "$work/good.log"

# Break a copy of the database in one place
cat > "$work/break.py" <<'EOF'
import sys
import odb

source, target, fault, name = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
inst = block.findInst(name)
if inst is None:
    sys.exit(f"no instance {name} in {source}")
if fault == "delete":
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
else:
    output = inst.findITerm("L")
    inst.setDoNotTouch(False)
    output.disconnect()
odb.write_db(database, target)
print(f"Wrote {target} with {name} {'deleted' if fault == 'delete' else 'disconnected'}")
EOF

echo "Delete spare gate spare_2_invx1"
"$openroad" -python -exit -threads 1 "$work/break.py" "$database" "$work/no_gate.odb" delete spare_2_invx1 \
    > "$work/break_gate.log" 2>&1
"$openroad" -python -exit -threads 1 scripts/eco_sites.py psr_lane --db "psr_lane=$work/no_gate.odb" > "$work/no_gate.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q "FAIL  spare gate spare_2_invx1: missing" "$work/no_gate.log"
result $? "the check fails on the missing gate" "$work/no_gate.log"

echo "Disconnect tie spare_1_tie"
"$openroad" -python -exit -threads 1 "$work/break.py" "$database" "$work/open_tie.odb" disconnect spare_1_tie \
    > "$work/break_tie.log" 2>&1
"$openroad" -python -exit -threads 1 scripts/eco_sites.py psr_lane --db "psr_lane=$work/open_tie.odb" > "$work/open_tie.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q "FAIL  spare tie spare_1_tie: output unconnected" "$work/open_tie.log" \
    && grep -q "FAIL  spare gate spare_1_nand2x1: A not on a tie net" "$work/open_tie.log"
result $? "the check fails on the open tie and its gates" "$work/open_tie.log"

echo "Read a database that does not exist"
"$openroad" -python -exit -threads 1 scripts/eco_sites.py psr_lane --db "psr_lane=$work/absent.odb" > "$work/absent.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q "FAIL  psr_lane database .* is missing" "$work/absent.log"
result $? "the check fails without a database" "$work/absent.log"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

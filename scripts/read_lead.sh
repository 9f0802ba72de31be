#!/usr/bin/env bash
# Scanout read lead check

# Runs the base bench with the monitors of scripts/read_lead.sv bound into
# the composer and checks, over every run:
#   - each read but the first of a line that waited for its credit is issued
#     at least LEAD cycles before its first beat leaves (one more than the
#     shortest read, so a lost grant never delays a beat inside a line),
#   - no answer queue ever holds more beats than its entries,
#   - no answer lands sooner than LANDING cycles after its issue, the time
#     that the composer's column_leaving rule counts on.
# A run without scanout reads is listed as such; the check fails when no run
# has one.
# --fault late ties column_leaving low, and --fault early lets a lane reserve
# two beats more than its queue holds; the check must fail on both.

set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
work=build/read_lead
fault=
LEAD=9
LANDING=7
while [ $# -gt 0 ]; do
    case "$1" in
        --work) work="$2"; shift ;;
        --fault) fault="$2"; shift ;;
        *) echo "usage: scripts/read_lead.sh [--work DIR] [--fault late|early]"; exit 2 ;;
    esac
    shift
done

# Copy the sources, with the fault if one is asked for
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb tests design.json "$work"/
case "$fault" in
    "") ;;
    late) sed -i 's/assign column_leaving\[lane\] = line_moving \&\&/assign column_leaving[lane] = 1'"'"'b0 \&\& line_moving \&\&/' \
              "$work/rtl/psr_top_composer.sv" ;;
    early) sed -i 's/(reserved <= (INDEX + 1)'"'"'(ENTRIES))/(reserved <= (INDEX + 1)'"'"'(ENTRIES + 2))/' \
               "$work/rtl/psr_top_read_port.sv" ;;
    *) echo "READ LEAD FAIL unknown fault $fault"; exit 2 ;;
esac
if [ -n "$fault" ] && cmp -s rtl/psr_top_composer.sv "$work/rtl/psr_top_composer.sv" && \
   cmp -s rtl/psr_top_read_port.sv "$work/rtl/psr_top_read_port.sv"; then
    echo "READ LEAD FAIL the fault $fault matched no line"
    exit 1
fi

# Build the bench with the monitors
echo "Building the bench with the read monitors in $work"
files=$(python3 -c "import json; print(' '.join(json.load(open('$work/design.json'))['files']))")
if ! (cd "$work" && verilator --binary -j 4 --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module psr_top_tb -Irtl $files tb/fakeram_256x128.sv tb/ICGx2_ASAP7_75t_R.sv \
        tb/psr_top_tb.sv "$root/scripts/read_lead.sv" -o simv > build.log 2>&1); then
    grep -i error "$work/build.log" | head -n 5
    echo "READ LEAD FAIL the bench did not build ($work/build.log)"
    exit 1
fi

# Run the base bench runs side by side
python3 -c "import json; print('\n'.join(json.load(open('$work/design.json'))['bench']['plusargs']))" > "$work/plusargs.txt"
count=0
while read -r plusargs; do
    count=$((count + 1))
    (cd "$work" && timeout 600 obj_dir/simv $plusargs > "run_$count.log" 2>&1) &
done < "$work/plusargs.txt"
wait

# Judge every run from the monitors' last lines
python3 - "$work" "$count" "$LEAD" "$LANDING" <<'EOF'
import re
import sys

work, count, lead_limit, landing_limit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
plusargs = open(f"{work}/plusargs.txt").read().splitlines()
failed = 0
timed = 0
for number, args in enumerate(plusargs, 1):
    text = open(f"{work}/run_{number}.log").read()
    lead = re.search(r"^READ LEAD reads (\d+) shortest (\d+)$", text, re.M)
    queues = re.findall(r"^READ QUEUE \S+ entries (\d+) most (\d+) quickest (\d+)$", text, re.M)
    if not lead or len(queues) != 4:
        print(f"  FAIL  {args}: no monitor figures (run_{number}.log)")
        failed += 1
        continue
    reads, shortest = int(lead.group(1)), int(lead.group(2))
    fullest = max(int(most) - int(entries) for entries, most, _ in queues)
    quickest = min(int(quick) for _, _, quick in queues)
    if reads == 0 and not any(int(most) for _, most, _ in queues):
        print(f"  none  {args}: the run has no scanout read")
        continue
    timed += 1
    problems = []
    if reads == 0:
        problems.append("no read was timed")
    if shortest < lead_limit:
        problems.append(f"a read led its first beat by {shortest} cycles")
    if fullest > 0:
        problems.append(f"a queue held {fullest} beats more than its entries")
    if quickest < landing_limit:
        problems.append(f"an answer landed {quickest} cycles after its issue")
    status = "FAIL" if problems else "ok"
    failed += bool(problems)
    print(f"  {status:5s} {args}: {reads} reads, shortest lead {shortest}, "
          f"quickest landing {quickest}, fullest queue {max(int(m) for _, m, _ in queues)} beats"
          + (": " + "; ".join(problems) if problems else ""))
if failed:
    sys.exit(f"READ LEAD FAIL {failed} of {timed} runs with scanout")
if timed == 0:
    sys.exit("READ LEAD FAIL no run has a scanout read")
print(f"READ LEAD PASS {timed} runs with scanout of {len(plusargs)}, every read at least {lead_limit} cycles ahead, "
      f"no queue over its entries")
EOF

#!/bin/bash
# usage: scripts/flat_timing.sh TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR REPORT_DIR [SDC]
# Each mode and corner is timed in a session of its own. FLAT_JOBS sessions run side by side (default 6, one per
# mode and corner; each holds about 4.3 GB on the full-size design); the results are read in a fixed order.
top=$1
partition=$2
reports=$3
sdc=${4:-constraints/crumhorn_mshr.sdc}
jobs=${FLAT_JOBS:-6}
root=$(cd "$(dirname "$0")/.." && pwd)
if [ -z "$top" ] || [ -z "$partition" ] || [ -z "$reports" ]; then
    echo "usage: scripts/flat_timing.sh TOP_SIGNOFF_DIR PARTITION_SIGNOFF_DIR REPORT_DIR [SDC]"
    exit 2
fi
case $jobs in
    ''|*[!0-9]*|0) echo "flat_timing: FAIL: FLAT_JOBS must be a positive count, not '$jobs'"; exit 2 ;;
esac
mkdir -p "$reports"

sessions="func.SS bist.SS shift.SS func.FF bist.FF shift.FF"
run_session() {
    local mode=$1 corner=$2
    local report=$reports/$mode.$corner.rpt log=$reports/$mode.$corner.log
    TOP=$top PARTITION=$partition MODE=$mode CORNER=$corner SDC=$sdc REPORT=$report \
        sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    echo $? > "$reports/$mode.$corner.rc"
}
for s in $sessions; do
    rm -f "$reports/$s.rpt" "$reports/$s.rc"
done
for s in $sessions; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_session "${s%.*}" "${s#*.}" &
done
wait

status=0
for s in $sessions; do
    mode=${s%.*}
    corner=${s#*.}
    report=$reports/$s.rpt
    log=$reports/$s.log
    # a session that stopped early, or a report without its closing line, counts as failed
    if [ ! -s "$report" ] || ! grep -q "^flat_timing: $mode $corner done" "$report"; then
        echo "flat_timing: FAIL $mode $corner: no complete report, see $log"
        tail -5 "$log"
        status=1
        continue
    fi
    grep "^flat_timing:" "$report"
    if [ "$(cat "$reports/$s.rc" 2>/dev/null)" != 0 ]; then
        echo "flat_timing: FAIL $mode $corner"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "flat_timing: every mode and corner passes"
fi
exit $status

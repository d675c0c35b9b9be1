#!/bin/bash
# usage: scripts/clock_report.sh DATABASE REPORT_DIR [SPEF_DIR] [REGION_PATTERN...]
# Without SPEF_DIR the wires are estimated from placement; with it each corner reads SPEF_DIR/CORNER.spef.
database=$1
reports=$2
spefs=$3
shift 3 2>/dev/null || shift $#
root=$(cd "$(dirname "$0")/.." && pwd)
if [ -z "$database" ] || [ -z "$reports" ]; then
    echo "usage: scripts/clock_report.sh DATABASE REPORT_DIR [SPEF_DIR] [REGION_PATTERN...]"
    exit 2
fi
mkdir -p "$reports"

status=0
for corner in SS FF; do
    report=$reports/clock.$corner.txt
    spef=
    if [ -n "$spefs" ]; then
        spef=$spefs/$corner.spef
    fi
    DB=$database CORNER=$corner SPEF=$spef REGIONS="$*" \
        openroad -threads 2 -no_splash -exit "$root/scripts/clock_report.tcl" > "$report" 2>&1
    result=$?
    if [ $result -ne 0 ] || ! grep -q "^clock_report: done" "$report"; then
        echo "clock_report: FAIL $corner (exit $result), see $report"
        tail -5 "$report"
        status=1
        continue
    fi
    grep -v "^clock_report: done" "$report"
done
exit $status

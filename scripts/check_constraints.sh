#!/bin/bash
# usage: scripts/check_constraints.sh DESIGN DATABASE [SDC] [MODES]
# Reads the database in each mode and fails on an unconstrained endpoint, an unclocked register or a
# constraint whose object matches nothing.
design=$1
database=$2
sdc=${3:-constraints/$design.sdc}
modes=${4:-func bist shift flow}
root=$(cd "$(dirname "$0")/.." && pwd)
log_dir=$(mktemp -d)
trap 'rm -rf "$log_dir"' EXIT

if [ ! -r "$database" ] || [ ! -r "$sdc" ]; then
    echo "check_constraints: cannot read $database or $sdc"
    exit 2
fi

status=0
for mode in $modes; do
    log=$log_dir/$mode.log
    DESIGN=$design BUILD_DIR=$(dirname "$database") THREADS=1 MODE=$mode DATABASE=$database SDC=$sdc \
        openroad -exit -no_init "$root/scripts/check_constraints.tcl" > "$log" 2>&1
    result=$?
    if [ $result -ne 0 ] || ! grep -q "^check_constraints: read" "$log" || ! grep -q "^check_constraints: done" "$log"; then
        echo "check_constraints: FAIL $mode: the session stopped"
        tail -20 "$log"
        status=1
        continue
    fi
    # objects that a constraint names but the design lacks
    if grep -E "WARNING STA-[0-9]+.*(not found|matches nothing|no objects)" "$log" | grep -v STA-1212 > "$log_dir/missing"; then
        echo "check_constraints: FAIL $mode: a constraint matches nothing"
        sed 's/^/    /' "$log_dir/missing"
        status=1
    fi
    for heading in "unclocked registers" "unclocked register pins" "unconstrained endpoints" "generated clocks" "multiple clocks"; do
        if grep -q "^check_constraints: $heading" "$log"; then
            echo "check_constraints: FAIL $mode: $heading"
            grep -A12 "^check_constraints: $heading" "$log" | sed 's/^/    /'
            status=1
        fi
    done
    [ $status -eq 0 ] && echo "check_constraints: ok   $mode"
done
exit $status

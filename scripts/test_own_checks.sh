#!/bin/bash
# usage: scripts/test_own_checks.sh PARTITION_DATABASE TOP_DATABASE
# Each of the project's own checks must fail on its bad cases from tests/cases, each applied to a copy of a database.
partition=$(realpath "$1")
top=$(realpath "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
work=${OWN_CHECKS_DIR:-$root/build/own_checks}/cases
mkdir -p "$work"
status=0
passed=0
failed=0

# expect_failure NAME SYMPTOM COMMAND...
expect_failure() {
    local name=$1 symptom=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local result=$?
    if [ $result -ne 0 ] && grep -q "$symptom" "$work/$name.log"; then
        echo "test_own_checks: ok   $name fails: $(grep -m1 'FAIL' "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "test_own_checks: FAIL $name should fail with '$symptom' (exit $result)"
        tail -20 "$work/$name.log"
        failed=$((failed + 1))
        status=1
    fi
}

# damage DESIGN DATABASE NAME: the case's script applied to a copy of the database
damage() {
    local design=$1 database=$2 name=$3
    cat > "$work/$name.apply.tcl" <<TCL
source $root/flow/lib/flow.tcl
read_db $database
source $root/tests/cases/$name.tcl
write_db $work/$name.odb
TCL
    DESIGN=$design BUILD_DIR=$work THREADS=1 openroad -exit -no_init "$work/$name.apply.tcl" > "$work/$name.apply.log" 2>&1 \
        && [ -s "$work/$name.odb" ] || { echo "test_own_checks: FAIL case $name does not apply"; tail -20 "$work/$name.apply.log"; status=1; }
}

# read data of the macros
for name in macro_read_gated macro_read_buffered; do
    damage mshr_bank "$partition" $name
    expect_failure $name "cells other than registers" env DB="$work/$name.odb" openroad -exit -no_init "$root/scripts/check_macro_read.tcl"
done

# sizes
damage mshr_bank "$partition" size_partition_over
expect_failure size_partition_over "over the limit of 42000" env PARTITION_DB="$work/size_partition_over.odb" TOP_DB="$top" \
    openroad -exit -no_init "$root/scripts/check_size.tcl"
damage crumhorn_mshr "$top" size_channel_wide
expect_failure size_channel_wide "um wide, over 12 um" env PARTITION_DB="$partition" TOP_DB="$work/size_channel_wide.odb" \
    openroad -exit -no_init "$root/scripts/check_size.tcl"

# scan shift through the partition's chains
declare -A symptoms=(
    [scan_chain_broken]="chain 1 stops after"
    [scan_flops_swapped]="on no chain"
    [scan_gate_enable_cut]="chains do not shift"
)
for name in "${!symptoms[@]}"; do
    damage mshr_bank "$partition" $name
    expect_failure $name "${symptoms[$name]}" env SCAN_SHIFT_DIR="$work/$name.shift" "$root/scripts/scan_shift.sh" "$work/$name.odb"
done

# the top's drop with the partition's supply pins left whole, as the sign-off solver takes them
expect_failure top_ir_whole_pins "FAIL VDD" python3 "$root/scripts/top_ir.py" \
    "${TOP_SIGNOFF_DIR:-$root/build/signoff/crumhorn_mshr}" "${PARTITION_SIGNOFF_DIR:-$root/build/signoff/mshr_bank}" \
    "$(dirname "$partition")/views/mshr_bank.lef" "$root/signoff/crumhorn_mshr.toml" "$work/top_ir_whole_pins" 0

echo "test_own_checks: $passed passed, $failed failed"
exit $status

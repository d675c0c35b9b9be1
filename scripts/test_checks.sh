#!/bin/bash
# usage: scripts/test_checks.sh DATABASE SYNTH_NETLIST [LEGAL]
# Each check must fail on its bad input from tests/cases and pass on the flow's own result.
database=$1
netlist=$2
legal=${3:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(dirname "$database")/cases
mkdir -p "$work"
status=0

# expect pass|fail NAME SYMPTOM COMMAND...
expect() {
    local outcome=$1 name=$2 symptom=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local result=$?
    if { [ "$outcome" = fail ] && [ $result -ne 0 ] && grep -q "$symptom" "$work/$name.log"; } ||
       { [ "$outcome" = pass ] && [ $result -eq 0 ]; }; then
        echo "test_checks: ok   $name, expected to $outcome"
    else
        echo "test_checks: FAIL $name should $outcome (exit $result)"
        tail -20 "$work/$name.log"
        status=1
    fi
}

# slvt
expect fail slvt_share_over "is over" "$root/scripts/check_slvt.tcl" "$root/tests/cases/slvt_share_over.v"
expect pass slvt_flow "" "$root/scripts/check_slvt.tcl" "$netlist"

# constraints
expect fail sdc_unmatched_port "matches nothing" "$root/scripts/check_constraints.sh" mshr_bank "$database" tests/cases/sdc_unmatched_port.sdc func
expect fail sdc_shift_scan_en_held "FAIL shift: unclocked registers" "$root/scripts/check_constraints.sh" mshr_bank "$database" tests/cases/sdc_shift_scan_en_held.sdc shift
expect fail sdc_no_output_delay "unconstrained endpoints" "$root/scripts/check_constraints.sh" mshr_bank "$database" tests/cases/sdc_no_output_delay.sdc func

expect fail clock_report_no_tree_path "no rising min_clock_tree_path" env DB="$database" CORNER=SS PARTITION_LIB="$root/tests/cases/clock_report_no_tree_path.lib" openroad -threads 2 -no_splash -exit "$root/scripts/clock_report.tcl"

# the routed ECO's partition balance choice, and the same test on the choice that could not swap a cell
expect pass balance_choose "" openroad -no_init -no_splash -exit "$root/tests/balance_choose_test.tcl"
expect fail balance_choose_remove_only "FAIL swap_in_last_round" env BALANCE_SCRIPT="$root/tests/cases/balance_choose_remove_only.tcl" openroad -no_init -no_splash -exit "$root/tests/balance_choose_test.tcl"

# the budget view of the partition, from a view without the insertion delay that it needs
expect fail budget_view_no_tree_path "no rising min_clock_tree_path" python3 "$root/scripts/budget_view.py" "$root/tests/cases/clock_report_no_tree_path.lib" "$work/budget_view_no_tree_path.lib" 1250 40

# floorplan, each case applied to a copy of the database
declare -A symptoms=(
    [floorplan_chain_unbalanced]="not balanced"
    [floorplan_macro_turned]="not R0"
    [floorplan_pins_swapped]="out of order"
    [floorplan_supply_cut]="supply pins unconnected"
)
for name in "${!symptoms[@]}"; do
    case=$root/tests/cases/$name.tcl
    cat > "$work/$name.apply.tcl" <<TCL
source $root/flow/lib/flow.tcl
read_db $database
source $case
write_db $work/$name.odb
TCL
    DESIGN=mshr_bank BUILD_DIR=$work THREADS=1 openroad -exit -no_init "$work/$name.apply.tcl" > "$work/$name.apply.log" 2>&1
    expect fail "$name" "${symptoms[$name]}" env DESIGN=mshr_bank DB="$work/$name.odb" LEGAL=$legal openroad -exit -no_init "$root/scripts/check_floorplan.tcl"
done
expect pass floorplan_flow "" env DESIGN=mshr_bank DB="$database" LEGAL=$legal openroad -exit -no_init "$root/scripts/check_floorplan.tcl"

exit $status

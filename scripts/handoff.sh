#!/bin/bash
# usage: scripts/handoff.sh LEVEL SOURCE_DIR OUT_DIR
# SOURCE_DIR holds the level's 6_final.odb, .v, .spef and .gds. The top's Liberty also needs the partition's
# views, from SOURCE_DIR/../mshr_bank/views unless PARTITION_VIEW_DIR names them.
level=$1
source_dir=$(cd "$2" && pwd) || exit 1
mkdir -p "$3/logs"
out=$(cd "$3" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-1}
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}

# inputs
inputs="$source_dir/6_final.odb $source_dir/6_final.v $source_dir/6_final.spef $source_dir/6_final.gds"
if [ "$level" = crumhorn_mshr ]; then
    views=${PARTITION_VIEW_DIR:-$(dirname "$source_dir")/mshr_bank/views}
    inputs="$inputs $views/mshr_bank_SS.lib $views/mshr_bank_TT.lib $views/mshr_bank_FF.lib $views/mshr_bank.lef"
fi
for file in $inputs; do
    [ -s "$file" ] || { echo "handoff: FAIL $level has no $file"; exit 1; }
done
rm -f "$out/$level".* "$out/${level}"_*.lib "$out/${level}"_*.sdc "$out/times.txt"

# run VIEW COMMAND...: one view, with its time
run() {
    local view=$1
    shift
    local start=$SECONDS
    "$@" > "$out/logs/$view.log" 2>&1 || {
        tail -20 "$out/logs/$view.log"
        echo "handoff: FAIL $level $view (log $out/logs/$view.log)"
        exit 1
    }
    echo "$view $((SECONDS - start)) s" | tee -a "$out/times.txt.new"
}
session="env DESIGN=$level BUILD_DIR=$source_dir THREADS=$threads HANDOFF_DIR=$out"
rm -f "$out/times.txt.new"

# files of the final stage as they are
run netlist cp "$source_dir/6_final.v" "$out/$level.v"
run spef cp "$source_dir/6_final.spef" "$out/$level.spef"
run gds cp "$source_dir/6_final.gds" "$out/$level.gds"

# one SDC a mode, each read back on the netlist
for mode in func bist shift; do
    run sdc_$mode $session MODE=$mode "$openroad" -exit -no_init -threads "$threads" "$root/flow/lib/handoff_sdc.tcl"
    run sdc_${mode}_check $session MODE=$mode "$sta" -no_init -no_splash -threads "$threads" -exit \
        "$root/flow/lib/handoff_sdc_check.tcl"
    grep "sdc check:" "$out/logs/sdc_${mode}_check.log"
done

# Liberty one corner a session, then the abstract
for corner in SS TT FF; do
    run liberty_$corner $session CORNER=$corner "$openroad" -exit -no_init -threads "$threads" \
        "$root/flow/lib/handoff_liberty.tcl"
done
run lef $session "$openroad" -exit -no_init -threads "$threads" "$root/flow/lib/handoff_lef.tcl"

for view in $level.v $level.spef $level.gds $level.lef ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib \
    ${level}_func.sdc ${level}_bist.sdc ${level}_shift.sdc; do
    [ -s "$out/$view" ] || { echo "handoff: FAIL $level wrote no $view"; exit 1; }
done
mv "$out/times.txt.new" "$out/times.txt"

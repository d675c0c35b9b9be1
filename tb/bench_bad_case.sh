#!/bin/bash
# usage: tb/bench_bad_case.sh [-j JOBS] [-o FOLDER] PATCH TEXT PLUSARG...
# Builds the top-level testbench on a copy with PATCH applied and runs it once. Passes only when the run ends in
# BENCH FAIL and its log holds TEXT, so a build that breaks or a run that stops early fails.
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=4
work=build/bench_bad_case
while getopts "j:o:" option; do
    case $option in
        j) jobs=$OPTARG ;;
        o) work=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -lt 3 ]; then
    echo "usage: tb/bench_bad_case.sh [-j JOBS] [-o FOLDER] PATCH TEXT PLUSARG..."
    exit 2
fi
patch_file=$(realpath "$1")
text=$2
shift 2

for tool in verilator patch python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        exit 1
    fi
done

rm -rf "$work"
mkdir -p "$work/src"
work=$(realpath "$work")
cp -r rtl tb design.json "$work/src/"
patch -s -d "$work/src" -p1 < "$patch_file"

cd "$work/src"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")

# the bench's files first, because the macro model reads the fault package
# The run is short, so the C++ is compiled without optimization, which takes a fraction of the time.
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" --top-module "$top" -o bench \
        $bench tb/models/fakeregfile_64x64.sv tb/models/ICGx1_ASAP7_75t_R.v $rtl > "$work/build.log" 2>&1; then
    tail -40 "$work/build.log"
    echo "bench did not build"
    exit 1
fi

timeout 300 "$work/obj/bench" "$@" +period_ns=1.25 > "$work/run.log" 2>&1 || true
grep "^BENCH FAIL" "$work/run.log" | head -5 || true

grep -qx "BENCH FAIL" "$work/run.log" && grep -qF "$text" "$work/run.log"

#!/usr/bin/env bash
# Usage: scripts/bench_changes.sh RTL_FOLDER BUILD_FOLDER TEST...
set -uo pipefail
rtl=$1
out=$2
shift 2
tests=("$@")

# SOURCES
rm -rf "$out"
mkdir -p "$out/src"
cp -r "$rtl" "$out/src/rtl"
cp -r tb "$out/src/"
patch -d "$out/src" -p1 --fuzz=0 --no-backup-if-mismatch < tb/changes/training.patch || exit 1
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD AND RUNS
# Options as sign-off builds the bench. The generated file that holds the bench's long initial process is
# compiled without optimization, as sign-off compiles it, since at -O1 it alone takes about six minutes.
status=0
bench() {
    local name=$1
    local label=$2
    shift 2
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj$name" --cc --main --exe \
        --prefix Vbench --top-module bigfork_ipf_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -I"$out/src/tb" -I"$out/src/rtl" "$@" \
        "$out"/src/tb/models/*.sv "$out/src/tb/changes/icg_cell.sv" $(for file in $sources; do echo "$out/src/$file"; done) > "$out/build$name.log" 2>&1 &&
    sed -i -e '/^  Vbench___024root__0 \\$/d' -e '$a VM_CLASSES_SLOW += Vbench___024root__0' "$out/obj$name/Vbench_classes.mk" &&
    make -s -C "$out/obj$name" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build$name.log" 2>&1
    if [ $? -ne 0 ]; then
        tail -n 20 "$out/build$name.log"
        echo "bench-changes: the bench$label did not build ($out/build$name.log)"
        exit 1
    fi

    # A run passes only with a zero exit, its BENCH PASS line and no failed check or simulator error.
    for test in "${tests[@]}"; do
        log=$out/$test$name.log
        timeout 60 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj$name/bench" +verilator+seed+1 \
            +test="$test" +period_ns="$period" > "$log" 2>&1
        code=$?
        grep "^BENCH" "$log"
        if [ $code -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
            echo "bench-changes: $test$label passed"
        else
            echo "bench-changes: $test$label failed (exit $code, $log)"
            status=1
        fi
    done
}

# The top's default FILTER_ENTRIES, then 40, the largest value that the specification accepts
bench "" ""
bench _filter40 " at FILTER_ENTRIES 40" -GFILTER_ENTRIES=40
exit $status

#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

out=${OUT:-build/lane_tb/slot_collision}
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rast_lane.json"))["files"]))') || exit 2

# BUILD
if ! verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module slot_collision_tb \
        -Mdir "$out/obj" -o slot_collision_tb \
        $rtl tests/top/cell_models.v tests/lane/slot_collision_tb.sv > "$out/build.log" 2>&1; then
    echo "slot collision bench: build failed, see $out/build.log"
    exit 1
fi

# RUN
"$out/obj/slot_collision_tb" +period_ns=0.943 > "$out/run.log" 2>&1
status=$?

if [ $status -ne 0 ] && grep -q "collision driven" "$out/run.log" && grep -q "result_slot_free" "$out/run.log" \
        && ! grep -q "BENCH FAIL" "$out/run.log"; then
    grep "result_slot_free" "$out/run.log" | head -1
    echo "slot collision bench: result_slot_free fired on the collision"
    exit 0
fi
echo "slot collision bench: result_slot_free did not fire (exit $status), see $out/run.log"
grep "BENCH FAIL" "$out/run.log"
exit 1

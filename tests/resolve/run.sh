#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

mode=verilator
damage=
cycles=2000000
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --icarus) mode=icarus ;;
        --prove) mode=prove ;;
        --damaged) damage=$2; shift ;;
        --cycles) cycles=$2; shift ;;
        --seed) seed=$2; shift ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
    shift
done

out=${OUT:-build/resolve_tb}/$mode${damage:+-$damage}
rm -rf "$out"
mkdir -p "$out"

# REFERENCE
# The queue of the 1.06 GHz design is the file without the grade's define, renamed so that both units fit in one
# simulation.
verilator -E -P rtl/top/resolve_unit.v | sed 's/^module resolve_unit\b/module resolve_unit_ref/' \
    > "$out/resolve_unit_ref.v"
if ! grep -q "module resolve_unit_ref" "$out/resolve_unit_ref.v" || ! grep -q "entry2" "$out/resolve_unit_ref.v"; then
    echo "resolve lockstep: the reference copy was not made, see $out/resolve_unit_ref.v"
    exit 2
fi

# DESIGN
# A damaged copy shows that the comparison catches a fault: the second entry read from the slot written last
# also with three queued, res_tlast taken from the second entry, or the issue rule without its arrival term.
case $damage in
    "") pattern= ;;
    slot) pattern='s/read_slot = entry_valid\[2\] ? write_slot : !write_slot;/read_slot = !write_slot;/' ;;
    last) pattern='s/assign res_tlast = head\[128\];/assign res_tlast = second[128];/' ;;
    issue) pattern='s/ \&\& !(entry_valid\[1\] \&\& arrival_valid);/;/' ;;
    *) echo "unknown damage $damage"; exit 2 ;;
esac
sed "$pattern" rtl/top/resolve_unit.v > "$out/resolve_unit.v"
if [ -n "$damage" ] && cmp -s rtl/top/resolve_unit.v "$out/resolve_unit.v"; then
    echo "resolve lockstep: the damage $damage did not apply"
    exit 2
fi

# PROOF
# Induction over the outputs and a mapping between the two queues' state, from the all-zero state of both units.
# The proof closes at length 1, and the further steps only give a damaged copy room for a counterexample.
if [ $mode = prove ]; then
    sources="$out/resolve_unit.v $out/resolve_unit_ref.v tests/resolve/resolve_equiv.sv"
    cat > "$out/equiv.ys" <<EOF
read_slang -DFANON_GRADE_1200=1 --top resolve_equiv $sources
prep -top resolve_equiv
flatten
chformal -lower
async2sync
sat -tempinduct -prove-asserts -set-init-zero -verify -maxsteps 12
EOF
    yosys -q -l "$out/prove.log" "$out/equiv.ys" > /dev/null 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$out/prove.log"; then
        grep "Trying induction with length" "$out/prove.log" | tail -1
        echo "PROOF PASS: every output equal in every state reachable from the all-zero start"
        exit 0
    fi
    grep "failed\|ERROR" "$out/prove.log" | tail -3
    echo "PROOF FAIL: see $out/prove.log"
    exit 1
fi

# BUILD
sources="$out/resolve_unit.v $out/resolve_unit_ref.v tests/resolve/resolve_lockstep_tb.sv"
if [ $mode = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module resolve_lockstep_tb \
        -DFANON_GRADE_1200=1 -Mdir "$out/obj" -o resolve_lockstep_tb $sources > "$out/build.log" 2>&1
    built=$?
    run="$out/obj/resolve_lockstep_tb"
else
    iverilog -g2012 -DFANON_GRADE_1200=1 -s resolve_lockstep_tb -o "$out/resolve_lockstep_tb.vvp" $sources \
        > "$out/build.log" 2>&1
    built=$?
    run="vvp -n $out/resolve_lockstep_tb.vvp"
fi
if [ $built -ne 0 ]; then
    echo "resolve lockstep: build failed, see $out/build.log"
    exit 1
fi

# RUN
$run +cycles=$cycles +seed=$seed > "$out/run.log" 2>&1
status=$?
grep -v "^LOCKSTEP" "$out/run.log" | head -40
if [ $status -eq 0 ] && grep -q "^LOCKSTEP PASS" "$out/run.log" && ! grep -q "^LOCKSTEP FAIL" "$out/run.log"; then
    grep "^LOCKSTEP PASS" "$out/run.log"
    exit 0
fi
grep "^LOCKSTEP FAIL" "$out/run.log" || echo "LOCKSTEP FAIL: the simulation ended with $status, see $out/run.log"
exit 1

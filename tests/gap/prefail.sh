#!/usr/bin/env bash
# The idle-gap cases on the block without the mend
# The queue run ends with four idle-gap cases (A, B, B with an unused set,
# and C). Each runs alone after the run's earlier steps, on the base's
# mended copy with release 1.1's pnc_seq put back, and must fail there in
# its own step. As a control, case C alone must pass on the mended copy,
# so that a failure is the missing mend's and not the harness's.
# Usage: tests/gap/prefail.sh MENDED_COPY WORK
set -uo pipefail
cd "$(dirname "$0")/../.."
copy=${1:?usage: tests/gap/prefail.sh MENDED_COPY WORK}
work=${2:?usage: tests/gap/prefail.sh MENDED_COPY WORK}
PERIOD_NS=0.941
LIMIT_S=120

grep -q "idle_gap" "$copy/rtl/pnc_seq.sv" || { echo "gap-prefail: $copy/rtl/pnc_seq.sv has no mend"; exit 2; }
grep -q "idle_gap" rtl/pnc_seq.sv && { echo "gap-prefail: rtl/pnc_seq.sv is not release 1.1's"; exit 2; }
rm -rf "$work"
mkdir -p "$work"
copy=$(cd "$copy" && pwd)
work=$(cd "$work" && pwd)

# Build the bench on one copy of the sources
# $1: the copy's name, $2: the pnc_seq that it takes
build() {
    local name=$1 seq=$2 src="$work/$1"
    tar -cf - -C "$copy" --exclude=.applied --exclude=.inputs.hash --exclude=__pycache__ . | (mkdir -p "$src" && tar -xf - -C "$src")
    cp "$seq" "$src/rtl/pnc_seq.sv"
    (cd "$src" && verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --top-module pnc_tb -Mdir obj -o bench -f tb/bench.f) > "$work/$name.build.log" 2>&1 \
        || { tail -20 "$work/$name.build.log"; echo "gap-prefail: the bench did not build on $name"; exit 2; }
}

# Run the queue run with one idle-gap case on a built copy
# The base's bench reads build/pnc/src/tests/cases/ below its working folder.
# $1: the copy's name, $2: the case; prints the log's path
run_case() {
    local name=$1 gap=$2 src="$work/$1" run="$work/$1.$2"
    (cd "$src" && PNC_GAP_CASES=$gap python3 model/make_vectors.py > "../$name.$gap.vectors.log" 2>&1) \
        || { echo "gap-prefail: the model made no vectors for case $gap"; exit 2; }
    mkdir -p "$run/build/pnc/src/tests/cases"
    cp -a "$src/tests/cases/queue" "$run/build/pnc/src/tests/cases/"
    (cd "$run" && timeout "$LIMIT_S" "$src/obj/bench" +test=queue +period_ns=$PERIOD_NS > queue.log 2>&1)
    echo "$run/queue.log"
}

failed=0
build before rtl/pnc_seq.sv
build mended "$copy/rtl/pnc_seq.sv"

# Each case must fail without the mend, in its own step
for gap in a b b_unused c; do
    log=$(run_case before $gap) || { echo "$log"; failed=1; continue; }
    step=$(grep -n "step: gap" "$log" | head -1 | cut -d: -f1)
    error=$(grep -n "ERROR" "$log" | head -1)
    if grep -q "^BENCH PASS" "$log"; then
        echo "gap-prefail: case $gap passed without the mend"
        failed=1
    elif [ -z "$step" ] || [ -z "$error" ] || [ "${error%%:*}" -lt "$step" ]; then
        echo "gap-prefail: case $gap did not fail in its own step (see $log)"
        failed=1
    else
        echo "gap-prefail: case $gap fails without the mend: ${error#*:}"
    fi
done

# The control: case C passes with the mend
log=$(run_case mended c) || { echo "$log"; exit 2; }
if grep -q "^BENCH PASS" "$log"; then
    echo "gap-prefail: case c passes with the mend"
else
    echo "gap-prefail: case c failed with the mend (see $log)"
    failed=1
fi

exit $failed

#!/usr/bin/env bash
# Cycle probe on the built releases
# Usage: tests/probe/run.sh [LEVEL...]   (default: pnc_eco1 pnc_5tap)
# Extra plusargs go in PROBE_ARGS, for example PROBE_ARGS=+only=4.
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/probe
LEVELS=("$@")
if [ ${#LEVELS[@]} -eq 0 ]; then
    LEVELS=(pnc_eco1 pnc_5tap)
fi
mkdir -p "$BUILD"
failed=0

for level in "${LEVELS[@]}"; do
    src=build/$level/src
    work=$BUILD/$level
    if [ ! -f "$src/tb/bench.f" ]; then
        echo "probe: $src has no tb/bench.f"
        failed=1
        continue
    fi
    mkdir -p "$work"

    # List the level's sources without its own bench
    grep -v 'pnc_tb\.sv' "$src/tb/bench.f" | sed "s|^|$src/|" > "$work/sources.f"

    # Build on at most four cores, without -march=native
    echo "probe: building $level"
    if ! verilator --binary --timing --timescale 1ns/100fs -j 4 --build-jobs 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
        --top-module pnc_probe_tb -Mdir "$work/obj" -o probe \
        -f "$work/sources.f" tests/probe/pnc_probe_tb.sv > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        echo "probe: $level did not build"
        failed=1
        continue
    fi

    echo "probe: running $level"
    "$work/obj/probe" ${PROBE_ARGS:-} > "$work/probe.log" 2>&1
    status=$?
    echo "== $level"
    grep '^PROBE' "$work/probe.log"
    if [ $status -ne 0 ] || grep -q '^PROBE FAIL' "$work/probe.log" || ! grep -q '^PROBE DONE' "$work/probe.log"; then
        tail -5 "$work/probe.log"
        echo "probe: $level FAILED (exit $status, log $work/probe.log)"
        failed=1
    fi
done

exit $failed

#!/usr/bin/env bash
# Slot change at the symbol rate, on release 1.2 and release 1.6
# Usage: tests/probe_slot/run.sh [SLOTS]
set -u

cd "$(dirname "$0")/../.."

SLOTS=${1:-3}
BUILD=build/probe_slot
LIMIT_S=600
# Release 1.2 with the idle-gap mend (three taps) and release 1.6 (five taps)
SOURCES="eco1:build/pnc_eco1/src 5tap:build/pnc_5tap/src"
# Sets offered with the slot's first symbol, at its tlast, and one symbol period later
DELAYS="0 1585 9478"
mkdir -p "$BUILD"

# Build the bench on one source tree
build() {
  local name=$1 src=$2 files=()
  local obj="$BUILD/$name/obj"
  while read -r line; do
    case "$line" in
      rtl/*) files+=("$src/$line") ;;
    esac
  done < "$src/tb/bench.f"
  files+=("$src"/tb/models/*.v tests/probe_slot/pnc_probe_slot_tb.sv)
  echo "probe_slot: building $name from $src"
  mkdir -p "$BUILD/$name"
  verilator --binary --timing --timescale 1ns/100fs -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module pnc_probe_slot_tb \
    -Mdir "$obj" -o bench "${files[@]}" > "$BUILD/$name/build.log" 2>&1
}

# Run one case and keep its log
run_case() {
  local name=$1 early=$2 delay=$3
  local log="$BUILD/$name/early${early}_delay${delay}.log"
  echo "probe_slot: running $name, EARLY_STOP $early, sets $delay cycles after the slot start"
  timeout "$LIMIT_S" "$BUILD/$name/obj/bench" +slots="$SLOTS" +early_stop="$early" \
    +coef_delay="$delay" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || ! grep -q '^PROBE PASS$' "$log"; then
    grep 'PROBE FAIL' "$log"
    echo "probe_slot: $name EARLY_STOP $early delay $delay failed (exit $status, see $log)"
    return 1
  fi
  grep -E '^PROBE (slot_change|other|fft_wait_total|symbol_late|set[0-9]_(first|last)_taken )' "$log" | sed 's/^/  /'
}

failed=0
for entry in $SOURCES; do
  name=${entry%%:*}
  src=${entry#*:}
  if ! build "$name" "$src"; then
    tail -20 "$BUILD/$name/build.log"
    echo "probe_slot: the bench did not build on $name"
    failed=1
    continue
  fi
  # Show that the watchdog can fire: its limit falls before the last symbol is due
  log="$BUILD/$name/watchdog.log"
  timeout "$LIMIT_S" "$BUILD/$name/obj/bench" +slots="$SLOTS" +watchdog_margin=-20000 > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q '^PROBE FAIL watchdog' "$log"; then
    echo "probe_slot: $name watchdog fires early (exit $status), as it must"
  else
    echo "probe_slot: $name watchdog did not fire (exit $status, see $log)"
    failed=1
  fi
  for early in 1 0; do
    for delay in $DELAYS; do
      run_case "$name" "$early" "$delay" || failed=1
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "PROBE FAIL"
  exit 1
fi
echo "PROBE PASS"

#!/usr/bin/env bash
# Four-state reset check
set -u

cd "$(dirname "$0")/../.."

BUILD=${XCHECK_BUILD:-build/xcheck}
# A level whose sources are a patched copy runs the copy's script with the
# repository's simulator command
SIMULATOR=${XCHECK_SIMULATOR:-tools/fourstate_sim.sh}
LIMIT_S=30
mkdir -p "$BUILD"

# Run the check with the given plusargs; print its log, return its verdict
run_check() {
  local name=$1
  shift
  local log="$BUILD/$name.log"
  echo "xcheck: $name ($*)"
  timeout "$LIMIT_S" $SIMULATOR "$BUILD/cache" pnc_xcheck_tb -f tb/bench.f tests/xcheck/pnc_xcheck_tb.sv \
    "$@" > "$log" 2>&1
  local status=$?
  grep -v "^checking " "$log" | sed "s/^/  /"
  if [ "$status" -eq 124 ]; then
    echo "xcheck: $name timed out after $LIMIT_S s"
    return 2
  fi
  if [ "$status" -eq 0 ] && [ "$(grep -c '^XCHECK PASS$' "$log")" -eq 1 ]; then
    return 0
  fi
  if grep -q '^XCHECK FAIL$' "$log"; then
    return 1
  fi
  echo "xcheck: $name ended without a verdict (exit $status)"
  return 2
}

failed=0

# Reset of the specification's minimum length on both ctrl_clk phases
for phase in 0 1; do
  run_check "reset8_phase$phase" +reset_cycles=8 +ctrl_phase="$phase"
  if [ $? -ne 0 ]; then
    failed=1
  fi
done

# Show that the check can fail: one cycle of reset misses every ctrl_clk edge
run_check reset1_phase1 +reset_cycles=1 +ctrl_phase=1
status=$?
if [ "$status" -eq 1 ]; then
  echo "xcheck: the one-cycle reset fails, as it must"
else
  echo "xcheck: the one-cycle reset did not fail, so the check has lost its sight"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"

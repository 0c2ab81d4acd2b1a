#!/usr/bin/env bash
# Prove mutants 6 and 25 change no output, and see each proof fail on a
# comparison where the mutation does matter.
# Each proof is a SAT proof over every value of the free input.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/mutants}
mkdir -p "$work"

# prove TOP PARAMS EXPECT: EXPECT is pass or fail
prove() {
    local top=$1 params=$2 expect=$3 log="$work/$1$2.log"
    yosys -q -l "$log" -p "read_slang rtl/pnc_pkg.sv tests/mutants/survivors.sv --top $top $params; prep -top $top; flatten; sat -prove same 1 -verify -show-inputs" \
        > /dev/null 2>&1
    local status=$?
    if grep -q "SAT proof finished - no model found: SUCCESS" "$log" && [ $status -eq 0 ]; then
        result=pass
    elif grep -q "SAT proof finished - model found: FAIL" "$log"; then
        result=fail
    else
        echo "mutants: $top$params: the proof did not finish (see $log)"
        return 1
    fi
    if [ "$result" = "$expect" ]; then
        echo "mutants: $top$params: proof $result, as expected"
        return 0
    fi
    echo "mutants: $top$params: proof $result, expected $expect"
    return 1
}

failed=0
prove survivor6 "" pass || failed=1
prove survivor6_free "" fail || failed=1
prove survivor25 "" pass || failed=1
prove survivor25 " -G BIT=15" fail || failed=1
exit $failed

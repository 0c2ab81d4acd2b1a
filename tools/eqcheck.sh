#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

# Read the arguments and the Makefile's environment
if [ $# -lt 4 ]; then
    echo "usage: $0 WORK PLACED_ODB HINTS RTL..." >&2
    exit 2
fi
work_arg=$1
placed=$(realpath "$2")
hints=$(realpath "$3")
shift 3
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done
lib_dir=$(realpath "${PNC_LIB_DIR:?PNC_LIB_DIR is not set}")
threads=${PNC_THREADS:-8}
here=$(dirname "$(realpath "$0")")

# Check the inputs
for path in "$placed" "$hints/hints.lec" "${rtl[@]}"; do
    if [ ! -f "$path" ]; then
        echo "eqcheck: missing $path" >&2
        exit 1
    fi
done

# Start a clean working folder
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input in in/.
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in"
cd "$work"

# List the Liberty files
# They match the cells that synthesis and the layout stages read: LVT and
# SLVT at SS, and the two SRAM models.
libs=()
for vt in LVT SLVT; do
    for part in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                SEQ_${vt}_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$part")
    done
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram7_256x256.lib")

# Write the placed netlist and its copy without scan_out
echo "eqcheck: writing the netlist of $placed"
EQCHECK_DB=$placed \
EQCHECK_PLACED=$work/placed.v \
EQCHECK_CANDIDATE=$work/in/pnc.v \
    laypnr -exit "$here/eqcheck.tcl" > "$work/laypnr.log" 2>&1 \
    || { tail -20 "$work/laypnr.log"; exit 1; }
grep "^eqcheck:" "$work/laypnr.log"

# Write the reference from the RTL
# scan_out is tied low in the RTL, so it leaves the reference as well.
echo "eqcheck: writing the reference from ${#rtl[@]} RTL files"
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top pnc "${lib_options[@]}" --remove-port scan_out \
    --findings in/ref.findings --threads "$threads" -o in/ref.v "${rtl[@]}" \
    > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
echo "eqcheck: reference findings by kind:"
cut -d' ' -f1 in/ref.findings | sort | uniq -c | sed 's/^/eqcheck:   /'

# Copy the synthesis hints
cp -r "$hints" in/hints

# Write the job
# Keys that eqcheck's help marks as letting something off carry their
# reason above them.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/pnc.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'pnc'"
    echo "verilog_design2_top: 'pnc'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"

    # Each power-up of the netlist must act as one of the RTL after reset.
    # Registers are free, since the clock gates that synthesis inferred
    # hold state that has no partner in the RTL.
    echo "mode: replace"
    echo "clock: ['core_clk', 'ctrl_clk']"

    # Reset with one tick of core_clk, then one of ctrl_clk
    # Both domains sample rst_n, so each clock needs its tick. rst_n is free
    # after that tick, so a longer reset, such as the specified 8 cycles, is
    # covered as well.
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 1"
    echo "settle_on: two_clocks"

    # The reference holds word-level cells
    echo "coarse_cells: true"

    # Only the functional mode is proved; the scan shift simulation covers
    # the chains.
    echo "constants: {scan_en: 0}"

    # The pulse guard is off, as two clocks are listed. Glitches on clocks
    # and resets and the paths between the clocks go unchecked here. Static
    # timing covers those paths as related clocks.
    echo "control_rule: off"

    # Every x of the reference may hold any value, and the netlist must
    # still agree. Nothing is dropped or guessed without a stop.
    echo "golden_x: free"
    echo "no_guess: true"

    # Search and budgets
    # The proof takes about 30 s at 8 threads and 1.3 GB. A faulty netlist
    # often ends as no answer at the wall budget rather than as a trace,
    # since most outputs lie thousands of cycles from reset, so the budget
    # bounds what a failure costs in CI.
    echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: 300"
    echo "budget_rss_gb: 8"

    # Record the result and any difference's waves
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "trace_vcd: difference.vcd"
} > job.yaml
echo "eqcheck: wrote $work/job.yaml"

# Prove
echo "eqcheck: proving in $work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Found difference|diagnosis|Verdict" run.log || tail -20 run.log

# Pass on exit 0 with its verdict only
# Exit 2 (no answer) fails too, since a real fault can end that way.
if [ "$status" -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" run.log; then
    echo "eqcheck: FAIL (exit $status), see $work/run.log and $work/report.json"
    exit 1
fi
echo "eqcheck: PASS"

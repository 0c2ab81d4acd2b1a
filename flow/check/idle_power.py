#!/usr/bin/env python3
# Idle over full-load standard-cell power

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Share the netlist reader, cell models and tool runs of the scan flush
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import (LAYOUT, MACRO_MODELS, MACROS, ROOT, liberty_files, read_liberty, read_netlist,
                        simulate, write_cell_models, write_netlist)

DESIGN = ROOT / "design.json"
HARNESS = ROOT / "flow" / "check" / "idle_power.sv"
POWER_SCRIPT = ROOT / "flow" / "check" / "idle_power.tcl"
SDC = ROOT / "flow" / "constraints" / "pnc_func.sdc"
RUNS = ["idle", "workload"]
RATIO_LIMIT_PCT = 15.0
UNANNOTATED_LIMIT_PCT = 5.0

# The bench's time precision is 100 fs, the simulator's tick
TICKS_PER_NS = 10000


def figures(log_path):
    """Collect the FIGURE lines of a bench log."""
    found = {}
    for line in Path(log_path).read_text().splitlines():
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def bench_passed(log_path):
    lines = [line for line in Path(log_path).read_text().splitlines() if line.strip()]
    return "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)


def activity_duration_ns(path):
    """Read the duration of a SAIF file in ns."""
    head = Path(path).read_text(errors="replace")[:4096]
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise RuntimeError(f"{path} has no TIMESCALE or DURATION")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit_ns


def bench_of(design_path):
    """The bench files and each run's plusargs from a design description."""
    design = json.loads(Path(design_path).read_text())
    files = [ROOT / name for name in design["bench"]["files"]]
    # The bench clocks core_clk at the first clock's period, as sign-off's
    # bench runs do, so that the activity has the design's clock rate
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = {}
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        match = re.match(r"^\+test=(\w+)$", words[0])
        if match:
            runs[match.group(1)] = words + [period]
    missing = [run for run in RUNS if run not in runs]
    if missing:
        raise RuntimeError(f"{design_path} has no run {', '.join(missing)}")
    return files, runs


def record_activity(run, work, files, plusargs):
    """Run the bench twice on the netlist: once for its verdict and window, once for the window's activity."""
    log = work / f"{run}.log"
    print(f"idle_power: simulating {' '.join(plusargs)}", flush=True)
    status = simulate(work, "pnc_tb", files, plusargs, log, 1800)
    if status != 0 or not bench_passed(log):
        raise RuntimeError(f"the {run} run did not pass on the netlist (status {status}), see {log}")
    window = figures(log)
    if "window_start_ns" not in window or "window_end_ns" not in window:
        raise RuntimeError(f"the {run} run printed no window, see {log}")
    start, end = window["window_start_ns"], window["window_end_ns"]
    if end <= start:
        raise RuntimeError(f"the {run} window {start} to {end} ns is empty")

    activity = work / f"{run}.saif"
    activity.unlink(missing_ok=True)
    log = work / f"{run}_activity.log"
    print(f"idle_power: recording +test={run} from {start} to {end} ns", flush=True)
    status = simulate(work, "pnc_tb", files,
                      plusargs + [f"+window_end_ns={end}", "--activity", str(activity),
                       "--activity-scope", "pnc_tb.dut", "--activity-from", str(start * TICKS_PER_NS)],
                      log, 1800)
    if status != 0 or "power: window closed" not in log.read_text() or not activity.exists():
        raise RuntimeError(f"the {run} activity run failed (status {status}), see {log}")
    duration = activity_duration_ns(activity)
    if abs(duration - (end - start)) > 1.0:
        raise RuntimeError(f"{activity} covers {duration:.1f} ns, the window {end - start} ns")
    return activity


def measure_power(activity, arguments, netlist, work, name):
    """Report standard-cell power for one activity with the layout tool."""
    environment = dict(os.environ,
                       POWER_LIB_DIR=arguments.lib_dir, POWER_KIT=arguments.kit,
                       POWER_STACK=str(Path(arguments.stack).resolve()), POWER_SDC=str(Path(arguments.sdc).resolve()),
                       POWER_DB=str(Path(arguments.db).resolve()) if arguments.db else "",
                       POWER_CLOCK_TREE="1" if arguments.clock_tree else "0",
                       POWER_NETLIST=str(netlist), POWER_SPEF=str(Path(arguments.spef).resolve()) if arguments.spef else "",
                       POWER_ACTIVITY=str(Path(activity).resolve()))
    log = work / f"{name}_power.log"
    print(f"idle_power: power of the {name} activity", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run([str(LAYOUT), str(POWER_SCRIPT)], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    result = {}
    for key in ("standard_cells_w", "macros_w", "total_w"):
        match = re.search(rf"^power: {key} (\S+)$", text, re.M)
        if match:
            result[key] = float(match.group(1))
    section = re.search(r"^power: annotation$(.*)^power: annotation end$", text, re.M | re.S)
    if status != 0 or len(result) != 3 or not section:
        raise RuntimeError(f"the power report of {name} is incomplete (status {status}), see {log}")

    # Count pins by the source of their activity
    counts = {}
    for line in section.group(1).strip().splitlines():
        match = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
        if not match:
            raise RuntimeError(f"unread line '{line}' in the annotation report, see {log}")
        counts[match.group(1)] = int(match.group(2))
    pins = sum(counts.values())
    if pins == 0:
        raise RuntimeError(f"the annotation report of {name} counts no pins, see {log}")
    result["pins"] = pins
    result["unannotated"] = counts.get("unannotated", 0)
    return result


def main():
    parser = argparse.ArgumentParser(description="Measure idle over full-load standard-cell power.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="placed layout database: netlist and estimated parasitics")
    source.add_argument("--netlist", help="final netlist, with --spef")
    parser.add_argument("--spef", help="extracted parasitics of the final netlist")
    parser.add_argument("--clock-tree", action="store_true",
                        help="the database holds its clock tree: propagate the clocks")
    parser.add_argument("--work", required=True, help="folder for the simulations and reports")
    parser.add_argument("--idle-activity", help="use this SAIF of the idle run instead of simulating")
    parser.add_argument("--workload-activity", help="use this SAIF of the workload run instead of simulating")
    parser.add_argument("--stack", default=os.environ.get("PNC_STACK", str(ROOT / "build" / "kit")))
    parser.add_argument("--design", default=str(DESIGN),
                        help="design description whose bench and runs give the activity (default: design.json)")
    parser.add_argument("--kit", default=os.environ.get("PNC_KIT", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--lib-dir", default=os.environ.get("PNC_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    parser.add_argument("--sdc", default=str(SDC), help="functional constraints, for the clock periods")
    parser.add_argument("--line-rate", nargs=2, type=int, metavar=("BENCH_CYCLES", "LINE_CYCLES"),
                        help="also estimate the ratio at a line rate: cycles a symbol on the bench and at the line")
    parser.add_argument("--idle-limit-mw", type=float,
                        help="also hold the idle power of standard cells and macros together to this limit, in mW")
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.spef:
        parser.error("--netlist needs --spef; a placed design is given by --db")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        # Write the netlist of the placed database
        if arguments.db:
            netlist = work / "pnc.v"
            print(f"idle_power: writing the netlist of {arguments.db}", flush=True)
            write_netlist(arguments.db, netlist, work / "netlist.log")
        else:
            netlist = Path(arguments.netlist).resolve()

        # Record the activity of both runs
        given = {"idle": arguments.idle_activity, "workload": arguments.workload_activity}
        activities = {}
        if all(given.values()):
            activities = {run: Path(path) for run, path in given.items()}
        else:
            cells = read_liberty(liberty_files(arguments.lib_dir))
            models = work / "cells.v"
            write_cell_models(read_netlist(netlist, MACROS, cells), cells, models)
            bench, plusargs = bench_of(arguments.design)
            files = ["--top", "pnc_power_harness"] + bench + [HARNESS, netlist, models] + MACRO_MODELS
            for run in RUNS:
                activities[run] = Path(given[run]) if given[run] else \
                    record_activity(run, work, files, plusargs[run])

        # Measure both
        power = {run: measure_power(activities[run], arguments, netlist, work, run) for run in RUNS}
    except (RuntimeError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"idle_power: {error}")
        print("IDLE POWER FAIL")
        return 1

    # Judge the annotation and the ratio
    failures = 0
    for run in RUNS:
        result = power[run]
        share = 100.0 * result["unannotated"] / result["pins"]
        print(f"idle_power: {run:8s} standard cells {1e3 * result['standard_cells_w']:8.3f} mW  "
              f"macros {1e3 * result['macros_w']:7.3f} mW  "
              f"unannotated {result['unannotated']} of {result['pins']} pins ({share:.2f}%)")
        if share > UNANNOTATED_LIMIT_PCT:
            print(f"idle_power: {run} leaves {share:.2f}% of pins unannotated, limit {UNANNOTATED_LIMIT_PCT}%")
            failures += 1
    full_load = power["workload"]["standard_cells_w"]
    if full_load <= 0.0:
        print("idle_power: the workload's standard-cell power is not positive")
        print("IDLE POWER FAIL")
        return 1
    ratio = 100.0 * power["idle"]["standard_cells_w"] / full_load
    print(f"idle_power: idle over full load {ratio:.2f}% (limit {RATIO_LIMIT_PCT:.0f}%)")

    # Estimate the ratio at the line rate
    # The bench feeds a symbol every BENCH_CYCLES; at the line rate one comes
    # every LINE_CYCLES. The power above idle follows the symbol rate, so the
    # full load at the line rate is idle plus that share of the bench's excess.
    if arguments.line_rate:
        bench_cycles, line_cycles = arguments.line_rate
        if not 0 < bench_cycles <= line_cycles:
            print(f"idle_power: the line rate's {line_cycles} cycles a symbol must be at least the bench's "
                  f"{bench_cycles}")
            print("IDLE POWER FAIL")
            return 1
        idle = power["idle"]["standard_cells_w"]
        line_load = idle + (full_load - idle) * bench_cycles / line_cycles
        line_ratio = 100.0 * idle / line_load
        print(f"idle_power: estimate at the line rate ({line_cycles} cycles a symbol against the bench's "
              f"{bench_cycles}): full load {1e3 * line_load:.3f} mW, idle over full load {line_ratio:.2f}% "
              f"(limit {RATIO_LIMIT_PCT:.0f}%)")
        if line_ratio > RATIO_LIMIT_PCT:
            failures += 1
    # Judge the idle power of the whole block against a level's target
    # The standard cells and the macros count together, since gating the
    # macros' clocks is what brings the idle power down.
    if arguments.idle_limit_mw is not None:
        idle_total = 1e3 * (power["idle"]["standard_cells_w"] + power["idle"]["macros_w"])
        print(f"idle_power: idle power of standard cells and macros {idle_total:.3f} mW "
              f"(limit {arguments.idle_limit_mw:.2f} mW)")
        if idle_total > arguments.idle_limit_mw:
            failures += 1
    if arguments.db and not arguments.clock_tree:
        print("idle_power: note: a placed design has no clock tree yet, so its clocks are ideal and the nets "
              "that the clock ports drive count no switching power")
    if ratio > RATIO_LIMIT_PCT:
        failures += 1

    if failures:
        print("IDLE POWER FAIL")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Workload windows for the activity dumps"""

import argparse
import os
import re
import sys

CLOCK_NS = 7.35

# Markers in the testbench log that open and close each window
# Progress lines carry the time in ps, and the full-load figures in ns.
PROGRESS_MARKERS = {
    "idle": ("idle: no tune_load and no event may appear", "detects expected"),
    "tracking": ("window 2: every tune_load and detect checked", "end of the tracking power window"),
}
FIGURE_MARKERS = {
    "workload": ("full_load_start_ns", "full_load_end_ns"),
}

PROGRESS = re.compile(r"^\[cycle (\d+), (\d+)\] \w+: (.*)$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    sys.exit(1)


def read_window(log, workload):
    """Return (from_ns, to_ns) of the workload window in a testbench log."""
    progress = []
    figures = {}
    passed = False
    with open(log, errors="replace") as lines:
        for line in lines:
            line = line.rstrip("\n")
            match = PROGRESS.match(line)
            if match:
                cycle, time_ps, text = int(match[1]), int(match[2]), match[3]
                time_ns = time_ps / 1000.0

                # Check that the printed time is in ps
                if cycle > 1000 and abs(time_ns - cycle * CLOCK_NS) > 0.02 * cycle * CLOCK_NS:
                    fail(f"{log}: cycle {cycle} at {time_ns} ns does not fit a {CLOCK_NS} ns clock")
                progress.append((time_ns, text))
            match = FIGURE.match(line)
            if match:
                figures[match[1]] = float(match[2])
            if line == "BENCH PASS":
                passed = True

    if workload in PROGRESS_MARKERS:
        start_text, end_text = PROGRESS_MARKERS[workload]
        starts = [time for time, text in progress if start_text in text]
        if not starts:
            fail(f"{log}: no line '{start_text}'")
        ends = [time for time, text in progress if end_text in text and time > starts[0]]
        if not ends:
            fail(f"{log}: no line '{end_text}' after the window opens")
        window = (starts[0], ends[0])
    elif workload in FIGURE_MARKERS:
        start_name, end_name = FIGURE_MARKERS[workload]
        for name in (start_name, end_name):
            if name not in figures:
                fail(f"{log}: no FIGURE {name}")
        window = (figures[start_name], figures[end_name])
    else:
        fail(f"unknown workload {workload}")

    if window[1] - window[0] < 100 * CLOCK_NS:
        fail(f"{log}: the {workload} window {window[0]} to {window[1]} ns is shorter than 100 cycles")
    return window, passed


def command_window(args):
    (start, end), passed = read_window(args.log, args.workload)
    if not passed:
        fail(f"{args.log}: the run did not end with BENCH PASS")
    print(f"{start:.3f} {end:.3f}")


def command_check(args):
    """Hold a netlist run to the window that the RTL run gave."""
    with open(args.window) as text:
        start, end = (float(value) for value in text.read().split())
    (gate_start, gate_end), passed = read_window(args.log, args.workload)
    if abs(gate_start - start) > CLOCK_NS or abs(gate_end - end) > CLOCK_NS:
        fail(f"{args.log}: window {gate_start} to {gate_end} ns, but the RTL run gave {start} to {end} ns")
    if not passed:
        fail(f"{args.log}: the netlist run did not end with BENCH PASS, so its activity is not the workload's")
    print(f"{args.workload}: the netlist run keeps the window {start:.1f} to {end:.1f} ns and passes")


def command_cut(args):
    """Truncate a dump in place at the end of the window.

    The dump starts at the opening of the window, so only its tail goes.
    A last timestamp at the window's end makes the reader count the values
    held until then.
    """
    with open(args.window) as text:
        start, end = (float(value) for value in text.read().split())
    with open(args.vcd, "rb") as dump:
        header = dump.read(1 << 20)
    match = re.search(rb"\$timescale\s+1\s*(ps|ns)\s+\$end", header)
    if not match:
        fail(f"{args.vcd}: no timescale of 1 ps or 1 ns")
    scale = 1000.0 if match[1] == b"ps" else 1.0
    end_tick = int(round(end * scale))
    start_tick = int(round(start * scale))

    first = None
    cut_at = None
    offset = 0
    tail = b""
    with open(args.vcd, "rb") as dump:
        while cut_at is None:
            chunk = dump.read(64 << 20)
            if not chunk:
                break
            data = tail + chunk
            base = offset - len(tail)
            position = 0
            while True:
                found = data.find(b"\n#", position)
                if found < 0:
                    break
                line_end = data.find(b"\n", found + 1)
                if line_end < 0:
                    break
                tick = int(data[found + 2:line_end])
                if first is None:
                    first = tick
                if tick > end_tick:
                    cut_at = base + found + 1
                    break
                position = line_end
            offset += len(chunk)
            tail = data[position:] if cut_at is None else b""

    if first is None:
        fail(f"{args.vcd}: no timestamp")
    if abs(first - start_tick) > CLOCK_NS * scale:
        fail(f"{args.vcd}: the dump starts at {first / scale} ns, not at the window's {start} ns")
    if cut_at is None:
        fail(f"{args.vcd}: the dump ends before the window's end at {end} ns")
    os.truncate(args.vcd, cut_at)
    with open(args.vcd, "ab") as dump:
        dump.write(b"#%d\n" % end_tick)
    size = os.path.getsize(args.vcd) / 1e6
    print(f"{args.vcd}: {first / scale:.1f} to {end:.1f} ns kept, {size:.0f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="print the window of a workload")
    window.add_argument("log")
    window.add_argument("workload")
    window.set_defaults(run=command_window)

    check = commands.add_parser("check", help="compare a netlist run with the window")
    check.add_argument("log")
    check.add_argument("workload")
    check.add_argument("window")
    check.set_defaults(run=command_check)

    cut = commands.add_parser("cut", help="cut a dump at the end of the window")
    cut.add_argument("vcd")
    cut.add_argument("window")
    cut.set_defaults(run=command_cut)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Memory BIST on the final netlist"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHECK = "bist_netlist"
HERE = Path(__file__).resolve().parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SLICES = 4

# SRAMs of a slice in BIST_FAIL order, found in the netlist by macro
MEMORIES = [
    ("piconet_table", "RM_IHPSG13_1P_256x64_c2_bm_bist", 64),
    ("hit_log", "RM_IHPSG13_1P_256x48_c2_bm_bist", 48),
    ("hypothesis_store", "RM_IHPSG13_1P_256x32_c2_bm_bist", 32),
]
BEHAVIOURAL = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
BEHAVIOURAL_INSTANCE = "i_SRAM_1P_behavioral_bm_bist"
WORDS = 256

# Flops and latches get this delay on Q. The kit's models have none, so a flop
# behind a clock gate or a tree buffer could take the new value of a flop on
# the ungated clock in the same time step.
Q_DELAY_NS = 0.01

SRAM_LINE = re.compile(r"^SRAM (\d+) slice=(\d+) memory=(\w+) result=(PASS|FAIL)$")
MEMORY_LINE = re.compile(r"^MEMORY (\d+) nonzero_words=(\d+)$")
IGNORED = re.compile(r"sorry: ifnone with an edge-sensitive path")


class CheckFailure(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path, what):
    if not path or not Path(path).is_file():
        raise CheckFailure(f"{what} {path} is missing")
    return Path(path)


def run_tool(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckFailure(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = [line for line in Path(log).read_text(errors="replace").splitlines() if not IGNORED.search(line)]
        raise CheckFailure(f"{command[0]} exited with {result.returncode}: {' | '.join(tail[-3:])}")
    return time.monotonic() - start


def instances(netlist, cell):
    """Names of the instances of one cell or module in a netlist, as written there."""
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+(\\\S+|\w+)\s*\(", re.M)
    return pattern.findall(Path(netlist).read_text(errors="replace"))


def prepare_models(work):
    """Copy the kit's cell models into the build folder with a delay on every Q."""
    cells = need(CELL_DIR / "sg13g2_stdcell.v", "cell models")
    primitives = need(CELL_DIR / "sg13g2_udp.v", "cell primitives")
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({Q_DELAY_NS}) (\2, ",
                          cells.read_text(), flags=re.M)
    if count == 0:
        raise CheckFailure(f"no flop or latch output found in {cells}")
    (models / "sg13g2_stdcell.v").write_text(text)
    shutil.copy(primitives, models / "sg13g2_udp.v")
    say(f"Copied the kit's cell models with {Q_DELAY_NS} ns on {count} flop and latch outputs")
    srams = [need(SRAM_DIR / f"{macro}.v", "SRAM model") for _, macro, _ in MEMORIES]
    srams.append(need(SRAM_DIR / BEHAVIOURAL, "SRAM model"))
    return [models / "sg13g2_stdcell.v", models / "sg13g2_udp.v"] + srams


def find_macros(slice_netlist, top_netlist):
    """Map every SRAM to its hierarchical path by slice instance and macro type."""
    slices = instances(top_netlist, "htr_slice")
    names = [f"u_slice{index}" for index in range(SLICES)]
    if sorted(slices) != names:
        raise CheckFailure(f"the top netlist holds slices {', '.join(slices) or 'none'}, expected {', '.join(names)}")
    paths = {}
    for memory, macro, width in MEMORIES:
        found = instances(slice_netlist, macro)
        if len(found) != 1:
            raise CheckFailure(f"the slice netlist holds {len(found)} instances of {macro}, expected 1")
        instance = found[0]
        if instance.startswith("\\"):
            instance += " "
        paths[memory] = (instance, width)
    return paths


def write_fault(fault, paths, folder):
    """Write the stuck cell into the bench, or nothing for a fault-free run."""
    target = folder / "bist_fault.svh"
    if fault is None:
        target.write_text("// no fault\n")
        return None
    instance, width = paths[fault["memory"]]
    if not 0 <= fault["slice"] < SLICES or not 0 <= fault["word"] < WORDS or not 0 <= fault["bit"] < width:
        raise CheckFailure(f"fault {fault} lies outside the SRAMs")
    array = (f"dut.u_slice{fault['slice']}.{instance}.{BEHAVIOURAL_INSTANCE}.memory")
    clock = f"dut.u_slice{fault['slice']}.{instance}.{BEHAVIOURAL_INSTANCE}.CLK_MUX"
    value = fault["stuck"]

    # Restore the stuck value after every clock edge of the macro, so that a
    # write of the other value never reaches the next read.
    target.write_text(
        f"always @(posedge {clock}) begin\n"
        f"  #0.5;\n"
        f"  {array}[{fault['word']}][{fault['bit']}] = 1'b{value};\n"
        f"end\n")
    return (f"slice {fault['slice']} {fault['memory']} word {fault['word']} bit {fault['bit']} "
            f"stuck at {value}")


def write_memory_check(paths, folder):
    """Write the task that counts the words left nonzero in every SRAM after BIST."""
    lines = ["task automatic check_memories();", "  int nonzero;"]
    for slice_index in range(SLICES):
        for position, (memory, _, _) in enumerate(MEMORIES):
            instance, _ = paths[memory]
            array = f"dut.u_slice{slice_index}.{instance}.{BEHAVIOURAL_INSTANCE}.memory"
            lines += [
                "  nonzero = 0;",
                f"  for (int word = 0; word < {WORDS}; word++) begin",
                f"    if ({array}[word] !== '0) begin",
                "      nonzero++;",
                "    end",
                "  end",
                f'  $display("MEMORY {3 * slice_index + position} nonzero_words=%0d", nonzero);',
            ]
    lines.append("endtask")
    (folder / "bist_memories.svh").write_text("\n".join(lines) + "\n")


def simulate(netlists, models, work, timeout):
    bench = need(HERE / "bist_netlist_tb.sv", "bench")
    say(f"Compiling the bench on {', '.join(str(netlist) for netlist in netlists)}")
    image = work / "bench.vvp"
    seconds = run_tool(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bist_netlist_tb", "-I", work, "-o", image, bench]
        + list(netlists) + models,
        work / "compile.log", timeout)
    say(f"Compiled in {seconds:.1f} s")

    say("Simulating reset, the BIST start and the March C- run")
    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except FileNotFoundError:
            raise CheckFailure("vvp is not installed")
        try:
            for line in process.stdout:
                stream.write(line)
                if not IGNORED.search(line):
                    say(f"  {line.rstrip()}")
                if time.monotonic() - start > timeout:
                    process.kill()
                    raise CheckFailure(f"vvp timed out after {timeout} s, see {log}")
        finally:
            process.wait()
    run_seconds = time.monotonic() - start
    if process.returncode != 0:
        raise CheckFailure(f"vvp exited with {process.returncode}, see {log}")
    say(f"Simulated in {run_seconds:.1f} s")
    return log, seconds, run_seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--fault", help="JSON file naming one stuck SRAM cell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("summary.txt", "report.txt"):
        (work / name).unlink(missing_ok=True)
    report = ["Memory BIST on the final netlists", ""]
    failures = []
    results = {}
    cannot_run = False
    figures = {}
    try:
        netlists = [need(args.top_netlist, "top netlist"), need(args.slice_netlist, "slice netlist")]
        fault = json.loads(need(args.fault, "fault description").read_text()) if args.fault else None
        paths = find_macros(args.slice_netlist, args.top_netlist)
        described = write_fault(fault, paths, work)
        write_memory_check(paths, work)
        models = prepare_models(work)
        report += [
            f"Netlists: {args.top_netlist}, {args.slice_netlist} (four instances)",
            f"Cells: {CELL_DIR / 'sg13g2_stdcell.v'}, Q delayed by {Q_DELAY_NS} ns",
            f"SRAMs: {SRAM_DIR}, FUNCTIONAL",
            "Simulator: Icarus Verilog, every flop and SRAM word starting at X",
            "Start: write of 1 to BIST_CTRL through the register port, STATUS polled to BIST done",
            "Contents: every word of every SRAM model read after BIST, which must leave it 0",
            f"Fault: {described or 'none'}",
            "",
        ]
        say(f"Fault: {described or 'none'}")
        log, compile_seconds, run_seconds = simulate(netlists, models, work, args.timeout)

        done = False
        cleared = {}
        for line in log.read_text(errors="replace").splitlines():
            match = SRAM_LINE.match(line)
            contents = MEMORY_LINE.match(line)
            if match:
                results[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
            elif contents:
                cleared[int(contents.group(1))] = int(contents.group(2))
            elif line.startswith("ERROR"):
                failures.append(f"bench: {line[6:]}")
            elif line.startswith("BIST_CYCLES"):
                figures["cycles"] = line.split()[1]
            elif line.startswith("BIST_FAIL"):
                figures["fail"] = line.split()[1]
            elif line.startswith("BENCH DONE"):
                done = True
        if not done:
            raise CheckFailure(f"the bench did not finish, see {log}")
        if sorted(results) != list(range(3 * SLICES)) or sorted(cleared) != list(range(3 * SLICES)):
            raise CheckFailure(f"the bench reported {len(results)} SRAM results and {len(cleared)} SRAM contents, "
                               f"expected {3 * SLICES} of each")
        report.append(f"Compile {compile_seconds:.1f} s, simulation {run_seconds:.1f} s, "
                      f"BIST done {figures.get('cycles', '-')} core cycles after the start write")
        report.append(f"BIST_FAIL {figures.get('fail', '-')}")
        report += ["", "SRAM Slice Memory            Result  Words left nonzero"]
        for sram, (slice_index, memory, result) in sorted(results.items()):
            report.append(f"SRAM {sram:>2} slice {slice_index} {memory:<17} {result:<7} {cleared[sram]}")
            if result == "FAIL":
                failures.append(f"slice {slice_index} {memory} (BIST_FAIL bit {sram}) failed March C-")
            if cleared[sram]:
                failures.append(f"slice {slice_index} {memory}: {cleared[sram]} words not cleared by BIST")
    except CheckFailure as error:
        failures.append(f"cannot run: {error}")
        cannot_run = True
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
        cannot_run = True

    failing = [str(sram) for sram, (_, _, result) in sorted(results.items()) if result == "FAIL"]
    report.append("")
    report.append(f"SRAMs failing: {' '.join(failing) if failing else 'none'}")
    report.append("Failures:" if failures else "Every SRAM passed March C-.")
    report += [f"  {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    report.append(f"{verdict} {CHECK}")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    figure = "cannot_run=1 count" if cannot_run else f"failing_srams={len(failing)} count"
    (work / "summary.txt").write_text(f"{verdict} {CHECK} {figure} limit=0\n")
    for failure in failures:
        say(f"FAIL {failure}")
    say((work / "summary.txt").read_text().strip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

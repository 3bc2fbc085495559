#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[1]
sys.path.insert(0, str(REPOSITORY / "scripts" / "own"))
sys.dont_write_bytecode = True

import scan_chains  # noqa: E402

CHECK = "scan_shift"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SYNCHRONIZERS = ["u_request_sync", "u_ack_sync", "u_core_reset_sync", "u_host_reset_sync", "u_slice_reset_sync"]

# Inputs held during shift
# Both clocks take the shift clock and every other input is 0. Each capture
# pulses one clock with scan_en low, holds the other and drives the other
# inputs with a random word. The clk capture follows the first shift run and
# the hclk capture the second.
CLOCKS = {"clk": "core_clock", "hclk": "host_clock"}
HELD = {"rst_n": 1, "hrst_n": 1, "test_mode": 1}
ENABLE = {"scan_en": "scan_enable"}
SEEDS = [1, 2]
CAPTURE_SEEDS = {"clk": 3, "hclk": 4}

UNLOAD_LINE = re.compile(r"^UNLOAD (\d+) ([01]+)$")
CAPTURED_LINE = re.compile(r"^CAPTURED (\d+) ([01xz])$")
CHAIN_LINE = re.compile(
    r"^CHAIN (\d+) traced=(-?\d+) simulated=(-?\d+) inverted=(\d) random_checked=(\d+) random_mismatches=(\d+) "
    r"flush_checked=(\d+) flush_mismatches=(\d+) first_mismatch_cycle=(-?\d+)$")


class CheckFailure(Exception):
    pass


def say(text):
    print(text, flush=True)


def need(path, what):
    if not Path(path).is_file():
        raise CheckFailure(f"{what} {path} is missing")
    return Path(path)


def level_settings(args):
    """Chains and their expected clocks and owners, as the specification gives them."""
    levels = []
    if args.case:
        case = Path(args.case)
        setting = json.loads(need(case / "case.json", "case description").read_text())
        setting["netlists"] = [str(case / name) for name in setting["netlists"]]
        setting["reference"] = [str(case / name) for name in setting.get("reference", [])]
        setting.setdefault("name", case.name)
        setting.setdefault("expect", {})
        setting["expect"] = {int(chain): rule for chain, rule in setting["expect"].items()}
        return [setting]
    if "slice" in args.levels:
        levels.append({"name": "slice", "top": "htr_slice", "netlists": [args.slice_netlist], "chains": 3,
                       "reference": [args.slice_reference],
                       "expect": {chain: {"clock": "clk"} for chain in range(3)}})
    if "top" in args.levels:
        expect = {chain: {"clock": "clk", "owner": f"u_slice{chain // 3}"} for chain in range(12)}
        expect[12] = {"clock": "clk", "owner": ""}
        expect[13] = {"clock": "clk", "owner": ""}
        expect[14] = {"clock": "hclk", "owner": ""}
        levels.append({"name": "top", "top": "htr_top", "netlists": [args.top_netlist, args.slice_netlist],
                       "reference": [args.top_reference, args.slice_reference],
                       "chains": 15, "expect": expect})
    return levels


def libraries():
    paths = [need(CELL_LIBERTY, "cell Liberty")]
    paths += [need(SRAM_LIBERTY / f"{sram}_slow_1p08V_125C.lib", "SRAM Liberty") for sram in SRAMS]
    return paths


def trace(setting):
    """Trace the chains and hold each one to its expected clock and owner."""
    say(f"Reading {', '.join(setting['netlists'])}")
    start = time.monotonic()
    try:
        design = scan_chains.read_design(setting["netlists"], libraries(), setting["top"])
    except (scan_chains.NetlistError, OSError, ValueError) as error:
        raise CheckFailure(f"cannot read the netlist: {error}")
    results, off_chain, groups, _ = scan_chains.trace_chains(
        design, setting["chains"], synchronizers=SYNCHRONIZERS)
    say(f"Traced {len(results)} chains over {len(design.cells)} cells in {time.monotonic() - start:.1f} s")

    for result in results:
        rule = setting["expect"].get(result["chain"], {})
        domains = [domain for domain, _ in result["domains"]]
        if "clock" in rule and domains and domains != [rule["clock"]]:
            result["errors"].append(f"is on {', '.join(domains)}, expected {rule['clock']}")
        if "owner" in rule and result["flops"]:
            owner = rule["owner"]
            strangers = [path for path in result["flops"]
                         if (owner and not path.startswith(owner + "/"))
                         or (not owner and path.startswith("u_slice"))]
            if strangers:
                where = f"outside {owner}" if owner else "inside a slice"
                result["errors"].append(f"has {len(strangers)} flops {where}, first {strangers[0]}")
    problems = []
    if off_chain:
        problems.append(f"{len(off_chain)} flops on no chain, first {off_chain[0]}")
    for cell, count in sorted(design.missing.items()):
        problems.append(f"{count} instances of {cell}, which no Liberty file describes")
    return design, results, off_chain, groups, problems


def functional_inputs(top):
    """The inputs that the capture drives with its random word, and their bit offsets."""
    inputs = []
    offset = 0
    for port in top.ports:
        if top.directions.get(port) != "input" or port in CLOCKS or port in HELD or port in ENABLE:
            continue
        if port == "scan_in":
            continue
        msb, lsb = top.ranges.get(port, (0, 0))
        width = abs(msb - lsb) + 1
        inputs.append((port, width, offset))
        offset += width
    return inputs, offset


def write_includes(design, results, folder):
    """Write the chain parameters and the instance of the netlist under test."""
    chains = len(results)
    lengths = [result["length"] for result in results]
    inversion = "".join(str(result["inverted"]) for result in reversed(results))
    longest = max(lengths + [1])
    inputs, width = functional_inputs(design.top)
    (folder / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {chains};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam logic [CHAINS-1:0] INVERT = {chains}'b{inversion};\n"
        f"localparam int FUNCTIONAL_WIDTH = {max(width, 1)};\n")
    offsets = {port: (width, offset) for port, width, offset in inputs}

    top = design.top
    lines = []
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        msb, lsb = top.ranges.get(port, (0, 0))
        width = abs(msb - lsb) + 1
        if port in ("scan_in", "scan_out"):
            wire = f"dut_{port}"
            lines.append(f"wire [{width - 1}:0] {wire};")
            for bit in range(min(width, chains)):
                if port == "scan_in":
                    lines.append(f"assign {wire}[{bit}] = scan_in[{bit}];")
                else:
                    lines.append(f"assign scan_out[{bit}] = {wire}[{bit}];")
            if port == "scan_in" and width > chains:
                lines.append(f"assign {wire}[{width - 1}:{chains}] = '0;")
            connections.append(f".{port}({wire})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in CLOCKS:
            connections.append(f".{port}({CLOCKS[port]})")
        elif port in HELD:
            connections.append(f".{port}({width}'d{HELD[port]})")
        elif port in ENABLE:
            connections.append(f".{port}({ENABLE[port]})")
        elif port in offsets:
            connections.append(f".{port}(functional_inputs[{offsets[port][1] + width - 1}:{offsets[port][1]}])")
        else:
            connections.append(f".{port}({width}'d0)")
    outputs = len(scan_chains.port_bits(top, "scan_out")) if "scan_out" in top.directions else 0
    for bit in range(outputs, chains):
        lines.append(f"assign scan_out[{bit}] = 1'b0;")
    lines.append(f"{top.name} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    (folder / "scan_dut.svh").write_text("\n".join(lines) + "\n")


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckFailure(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-3:]
        raise CheckFailure(f"{Path(str(command[0])).name} exited with {result.returncode}: {' | '.join(tail)}")
    return time.monotonic() - start


def cell_models(work, timeout):
    """Write Verilog models of the kit's cells from its Liberty view."""
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    target = models / "sg13g2_cells.v"
    liberty = need(CELL_LIBERTY, "cell Liberty")
    say(f"Writing cell models from {liberty}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {target}"],
        models / "yosys.log", timeout)
    return [target, need(HERE / "sg13g2_clock_gates.v", "clock gate models")]


def simulate(setting, design, results, models, work, threads, timeout):
    folder = work / setting["name"]
    folder.mkdir(parents=True, exist_ok=True)
    write_includes(design, results, folder)
    srams = []
    if any(cell.startswith("RM_IHPSG13") for cell, _, _ in design.cells):
        srams = [need(SRAM_MODELS / f"{sram}.v", "SRAM model") for sram in SRAMS]
        srams.append(need(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model"))

    # Keep each hardened block one module, so that Verilator optimizes it once for all its instances
    uses = Counter(cell for cell, _ in design.instances_of_modules)
    blocks = sorted(cell for cell, count in uses.items() if count > 1)
    config = folder / "blocks.vlt"
    config.write_text("`verilator_config\n" + "".join(f'no_inline -module "{block}"\n' for block in blocks))

    say(f"Building the {setting['name']} bench with Verilator")
    build = folder / "obj"
    seconds = run(
        ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-CFLAGS", "-O1",
         f"+incdir+{folder}", "-Mdir", build, config, HERE / "scan_shift_tb.sv"]
        + [Path(name) for name in setting["netlists"]] + models + srams,
        folder / "build.log", timeout)
    say(f"Built in {seconds:.0f} s")

    runs = []
    unloaded = {}
    captures = dict(zip(SEEDS, capture_clocks(design)))
    for seed in SEEDS:
        log = folder / f"shift_seed{seed}.log"
        command = [build / "Vscan_shift_tb", f"+seed={seed}", f"+verilator+seed+{seed + 10}",
                   "+verilator+rand+reset+2"]
        clock = captures.get(seed)
        if clock:
            say(f"Shifting with seed {seed} and random flop contents, then capturing on {clock}")
            load, inputs = write_capture_pattern(design, results, folder, clock)
            command += [f"+capture_load={load}", f"+capture_inputs={inputs}", f"+capture_clock={clock}"]
            unloaded[clock] = {}
        else:
            say(f"Shifting with seed {seed} and random flop contents")
        seconds = run(command, log, timeout)
        chains = {}
        done = False
        for line in log.read_text(errors="replace").splitlines():
            capture = UNLOAD_LINE.match(line)
            if capture and clock:
                unloaded[clock][int(capture.group(1))] = capture.group(2)
                continue
            match = CHAIN_LINE.match(line)
            if match:
                values = [int(value) for value in match.groups()]
                chains[values[0]] = dict(zip(
                    ["chain", "traced", "simulated", "inverted", "random_checked", "random_mismatches",
                     "flush_checked", "flush_mismatches", "first_mismatch"], values))
            elif line.startswith("BENCH DONE"):
                done = True
                cycles = int(line.split("cycles=")[1])
        if not done:
            raise CheckFailure(f"the bench did not finish, see {log}")
        say(f"Shifted {cycles} cycles in {seconds:.1f} s")
        runs.append({"seed": seed, "seconds": seconds, "cycles": cycles, "chains": chains})
    for clock, chains in unloaded.items():
        if sorted(chains) != list(range(len(results))):
            raise CheckFailure(f"the capture on {clock} unloaded {len(chains)} of {len(results)} chains")
    return runs, unloaded


def capture_clocks(design):
    return [clock for clock in CLOCKS if design.top.directions.get(clock) == "input"]


def write_capture_pattern(design, results, folder, clock):
    """Write the random load and input word of a capture, one line per shift cycle."""
    generator = random.Random(CAPTURE_SEEDS[clock])
    chains = len(results)
    longest = max([result["length"] for result in results] + [1])
    _, width = functional_inputs(design.top)
    load = folder / f"capture_{clock}_load.mem"
    inputs = folder / f"capture_{clock}_inputs.mem"
    load.write_text("".join("".join(str(generator.getrandbits(1)) for _ in range(chains)) + "\n"
                            for _ in range(longest)))
    inputs.write_text("".join(str(generator.getrandbits(1)) for _ in range(max(width, 1))) + "\n")
    return load, inputs


def loaded_values(results, load_file):
    """The state of every chain flop after the load, by chain and position."""
    lines = load_file.read_text().split()
    longest = len(lines)
    chains = len(results)
    values = []
    for result in results:
        chain = result["chain"]
        column = chains - 1 - chain
        values.append([int(lines[longest - 1 - position][column]) ^ result["inverted"] ^ parity
                       for position, parity in enumerate(result["to_output"])])
    return values


def escaped(segment):
    return segment if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", segment) else "\\" + segment + " "


def gate_test_enables(reference):
    """Clock gates whose SCE synthesis left on a tie-low cell, which scan insertion moves to test_mode."""
    tied = []
    for index, (cell, path, pins) in enumerate(reference.cells):
        if reference.kind(index) != "clock_gate":
            continue
        found = reference.driver(reference.pin(index, "SCE"))
        if found and found[0] == "cell" and reference.kind(found[1]) == "tie0":
            tied.append(path)
    return tied


def write_reference_gates(path):
    """Write the clock gate models with a flag that stands for SCE moved to test_mode."""
    text = need(HERE / "sg13g2_clock_gates.v", "clock gate models").read_text()
    changed = text.replace("  reg enable;\n\n  always_latch begin\n    if (!CLK) begin\n      enable = GATE | SCE;",
                           "  reg enable;\n  reg scan_inserted = 1'b0;\n\n  always_latch begin\n    if (!CLK) begin\n"
                           "      enable = GATE | SCE | scan_inserted;")
    if changed == text:
        raise CheckFailure("cannot find the enable latch of sg13g2_slgcp_1 in sg13g2_clock_gates.v")
    path.write_text(changed.replace("// Clock gate cells for Verilator",
                                    "// Clock gate cells for the capture reference"))


def reference_capture(setting, design, results, loaded, inputs_file, clock, models, work, timeout):
    """Apply the loaded state and the capture to the reference netlist in Icarus, by flop name."""
    folder = work / setting["name"]
    say(f"Reading the reference {', '.join(setting['reference'])}")
    try:
        reference = scan_chains.read_design(setting["reference"], libraries(), setting["top"])
    except (scan_chains.NetlistError, OSError, ValueError) as error:
        raise CheckFailure(f"cannot read the reference netlist: {error}")
    flops = {path: index for index, (_, path, _) in enumerate(reference.cells)
             if reference.kind(index) in ("flop", "scan_flop")}
    registers = model_registers(models[0])

    # Deposit every chain flop's loaded value into its namesake
    deposits = []
    reads = []
    missing = []
    for result, values in zip(results, loaded):
        for position, (path, value) in enumerate(zip(result["flops"], values)):
            index = flops.get(path)
            if index is None:
                missing.append(path)
                continue
            cell = reference.cells[index][0]
            if "IQ" not in registers.get(cell, []):
                raise CheckFailure(f"the model of {cell} has no state register IQ")
            name = "dut." + ".".join(escaped(segment) for segment in reference.hierarchy[path])
            deposits += [f"    {name}.{register} = 1'b{value};" for register in registers[cell]]
            reads.append(f'    $display("CAPTURED {len(reads)} %b", {name}.IQ);')
            result.setdefault("reference_index", {})[position] = len(reads) - 1

    # Open the inferred clock gates in test mode, as scan insertion does
    gates = gate_test_enables(reference)
    test_enables = [f"    dut.{'.'.join(escaped(segment) for segment in reference.hierarchy[path])}"
                    f".scan_inserted = 1'b1;" for path in gates]

    # Connect the reference top as the final one was connected at the capture
    top = reference.top
    inputs, width = functional_inputs(design.top)
    offsets = {name: offset for name, _, offset in inputs}
    word = inputs_file.read_text().split()[0]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        msb, lsb = top.ranges.get(port, (0, 0))
        bits = abs(msb - lsb) + 1
        if direction != "input":
            connections.append(f".{port}()")
        elif port == clock:
            connections.append(f".{port}(capture_clock)")
        elif port in HELD:
            connections.append(f".{port}({bits}'d{HELD[port]})")
        elif port in offsets:
            connections.append(f".{port}(functional_inputs[{offsets[port] + bits - 1}:{offsets[port]}])")
        else:
            connections.append(f".{port}({bits}'d0)")
    absent = [name for name in offsets if name not in top.directions]
    if absent:
        raise CheckFailure(f"the reference top lacks the inputs {', '.join(absent)}")
    bench = folder / f"capture_{clock}_reference_tb.sv"
    bench.write_text("\n".join([
        "// Capture on the reference netlist",
        "`timescale 1ns/1ps",
        "module capture_reference_tb;",
        "  logic capture_clock = 1'b0;",
        f"  logic [{max(width, 1) - 1}:0] functional_inputs = {max(width, 1)}'b{word};",
        f"  {top.name} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "  initial begin",
        *test_enables,
        "    #1;",
        *deposits,
        "    #10 capture_clock = 1'b1;",
        "    #10;",
        *reads,
        '    $display("BENCH DONE");',
        "    $finish;",
        "  end",
        "endmodule",
        ""]))
    say(f"Deposited {len(reads)} flops of the reference, {len(missing)} without a namesake, "
        f"and moved {len(gates)} inferred clock gates' SCE to test_mode")

    say(f"Compiling the reference capture on {clock} with Icarus")
    image = folder / f"capture_{clock}_reference.vvp"
    stubs = folder / "sram_unknown.v"
    write_sram_stubs(stubs)
    gate_models = folder / "reference_clock_gates.v"
    write_reference_gates(gate_models)
    seconds = run(["iverilog", "-g2012", "-s", "capture_reference_tb", "-o", image, bench]
                  + [Path(name) for name in setting["reference"]] + [models[0], gate_models, stubs],
                  folder / f"capture_{clock}_reference_compile.log", timeout)
    say(f"Compiled in {seconds:.0f} s")
    log = folder / f"capture_{clock}_reference.log"
    seconds = run(["vvp", "-n", image], log, timeout)
    captured = {}
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = CAPTURED_LINE.match(line)
        if match:
            captured[int(match.group(1))] = match.group(2)
        elif line.startswith("BENCH DONE"):
            done = True
    if not done or len(captured) != len(reads):
        raise CheckFailure(f"the reference capture did not finish, see {log}")
    say(f"Captured the reference in {seconds:.1f} s")
    return captured, missing


def model_registers(path):
    """The registers of every cell model, which together hold a flop's state."""
    registers = {}
    module = None
    for line in Path(path).read_text(errors="replace").splitlines():
        found = re.match(r"^module (\w+)", line)
        if found:
            module = found.group(1)
            registers[module] = []
        declared = re.match(r"^\s*reg\s+(\w+);", line)
        if declared and module:
            registers[module].append(declared.group(1))
    return registers


def write_sram_stubs(path):
    """Write the SRAMs as black boxes whose outputs are unknown."""
    text = ["// SRAMs with unknown outputs"]
    for sram in SRAMS:
        width = int(re.search(r"x(\d+)_", sram).group(1))
        text += [
            f"module {sram} (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM, A_BIST_CLK, A_BIST_EN,",
            "    A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);",
            "  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;",
            "  input [7:0] A_ADDR, A_BIST_ADDR;",
            f"  input [{width - 1}:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;",
            f"  output [{width - 1}:0] A_DOUT;",
            "  assign A_DOUT = 'x;",
            "endmodule",
        ]
    path.write_text("\n".join(text) + "\n")


def judge_capture(setting, results, unloaded, captured, missing, clock):
    """Compare each unloaded bit with the reference flop it came from."""
    rows = []
    failures = []
    if missing:
        failures.append(f"{setting['name']} capture on {clock}: {len(missing)} chain flops have no namesake "
                        f"in the reference, first {missing[0]}")
    for result in results:
        chain = result["chain"]
        bits = unloaded.get(chain, "")
        length = result["length"]
        compared = unknown = mismatches = 0
        first = None
        for position in range(length):
            sample = length - 1 - position
            index = result.get("reference_index", {}).get(position)
            if index is None or sample >= len(bits):
                continue
            value = captured[index]
            if value not in "01":
                unknown += 1
                continue
            compared += 1
            if int(bits[sample]) != int(value) ^ result["to_output"][position]:
                mismatches += 1
                if first is None:
                    first = result["flops"][position]
        if mismatches:
            failures.append(f"{setting['name']} chain {chain} capture on {clock}: {mismatches} of {compared} "
                            f"flops differ from the reference, first {first}")
        if length and compared == 0:
            failures.append(f"{setting['name']} chain {chain} capture on {clock}: no flop was compared")
        rows.append(f"{chain:>5} {length:>6} {compared:>8} {unknown:>8} {mismatches:>10}  "
                    f"{'FAIL' if mismatches or (length and not compared) else 'PASS'}")
    return rows, failures


def judge(setting, results, runs):
    """Join the traced and simulated results chain by chain."""
    rows = []
    failures = []
    for result in results:
        chain = result["chain"]
        errors = list(result["errors"])
        simulated = set()
        mismatches = 0
        checked = 0
        for entry in runs:
            found = entry["chains"].get(chain)
            if found is None:
                errors.append(f"no simulation result (seed {entry['seed']})")
                continue
            simulated.add(found["simulated"])
            mismatches += found["random_mismatches"] + found["flush_mismatches"]
            checked += found["random_checked"] + found["flush_checked"]
            if found["random_mismatches"] or found["flush_mismatches"]:
                errors.append(f"{found['random_mismatches']} random and {found['flush_mismatches']} flush "
                              f"mismatches with seed {entry['seed']}, first at cycle {found['first_mismatch']}")
            if found["simulated"] != result["length"]:
                shown = "none" if found["simulated"] < 0 else found["simulated"]
                errors.append(f"simulated length {shown} differs from the traced {result['length']} "
                              f"(seed {entry['seed']})")
            elif found["inverted"] != result["inverted"]:
                errors.append(f"arrives inverted={found['inverted']}, traced inverted={result['inverted']}")
        if runs and result["length"] > 0 and checked == 0:
            errors.append("no bit was checked")
        domains = ",".join(domain for domain, _ in result["domains"]) or "-"
        shown = ",".join("none" if value < 0 else str(value) for value in sorted(simulated)) or "-"
        verdict = "FAIL" if errors else "PASS"
        rows.append(f"{chain:>5} {result['length']:>6} {shown:>9} {domains:<10} {result['inverted']:>3} "
                    f"{result['buffers']:>7} {checked:>8} {mismatches:>10}  {verdict}")
        failures += [f"{setting['name']} chain {chain} {error}" for error in errors]
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-reference")
    parser.add_argument("--top-reference")
    parser.add_argument("--levels", default="slice,top")
    parser.add_argument("--case")
    parser.add_argument("--stage", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name in ("summary.txt", "report.txt"):
        (work / name).unlink(missing_ok=True)
    report = [f"Scan shift{' on ' + args.stage if args.stage else ''}", ""]
    failures = []
    cannot_run = False
    try:
        levels = level_settings(args)
        for setting in levels:
            for netlist in setting["netlists"]:
                need(netlist or "", "netlist")
            if not setting["reference"]:
                raise CheckFailure(f"level {setting['name']} names no reference netlist for the capture")
            for netlist in setting["reference"]:
                need(netlist or "", "reference netlist")
        models = cell_models(work, args.timeout)
        report += [
            f"Cells: Verilog written by yosys read_liberty from {CELL_LIBERTY}, clock gates from sg13g2_clock_gates.v",
            f"SRAMs: {SRAM_MODELS}, FUNCTIONAL",
            "Shift: test_mode, scan_en, rst_n and hrst_n at 1, clk and hclk from one 40 ns shift clock, "
            "other inputs 0",
            f"Runs: seeds {', '.join(str(seed) for seed in SEEDS)}, each from random flop contents, "
            "random bits then runs of 0s, 1s and alternating bits",
            "Verilator has two states, so an unknown bit shows as one that depends on the starting contents",
            "Capture: a random load, one pulse of clk (then of hclk) with scan_en low, the other clock held and "
            "the other inputs at a random word, then an unload",
            "Capture reference: the same state deposited by flop name into the reference netlist in Icarus, "
            "SCE of the inferred clock gates on test_mode as scan insertion leaves it, SRAM outputs unknown, "
            "so flops that an SRAM feeds are not compared",
            "",
        ]
        for setting in levels:
            say(f"Level {setting['name']}: {setting['top']}, {setting['chains']} chains")
            design, results, off_chain, groups, problems = trace(setting)
            for result in results:
                domains = ", ".join(f"{domain} {count}" for domain, count in result["domains"]) or "-"
                say(f"  chain {result['chain']:>2}: {result['length']} flops, {domains}"
                    + (f", {len(result['errors'])} faults" if result["errors"] else ""))
            capture_rows = {}
            if any(result["length"] for result in results):
                runs, unloaded = simulate(setting, design, results, models, work, args.threads, args.timeout)
                if any(result["latches"] for result in results):
                    raise CheckFailure("a chain holds a latch, which the capture does not model")
                folder = work / setting["name"]
                for clock in unloaded:
                    loaded = loaded_values(results, folder / f"capture_{clock}_load.mem")
                    captured, missing = reference_capture(setting, design, results, loaded,
                                                          folder / f"capture_{clock}_inputs.mem", clock,
                                                          models, work, args.timeout)
                    capture_rows[clock], capture_failures = judge_capture(setting, results, unloaded[clock],
                                                                          captured, missing, clock)
                    problems += [failure[len(setting["name"]) + 1:] for failure in capture_failures]
            else:
                say("No chain holds a flop, so nothing is shifted")
                runs = []
                problems.append("no chain holds a flop, so no shift was simulated")
            rows, level_failures = judge(setting, results, runs)
            level_failures += [f"{setting['name']} {problem}" for problem in problems]
            failures += level_failures
            lengths = [result["length"] for result in results if result["length"] > 0]
            report.append(f"Level {setting['name']} ({setting['top']}, {len(design.cells)} cells)")
            if lengths:
                report.append(f"Longest chain {max(lengths)} flops, shortest {min(lengths)}, "
                              f"ratio {max(lengths) / min(lengths):.3f}; {sum(lengths)} flops on chains, "
                              f"{len(off_chain)} on none")
            for entry in runs:
                report.append(f"Seed {entry['seed']}: {entry['cycles']} shift cycles in {entry['seconds']:.1f} s")
            report += [
                "",
                f"{'Chain':>5} {'Length':>6} {'Simulated':>9} {'Clock':<10} {'Inv':>3} {'Buffers':>7} "
                f"{'Checked':>8} {'Mismatches':>10}  Verdict",
            ]
            report += rows
            for clock, rows in capture_rows.items():
                report += [
                    "",
                    f"Capture on {clock} against {', '.join(setting['reference'])}",
                    f"{'Chain':>5} {'Length':>6} {'Compared':>8} {'Unknown':>8} {'Mismatches':>10}  Verdict",
                ]
                report += rows
            stages = [(result["chain"], stage) for result in results for stage in result["synchronizer_stages"]]
            if groups:
                report.append("")
                report.append(f"Synchronizers: {', '.join(sorted(groups))}")
                for chain, stage in stages:
                    report.append(f"  first stage {stage['flop']} at position {stage['position']} "
                                  f"of chain {chain}")
            report.append("")
            (work / f"{setting['name']}_chains.json").write_text(json.dumps(results, indent=1))
    except CheckFailure as error:
        failures.append(f"cannot run: {error}")
        cannot_run = True
    except Exception as error:
        failures.append(f"cannot run: {type(error).__name__}: {error}")
        cannot_run = True

    report.append("Failures:" if failures else "Every chain shifted as traced and captured as the reference.")
    report += [f"  {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    report.append(f"{verdict} {CHECK}")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    figure = "cannot_run=1 count" if cannot_run else f"faults={len(failures)} count"
    (work / "summary.txt").write_text(f"{verdict} {CHECK} {figure} limit=0\n")
    for failure in failures:
        say(f"FAIL {failure}")
    say((work / "summary.txt").read_text().strip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

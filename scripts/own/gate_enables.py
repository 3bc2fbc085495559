#!/usr/bin/env python3
"""Clock-gate enables traced to their source registers"""

import argparse
import json
import os
import pathlib
import subprocess
import sys

# Flops and latches end a cone, because an enable may come straight from one.
# The core reset is left out: it is held in function and timed as a reset.
REGISTER_MARKS = ("DFF", "DLATCH", "SR_", "dff", "dlatch", "sr")
GATE_CELL = "sg13g2_slgcp_1"
RESETS = ("rst_n",)
MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")


def synthesize(root, level, out, min_flops):
    """Run the flow's synthesis steps up to clock gating and write the flattened netlist.

    Flops are split into bits before gating, so that -min_net_size counts bits.
    """
    design = json.loads((root / ("designs/htr_slice.json" if level == "slice" else "design.json")).read_text())
    top = design["top"]
    libs = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    lines = [f"read_liberty -lib {libs}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    lines += [f"read_liberty -lib {libs}/sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in MACROS]
    blackbox = "" if level == "slice" else "--blackboxed-module htr_slice"
    files = " ".join(str(root / name) for name in design["files"])
    lines += [
        "plugin -i slang",
        f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top {top} {blackbox} {files}",
        "setattr -unset init",
        f"hierarchy -top {top}",
        "proc", "opt_expr", "opt_clean", "opt -nodffe -nosdff", "wreduce", "opt_clean",
        "memory -nomap -nowiden", "memory_map",
        "synth -run :fine", "keep_hierarchy", "synth -flatten -run coarse:fine",
        "simplemap t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$aldff t:$aldffe t:$dffsr t:$dffsre",
        f"clockgate -pos {GATE_CELL} GATE:CLK:GCLK -tie_lo SCE -min_net_size {min_flops}",
        "setattr -mod -unset keep_hierarchy", "flatten", "opt_clean",
        f"write_json {out}/{level}.json",
    ]
    script = out / f"{level}.ys"
    script.write_text("\n".join(lines) + "\n")
    with open(out / f"{level}_yosys.log", "w") as log:
        subprocess.run([os.environ.get("YOSYS_EXE") or "yosys", "-q", "-l", str(out / f"{level}_yosys.full.log"), str(script)], stdout=log, stderr=subprocess.STDOUT, check=True)
    return json.loads((out / f"{level}.json").read_text())["modules"][top], top


def bit_names(module):
    """Names of the ports' bits, as port[index]."""
    names = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            names[bit] = (name, index, port["direction"])
    return names


def trace(module, level):
    """Each gate with the slice inputs (or slice output pins, at the top) that its enable reaches through logic alone."""
    ports = bit_names(module)
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell, pin)
    found = []
    gates = 0
    for name, cell in module["cells"].items():
        if cell["type"] != GATE_CELL:
            continue
        gates += 1
        reached = set()
        seen = set()
        stack = [bit for bit in cell["connections"]["GATE"] if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports and ports[bit][2] == "input" and level == "slice":
                if ports[bit][0] not in RESETS:
                    reached.add(ports[bit][0])
                continue
            if bit not in drivers:
                continue
            driver, driver_cell, pin = drivers[bit]
            kind = driver_cell["type"]
            if any(mark in kind for mark in REGISTER_MARKS) or kind == GATE_CELL or kind in MACROS:
                continue
            if kind == "htr_slice":
                reached.add(f"{driver}.{pin}")
                continue
            for input_pin, direction in driver_cell.get("port_directions", {}).items():
                if direction == "input":
                    stack += [b for b in driver_cell["connections"][input_pin] if isinstance(b, int)]
        if reached:
            found.append((name, sorted(reached)))
    return gates, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", default="build/own/gate_enables")
    parser.add_argument("--levels", default="slice,top")
    parser.add_argument("--min-flops", type=int, default=4)
    args = parser.parse_args()
    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    report = []
    failed = []
    for level in args.levels.split(","):
        print(f"gate enables: synthesizing the {level} with clock gating from {args.min_flops} flops", flush=True)
        module, top = synthesize(root, level, out, args.min_flops)
        gates, found = trace(module, level)
        what = "slice input ports" if level == "slice" else "slice output pins"
        report.append(f"{level} ({top}): {gates} clock gates, {len(found)} with an enable reached from {what} through logic alone")
        sources = {}
        for gate, reached in found:
            report.append(f"  {gate}: {' '.join(reached)}")
            for source in reached:
                sources.setdefault(source.split("[")[0] if level == "slice" else source.split(".")[-1], []).append(gate)
        if found:
            failed.append(f"FAIL {level} gate_enables {' '.join(sorted(sources))}")
        print(report[-1 - len(found)], flush=True)

    (out / "report.txt").write_text("\n".join(report + failed) + "\n")
    summary = "\n".join(failed) if failed else "PASS gate_enables"
    (out / "summary.txt").write_text(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

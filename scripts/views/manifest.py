#!/usr/bin/env python3
"""Hand-off view manifest"""

import argparse
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
SPEF_SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
MODES = {"func": (7.35, 0), "shift": (40.0, 1)}
GDS_HEADER = bytes([0x00, 0x06, 0x00, 0x02])


class ViewError(Exception):
    pass


def say(text):
    print(text, flush=True)


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"{what} {path} is missing or empty")
    return path


def command_output(command):
    try:
        return subprocess.run(command, capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ViewError(f"{' '.join(command)} failed: {error}")


# Checks of each view

def check_gds(path, design):
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            raise ViewError(f"{path} does not start with a GDS header record")
    return "GDSII stream"


def check_lef(path, design, corridor):
    text = path.read_text(errors="replace")
    size = re.search(rf"MACRO {design}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not size:
        raise ViewError(f"{path} holds no MACRO {design} with a SIZE")
    pins = len(re.findall(r"^\s*PIN\s+\S+", text, re.M))
    antennas = len(re.findall(r"^\s*ANTENNA\w+", text, re.M))
    note = f"{size.group(1)} x {size.group(2)} um, {pins} pins, {antennas} antenna statements"
    if corridor:
        obstruction = text[text.find("OBS"):] if "OBS" in text else ""
        top_metal = re.findall(r"LAYER TopMetal1 ;((?:\s*RECT[^;]*;)+)", obstruction)
        rectangles = sum(block.count("RECT") for block in top_metal)
        if rectangles < 2:
            raise ViewError(f"{path} has no TopMetal1 corridor: {rectangles} TopMetal1 obstruction")
        note += f", TopMetal1 obstruction in {rectangles} pieces"
    return note


def check_liberty(path, design, corner):
    text = path.read_text(errors="replace")
    if not re.search(rf"^library \({design}\)", text, re.M):
        raise ViewError(f"{path} is no Liberty library of {design}")
    voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(\S+);", text)
    if not voltage or not temperature:
        raise ViewError(f"{path} names no nominal voltage or temperature")
    expected = CORNERS[corner]
    found = (float(voltage.group(1)), float(temperature.group(1)))
    if found != expected:
        raise ViewError(f"{path} is characterized at {found[0]} V and {found[1]} C, "
                        f"expected {expected[0]} V and {expected[1]} C for {corner}")
    return f"{found[0]:.2f} V, {found[1]:.0f} C"


def spef_total(path, design):
    total = 0.0
    nets = 0
    named = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
            elif line.startswith("*DESIGN "):
                named = line.split('"')[1] == design
    if not named:
        raise ViewError(f"{path} is not extracted from {design}")
    if nets == 0:
        raise ViewError(f"{path} holds no net")
    return total, nets


def check_sdc(path, mode):
    text = path.read_text(errors="replace")
    period, case = MODES[mode]
    clock = re.search(r"create_clock -name clk -period (\S+)", text)
    if not clock or abs(float(clock.group(1)) - period) > 1e-6:
        raise ViewError(f"{path} gives clk no period of {period} ns")
    for port in ("test_mode", "scan_en"):
        if not re.search(rf"set_case_analysis {case} \[get_ports {{?{port}}}?\]", text):
            raise ViewError(f"{path} does not hold {port} at {case}")
    inputs = len(re.findall(r"^set_input_delay", text, re.M))
    outputs = len(re.findall(r"^set_output_delay", text, re.M))
    return f"clk {period} ns, test_mode and scan_en at {case}, {inputs} input and {outputs} output delays"


def check_netlist(path, design):
    text = path.read_text(errors="replace")
    if not re.search(rf"^module {design}\b", text, re.M):
        raise ViewError(f"{path} holds no module {design}")
    macros = sorted(set(re.findall(r"^\s*(htr_slice|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)))
    return "instantiates " + ", ".join(macros) if macros else "standard cells only"


def stamp_source(stamp, source):
    """Return whether the view stamp was written from the current source database."""
    if not stamp.is_file():
        raise ViewError(f"the view stamp {stamp} is missing, so the LEF and Liberty have no known source")
    digest = sha1(source)
    for line in stamp.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and Path(fields[1]).resolve() == source.resolve():
            if fields[0] != digest:
                raise ViewError(f"the LEF and Liberty were written from another {source.name} than the current one")
            return
    raise ViewError(f"the LEF and Liberty were not written from {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--stamp", help="content stamp of the flow's view recipe")
    parser.add_argument("--corridor", action="store_true")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    design = args.design
    results = Path(args.results)
    views = Path(args.views)
    logs = Path(args.logs)
    rows = []
    try:
        source = need(results / "6_final.odb", "final database")
        if args.stamp:
            stamp_source(Path(args.stamp), source)
        say(f"Checking the views of {design} in {views}")

        # Layout and abstract
        gds = need(views / f"{design}.gds", "GDS")
        rows.append((gds, "GDS", check_gds(gds, design),
                     f"copy of {results / '6_final.gds'}, the flow's merged layout with the kit's cell layouts"
                     + (" and the slice's layout" if design == "htr_top" else "")))
        lef = need(views / f"{design}.lef", "LEF")
        how = (f"write_abstract_lef -bloat_occupied_layers on 6_final.odb by the flow's generate_abstract step "
               f"(log {logs / 'generate_abstract.log'})")
        if args.corridor:
            how += ", TopMetal1 obstruction split at the corridor by flow/htr_slice/abstract_corridor.tcl"
        rows.append((lef, "LEF", check_lef(lef, design, args.corridor), how))

        # Timing models
        for corner in ("slow", "typ", "fast"):
            liberty = need(views / f"{design}_{corner}.lib", "Liberty")
            rows.append((liberty, f"Liberty, {corner}", check_liberty(liberty, design, corner),
                         f"write_timing_model -scene {corner} on 6_final.odb with 6_final.sdc (flow mode) and "
                         f"6_final.spef, by the flow's generate_abstract step in a session of this corner alone"))

        # Netlist
        netlist = need(views / f"{design}.v", "netlist")
        rows.append((netlist, "Verilog netlist", check_netlist(netlist, design),
                     f"copy of {results / '6_final.v'}, written by the flow after routing and repair, "
                     f"scan chains stitched"))

        # Parasitics
        totals = {}
        for corner in ("typ", "slow", "fast"):
            spef = need(views / f"{design}_{corner}.spef", "SPEF")
            totals[corner] = spef_total(spef, design)
        for corner in ("slow", "typ", "fast"):
            spef = views / f"{design}_{corner}.spef"
            total, nets = totals[corner]
            ratio = total / totals["typ"][0]
            if abs(ratio - SPEF_SCALES[corner]) > 0.01:
                raise ViewError(f"{spef} holds {ratio:.4f} times the typical capacitance, "
                                f"expected {SPEF_SCALES[corner]}")
            rows.append((spef, f"SPEF, {corner}", f"{nets} nets, {total:.3f} pF, {ratio:.3f} x typical",
                         f"extract_parasitics with the platform's OpenRCX rules on 6_final.odb, scaled by "
                         f"{SPEF_SCALES[corner]} (adjust_rc), scripts/views/level_views.tcl "
                         f"(log {logs / 'views_spef.log'})"))

        # Constraints
        for mode in MODES:
            sdc = need(views / f"{design}_{mode}.sdc", "SDC")
            rows.append((sdc, f"SDC, {mode}", check_sdc(sdc, mode),
                         f"{args.sdc} read with SIGNOFF_MODE={mode} on 6_final.odb with the slow and fast SPEF "
                         f"and propagated clocks, written resolved by write_sdc, scripts/views/level_views.tcl "
                         f"(log {logs / f'views_sdc_{mode}.log'})"))
    except (ViewError, OSError, ValueError) as error:
        say(f"FAIL views {design}: {error}")
        return 1

    # Write the manifest
    commit = command_output(["git", "rev-parse", "--short", "HEAD"])
    changed = command_output(["git", "status", "--porcelain", "--untracked-files=no"])
    version = command_output([args.openroad, "-version"]).splitlines()[-1]
    lines = [
        f"Hand-off views of {design}",
        "",
        "This file is generated by scripts/views/manifest.py when 'make views' runs. Do not edit it.",
        "",
        f"Written:   {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"Commit:    {commit}{' with uncommitted changes' if changed else ''}",
        f"OpenROAD:  {version}",
        f"Source:    {source} (sha1 {sha1(source)})",
        "",
    ]
    for path, kind, content, how in rows:
        lines += [
            f"{path.name}",
            f"  View:    {kind}",
            f"  Content: {content}",
            f"  Made by: {how}",
            f"  Size:    {path.stat().st_size} bytes, sha1 {sha1(path)}",
            "",
        ]
    (views / "MANIFEST.txt").write_text("\n".join(lines))
    say(f"Wrote {views / 'MANIFEST.txt'} with {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())

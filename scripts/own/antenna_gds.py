"""Antenna ratios measured on a level's GDS, with the metal inside macros.

The router's antenna check reads the memories' and slices' abstracts, which
carry no figure for their own wire behind a pin, and the kit's antenna deck
counts a gate as protected once any diffusion (a driver or a diode) is on
its net, even where only a higher metal joins them. This check writes a
stricter copy of the kit's deck into the output folder, in which a driver
or diode counts only on the layers whose metal joins it to the gate, runs
it with KLayout on the GDS, and judges each gate's cumulative metal ratio.

A gate whose cumulative metal ratio is above 220 fails. Gates from the
technology's limit of 200 up to 220 are listed and do not fail (the
allowance is a setting of this check, ALLOWANCE below).
Every other rule of the deck (poly, contact, via and diode rules) fails on
any item. A deck edit that does not apply, a KLayout failure or time-out,
a missing or unreadable report, or an item that cannot be read fails too.

Usage: antenna_gds.py --level NAME --gds FILE --top CELL --out DIR
                      [--threads N] [--timeout S]
Writes DIR/report.txt and DIR/summary.txt (PASS or FAIL lines).
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
ALLOWANCE = 220.0

# The edits of the kit's deck: (pattern, replacement, expected count)
EDITS = [
    # No net counts as diode-protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # Each layer's ratio sees the diffusion joined so far ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and is zero once a driver or diode is joined
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]

LAYER_RATIO = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def write_deck(out):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                            "tech", "drc", "rule_decks")
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            raise SystemExit(f"deck edit {pattern!r} applied {count} times, expected {expected}")
    # The deck finds its rule tables beside itself
    text, count = re.subn(r"^ *script_dir = .*$", lambda match: f"script_dir = '{deck_dir}'", text,
                          flags=re.M)
    if count != 1:
        raise SystemExit(f"the deck's script_dir line was found {count} times, expected 1")
    path = os.path.join(out, "strict.drc")
    with open(path, "w") as handle:
        handle.write("# Written by scripts/own/antenna_gds.py from the kit's antenna deck\n")
        handle.write(text)
    return path


def read_items(report):
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        return []
    found = []
    for item in items.findall("item"):
        category = item.find("category").text.strip("'")
        values = {}
        polygon = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                raise SystemExit(f"unread value {text!r} in item of {category}")
        if polygon is None:
            raise SystemExit(f"an item of {category} has no shape")
        found.append((category, polygon, values))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    # KLayout takes a relative report path from the input's folder
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    if not os.path.isfile(args.gds):
        raise SystemExit(f"no GDS at {args.gds}")
    deck = write_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"KLayout did not end within {args.timeout} s")
    if status != 0:
        raise SystemExit(f"KLayout ended with status {status} (see {args.out}/klayout.log)")
    if not os.path.isfile(report):
        raise SystemExit("KLayout wrote no report")
    items = read_items(report)

    # The worst cumulative metal ratio of each gate, and the other rules' items
    gates = {}
    others = []
    for category, polygon, values in items:
        match = re.match(r"Ant\.b_(\w+)$", category)
        if match:
            layer = match.group(1)
            if layer not in LAYER_RATIO or LAYER_RATIO[layer] not in values:
                raise SystemExit(f"item of {category} carries no ratio for {layer}")
            ratio = values[LAYER_RATIO[layer]]
            worst = gates.get(polygon)
            if worst is None or ratio > worst[0]:
                gates[polygon] = (ratio, layer)
        else:
            others.append((category, polygon))
    over = sorted(((ratio, layer, polygon) for polygon, (ratio, layer) in gates.items()
                   if ratio > ALLOWANCE), reverse=True)
    within = sorted(((ratio, layer, polygon) for polygon, (ratio, layer) in gates.items()
                     if ratio <= ALLOWANCE), reverse=True)
    lines = [f"Antenna ratios of {args.level} on {args.gds} (top cell {args.top})",
             f"Deck: the kit's antenna deck with a driver or diode counted only on the layers "
             f"that join it ({deck})",
             f"Items read: {len(items)}; gates over the limit of {LIMIT:g}: {len(gates)}; "
             f"over the allowance of {ALLOWANCE:g}: {len(over)}; other rules' items: {len(others)}"]
    for ratio, layer, polygon in over:
        lines.append(f"  over   {ratio:8.1f} on {layer:9s} gate {polygon}")
    for ratio, layer, polygon in within:
        lines.append(f"  within {ratio:8.1f} on {layer:9s} gate {polygon}")
    for category, polygon in others:
        lines.append(f"  {category} at {polygon}")
    worst = max([ratio for ratio, _ in gates.values()], default=0.0)
    verdict = "PASS" if not over and not others else "FAIL"
    status_line = (f"{verdict} {args.level} antenna_gds gates_over_allowance={len(over)} "
                   f"other_items={len(others)} worst_ratio={worst:.1f} limit={LIMIT:g} "
                   f"allowance={ALLOWANCE:g}")
    lines.append(status_line)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(summary, "w") as handle:
        handle.write(status_line + "\n")
    print("\n".join(lines[:40]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

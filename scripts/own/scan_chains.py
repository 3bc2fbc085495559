#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\) | `[^\n]*
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)

DECLARATIONS = {"wire", "reg", "tri", "logic", "supply0", "supply1", "wand", "wor", "tri0", "tri1"}
DIRECTIONS = {"input", "output", "inout"}
SKIPPED = {"parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}

CONST0 = 0
CONST1 = 1
FLOATING = 2


class NetlistError(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.resolved = None


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = self._scan(text)
        self.position = 0

    @staticmethod
    def _scan(text):
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind is None:
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value))
        return tokens

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def next(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token[1]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{token}' near token {self.position}")

    def skip_balanced(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            token = self.next()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1

    def skip_statement(self):
        while self.next() != ";":
            pass

    def modules(self):
        found = []
        while self.peek() is not None:
            token = self.next()
            if token in ("module", "macromodule"):
                found.append(self.module())
            elif token == "primitive":
                while self.next() != "endprimitive":
                    pass
        return found

    def range(self):
        self.expect("[")
        msb = int(self.next())
        lsb = msb
        if self.peek() == ":":
            self.next()
            lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def declaration(self, module, direction):
        vector = None
        while self.peek() in DECLARATIONS or self.peek() == "signed":
            self.next()
        if self.peek() == "[":
            vector = self.range()
        while True:
            name = self.next()
            if vector is not None:
                module.ranges[name] = vector
            if direction is not None:
                module.directions[name] = direction
            if self.peek() == "=":
                self.next()
                module.assigns.append(([("ref", name, None, None)], self.expression()))
            if self.peek() == ",":
                self.next()
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def module(self):
        module = Module(self.next())
        if self.peek() == "#":
            self.next()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.peek()
                if token in DIRECTIONS:
                    direction = self.next()
                    self.declaration(module, direction)
                    continue
                if token == ",":
                    self.next()
                    continue
                module.ports.append(self.next())
            self.next()
            module.ports += [name for name in module.directions if name not in module.ports]
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                self.declaration(module, token)
                self.expect(";")
            elif token in DECLARATIONS:
                self.position -= 1
                self.declaration(module, None)
                self.expect(";")
            elif token == "assign":
                while True:
                    left = self.expression()
                    self.expect("=")
                    module.assigns.append((left, self.expression()))
                    if self.next() == ";":
                        break
            elif token in SKIPPED:
                self.skip_statement()
            elif token == "specify":
                while self.next() != "endspecify":
                    pass
            elif token in ("initial", "always", "function", "task", "generate", "begin"):
                raise NetlistError(f"{self.source}: module {module.name} is not a structural netlist ({token})")
            else:
                self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.next()
            self.skip_balanced("(", ")")
        while True:
            name = self.next()
            if self.peek() == "[":
                raise NetlistError(f"{self.source}: instance array {name} is not supported")
            self.expect("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.next()
                    continue
                if self.next() != ".":
                    raise NetlistError(f"{self.source}: {cell} {name} has connections by position")
                pin = self.next()
                self.expect("(")
                connections[pin] = None if self.peek() == ")" else self.expression()
                self.expect(")")
            self.next()
            module.instances.append((cell, name, connections))
            if self.next() == ";":
                return

    def expression(self):
        token = self.next()
        if token == "{":
            first = self.expression()
            if self.peek() == "{":
                inner = self.expression()
                self.expect("}")
                count = constant_value(first)
                return inner * count
            items = list(first)
            while self.peek() == ",":
                self.next()
                items += self.expression()
            self.expect("}")
            return items
        if token[0].isdigit():
            return [("const", bit) for bit in constant_bits(token)]
        if self.peek() == "[":
            msb, lsb = self.range()
            return [("ref", token, msb, lsb)]
        return [("ref", token, None, None)]


def constant_bits(text):
    """Return the bits of a constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [int(bit) for bit in format(value, "032b")]
    width_text, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width_text) if width_text else 32
    if base == 10:
        bits = [int(bit) for bit in format(int(digits), "b")]
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * per_digit
            else:
                bits += [int(bit) for bit in format(int(digit, base), f"0{per_digit}b")]
    if len(bits) < width:
        bits = [0] * (width - len(bits)) + bits
    return bits[-width:]


def constant_value(items):
    value = 0
    for item in items:
        if item[0] != "const" or item[1] == "x":
            raise NetlistError("replication count is not a constant")
        value = value * 2 + item[1]
    return value


def bit_key(name, index):
    return f"{name}[{index}]"


def scalar_key(name):
    return "\\" + name if "[" in name else name


def resolve(module, items):
    """Turn parsed items into bit keys, most significant first."""
    bits = []
    for item in items:
        if item[0] == "const":
            bits.append(("const", item[1]))
            continue
        _, name, msb, lsb = item
        declared = module.ranges.get(name)
        if msb is None:
            if declared is None:
                bits.append(scalar_key(name))
                continue
            msb, lsb = declared
        step = -1 if msb >= lsb else 1
        bits += [bit_key(name, index) for index in range(msb, lsb + step, step)]
    return bits


def port_bits(module, name):
    declared = module.ranges.get(name)
    if declared is None:
        return [scalar_key(name)]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [bit_key(name, index) for index in range(msb, lsb + step, step)]


# Cell library

class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.latch = None
        self.clock_gate = None
        self.clock_pin = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def kind(self):
        if self.clock_gate is not None:
            return "clock_gate"
        if self.flop is not None:
            return "scan_flop" if {"SCD", "SCE"} <= set(self.inputs) else "flop"
        if self.latch is not None:
            return "latch"
        outputs = self.outputs
        inputs = self.inputs
        if len(outputs) == 1 and len(inputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
                return "inverter"
        if len(outputs) == 1 and not inputs:
            function = self.functions.get(outputs[0], "").strip()
            if function in ("0", "1"):
                return "tie" + function
        return "logic"


GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, CellType(name))
                elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                    pin = name
                elif kind == "ff" and cell is not None:
                    cell.flop = {}
                elif kind == "latch" and cell is not None:
                    cell.latch = {}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and len(stack) >= 2:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack[-1] in ("pin", "bus") and stack[-2] == "cell":
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock_gate_clock_pin" and value == "true":
                            cell.clock_pin = pin
                    elif stack[-1] == "ff" and cell.flop is not None:
                        cell.flop[key] = value
                    elif stack[-1] == "latch" and cell.latch is not None:
                        cell.latch[key] = value
                    elif stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = value
            stack += ["?"] * (line.count("{") - (1 if group else 0))
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and stack and stack[-1] == "cell":
                    pin = None
    if not cells:
        raise NetlistError("no cells found in the Liberty files")
    return cells


# Flattening

class Design:
    def __init__(self, modules, library, top):
        if top not in modules:
            raise NetlistError(f"top module {top} is not in the netlists")
        self.modules = modules
        self.library = library
        self.top = modules[top]
        self.parent = [CONST0, CONST1, FLOATING]
        self.cells = []
        self.hierarchy = {}
        self.instances_of_modules = set()
        self.missing = Counter()
        binding = {}
        for port in self.top.ports:
            for key in port_bits(self.top, port):
                binding[key] = self.new_net()
        self.port_nets = binding
        self.flatten(self.top, "", binding, ())
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if second <= FLOATING:
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix, binding, segments):
        if module.resolved is None:
            module.resolved = (
                [(resolve(module, left), resolve(module, right)) for left, right in module.assigns],
                [(cell, name, {pin: (None if items is None else resolve(module, items))
                               for pin, items in connections.items()})
                 for cell, name, connections in module.instances])
        assigns, instances = module.resolved
        local = dict(binding)

        def net(key):
            if isinstance(key, tuple):
                return {0: CONST0, 1: CONST1}.get(key[1], FLOATING)
            found = local.get(key)
            if found is None:
                found = local[key] = self.new_net()
            return found

        for left, right in assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.union(net(target), net(source))
        for cell, name, connections in instances:
            path = prefix + name
            child = self.modules.get(cell)
            if child is not None:
                self.instances_of_modules.add((cell, path))
                child_binding = {}
                for port in child.ports:
                    keys = port_bits(child, port)
                    connected = connections.get(port) or []
                    for key, outer in zip(reversed(keys), reversed(connected)):
                        child_binding[key] = net(outer)
                self.flatten(child, path + "/", child_binding, segments + (name,))
                continue
            if cell not in self.library:
                self.missing[cell] += 1
                continue
            pins = {pin: [net(key) for key in keys] for pin, keys in connections.items() if keys}
            self.cells.append((cell, path, pins))
            self.hierarchy[path] = segments + (name,)

    def finish(self):
        """Map every pin to its net's root and index the drivers."""
        self.drivers = {}
        self.ports = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            for key in port_bits(self.top, port):
                root = self.find(self.port_nets[key])
                self.ports[key] = root
                if direction == "input":
                    self.drivers.setdefault(root, []).append(("port", key))
        cells = []
        for index, (cell, path, pins) in enumerate(self.cells):
            rooted = {pin: [self.find(net) for net in nets] for pin, nets in pins.items()}
            cells.append((cell, path, rooted))
            outputs = self.library[cell].outputs
            for pin in outputs:
                for net in rooted.get(pin, []):
                    if net > FLOATING:
                        self.drivers.setdefault(net, []).append(("cell", index, pin))
        self.cells = cells

    def driver(self, net):
        if net == CONST0:
            return ("const", 0)
        if net == CONST1:
            return ("const", 1)
        if net == FLOATING:
            return None
        found = self.drivers.get(net)
        if not found:
            return None
        if len(found) > 1:
            return ("many", len(found))
        return found[0]

    def pin(self, index, name):
        nets = self.cells[index][2].get(name)
        return nets[0] if nets else FLOATING

    def kind(self, index):
        return self.library[self.cells[index][0]].kind()


def read_design(netlists, liberty, top):
    modules = {}
    for path in netlists:
        text = Path(path).read_text(errors="replace")
        for module in Parser(text, path).modules():
            modules[module.name] = module
    library = read_liberty(liberty)
    return Design(modules, library, top)


# Tracing

def describe(design, found):
    if found is None:
        return "nothing (undriven)"
    if found[0] == "const":
        return f"a constant {found[1]}"
    if found[0] == "port":
        return f"port {found[1]}"
    if found[0] == "many":
        return f"{found[1]} drivers"
    if found[0] == "loop":
        return "a loop"
    cell, path, _ = design.cells[found[1]]
    return f"{cell} {path}"


def trace_source(design, net, through_gates, cache):
    """Follow a net back through buffers and inverters to its source and parity."""
    start = net
    if start in cache:
        return cache[start]
    parity = 0
    seen = set()
    while True:
        if net in seen:
            return ("loop", None), parity
        seen.add(net)
        found = design.driver(net)
        if found is None or found[0] != "cell":
            result = (found, parity)
            break
        kind = design.kind(found[1])
        cell_type = design.library[design.cells[found[1]][0]]
        if kind == "buffer":
            net = design.pin(found[1], cell_type.inputs[0])
        elif kind == "inverter":
            net = design.pin(found[1], cell_type.inputs[0])
            parity ^= 1
        elif kind == "clock_gate" and through_gates:
            net = design.pin(found[1], cell_type.clock_pin or "CLK")
        elif kind in ("tie0", "tie1"):
            result = (("const", int(kind[-1])), parity)
            break
        else:
            result = (found, parity)
            break
    cache[start] = result
    return result


def clock_domain(design, index, cache):
    """Name the clock port behind a flop, with ~ for an inverted clock."""
    cell_type = design.library[design.cells[index][0]]
    clocked_on = (cell_type.flop or {}).get("clocked_on", "CLK")
    source, parity = trace_source(design, design.pin(index, clocked_on.strip("()!' ")), True, cache)
    parity ^= int("!" in clocked_on or "'" in clocked_on)
    if source is not None and source[0] == "port":
        return ("~" if parity else "") + source[1]
    return f"no clock port ({describe(design, source)})"


def synchronizer_first_stages(design, names):
    """Find the first stage of each synchronizer: the flop whose D comes from outside it."""
    groups = {}
    for index, (cell, path, _) in enumerate(design.cells):
        if design.kind(index) not in ("flop", "scan_flop"):
            continue
        segments = re.split(r"[/.]", path)
        for position, segment in enumerate(segments):
            if segment in names:
                groups.setdefault("/".join(segments[:position + 1]), []).append(index)
                break
    first = {}
    cache = {}
    for group, members in groups.items():
        member_set = set(members)
        for index in members:
            source, _ = trace_source(design, design.pin(index, "D"), False, cache)
            if not (source and source[0] == "cell" and source[1] in member_set):
                first[index] = group
    return groups, first


def trace_chains(design, chains, scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en",
                 synchronizers=()):
    clock_cache = {}
    enable_cache = {}
    owner = {}
    results = []
    groups, first_stages = synchronizer_first_stages(design, set(synchronizers))

    for chain in range(chains):
        result = {"chain": chain, "length": 0, "flops": [], "latches": 0, "buffers": 0, "inverters": 0,
                  "inverted": 0, "domains": [], "errors": [], "start": None}
        results.append(result)
        out_key = bit_key(scan_out, chain)
        in_key = bit_key(scan_in, chain)
        if out_key not in design.ports:
            result["errors"].append(f"port {out_key} is missing")
            continue
        if in_key not in design.ports:
            result["errors"].append(f"port {in_key} is missing")
        net = design.ports[out_key]
        parity = 0
        visited = set()
        flops = []
        parities = []
        while True:
            found = design.driver(net)
            where = f"at the scan input of {flops[-1][1]}" if flops else f"at {out_key}"
            if found is None or found[0] in ("const", "many"):
                result["errors"].append(f"broken {where}: driven by {describe(design, found)}")
                break
            if found[0] == "port":
                result["start"] = found[1]
                if found[1] != in_key:
                    result["errors"].append(f"starts at {found[1]}, not {in_key}")
                break
            index, pin = found[1], found[2]
            cell, path, _ = design.cells[index]
            cell_type = design.library[cell]
            kind = cell_type.kind()
            if kind in ("buffer", "inverter"):
                result["buffers" if kind == "buffer" else "inverters"] += 1
                parity ^= int(kind == "inverter")
                net = design.pin(index, cell_type.inputs[0])
                continue
            if kind in ("tie0", "tie1"):
                result["errors"].append(f"broken {where}: tied to {kind[-1]} by {path}")
                break
            if kind == "latch":
                result["latches"] += 1
                net = design.pin(index, cell_type.latch.get("data_in", "D"))
                continue
            if kind != "scan_flop":
                result["errors"].append(f"passes through {kind} {cell} {path}")
                break
            if index in visited:
                result["errors"].append(f"loops back to {path}")
                break
            if index in owner:
                result["errors"].append(f"joins chain {owner[index]} at {path}")
                break
            visited.add(index)
            owner[index] = chain
            inverted_output = "N" in pin or "IQN" in cell_type.functions.get(pin, "")
            parity ^= int(inverted_output)
            flops.append((index, path))
            parities.append(parity)
            net = design.pin(index, "SCD")

        flops.reverse()
        parities.reverse()
        result["length"] = len(flops)
        result["inverted"] = parity
        result["flops"] = [path for _, path in flops]
        result["to_output"] = parities
        if flops:
            result["first"] = flops[0][1]
            result["last"] = flops[-1][1]

        # Judge clocks, enables and synchronizers along the chain
        domains = Counter()
        disabled = []
        for index, path in flops:
            domains[clock_domain(design, index, clock_cache)] += 1
            source, enable_parity = trace_source(design, design.pin(index, "SCE"), False, enable_cache)
            if not (source and source[0] == "port" and source[1] == scan_enable and enable_parity == 0):
                disabled.append(path)
        result["domains"] = sorted(domains.items(), key=lambda item: -item[1])
        if len(domains) > 1:
            listing = ", ".join(f"{domain} ({count})" for domain, count in result["domains"])
            result["errors"].append(f"mixes clocks: {listing}")
        for domain in domains:
            if domain.startswith("no clock"):
                result["errors"].append(f"has flops with {domain}")
        if disabled:
            result["errors"].append(f"{len(disabled)} flops without {scan_enable} on SCE, first {disabled[0]}")
        result["synchronizer_stages"] = [
            {"position": position + 1, "flop": path, "group": first_stages[index]}
            for position, (index, path) in enumerate(flops) if index in first_stages]
        if flops and flops[-1][0] in first_stages:
            result["errors"].append(f"ends on the first stage of {first_stages[flops[-1][0]]} ({flops[-1][1]})")
        if not flops and not result["errors"]:
            result["errors"].append("has no flops")

    # Count the flops on no chain
    off_chain = [path for index, (cell, path, _) in enumerate(design.cells)
                 if design.kind(index) in ("flop", "scan_flop") and index not in owner]
    return results, off_chain, groups, first_stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--synchronizers", default="")
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        design = read_design(args.netlist, args.liberty, args.top)
    except (NetlistError, OSError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    results, off_chain, _, _ = trace_chains(design, args.chains,
                                            synchronizers=[name for name in args.synchronizers.split(",") if name])
    failed = bool(off_chain) or bool(design.missing)
    for result in results:
        domains = ", ".join(f"{domain} {count}" for domain, count in result["domains"]) or "-"
        print(f"chain {result['chain']:>2} length {result['length']:>5} domains {domains}")
        for error in result["errors"]:
            print(f"  FAIL {error}")
            failed = True
    if off_chain:
        print(f"FAIL {len(off_chain)} flops on no chain, first {off_chain[0]}")
    for cell, count in design.missing.items():
        print(f"FAIL {count} instances of {cell}, which no Liberty file describes")
    if args.json:
        Path(args.json).write_text(json.dumps({"chains": results, "off_chain": off_chain}, indent=1))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

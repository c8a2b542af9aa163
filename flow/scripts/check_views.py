#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py - agreement of a block's hand-off views
# ------------------------------------------------------------------------------
"""Checks the views that make views writes for one routed database.

* LEF abstract: one macro, supply pins of both kinds with shapes, every signal
  pin with a shape, obstructions on each routing layer named.
* Netlists: the netlist's ports equal the LEF's signal pins, name and
  direction; the netlist with supplies has the LEF's supply pins as well.
* Liberty models, one a corner: every signal pin of the LEF with its
  direction, setup and hold arcs on the inputs and clock-to-output arcs on the
  outputs that --arc-ports names, and the corners in order: every
  clock-to-output, clock tree delay and minimum period is longer at a slower
  corner, early and late alike (a model written with several corners loaded
  breaks that: the fast model takes the slow minimum period, or worse).

Prints a report and exits 1 on any failure; a file that can't be read or
parsed stops it with an error.
"""

import argparse
import fnmatch
import re
import sys

# Point at which the models' tables are read: clock and data transition in
# ps, output load in fF.
CLOCK_SLEW = 20.0
DATA_SLEW = 20.0
LOAD = 4.0


# --- LEF ----------------------------------------------------------------------

def read_lef(path, cell):
    """Pins {name: {direction, use, layers}} and obstruction layers of the macro."""
    pins = {}
    obstructions = set()
    header = ""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = "\n".join(lines[:3])
    inside = False
    pin = None
    in_obs = False
    layer = None
    found = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == cell
            found = found or inside
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == cell:
            inside = False
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "shapes": 0}
            pins[words[1]] = pin
            continue
        if words[0] == "OBS":
            in_obs = True
            pin = None
            continue
        if words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
            continue
        if words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if in_obs:
                obstructions.add(layer)
            elif pin is not None:
                pin["shapes"] += 1
                if words[0] != "VIA":
                    pin["layers"].add(layer)
    if not found:
        raise SystemExit(f"error: {path} has no MACRO {cell}")
    return pins, obstructions, header


# --- Verilog ------------------------------------------------------------------

def read_ports(path, cell):
    """Bit ports {name: direction} of the module, buses split into bits."""
    with open(path) as handle:
        text = handle.read()
    header = "\n".join(text.splitlines()[:3])
    match = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise SystemExit(f"error: {path} has no module {cell}")
    body = match.group(1)
    ports = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[kind]
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit(f"error: {path}: module {cell} declares no ports")
    return ports, header


# --- Liberty ------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = list(tokenize(text))
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise SystemExit(f"error: {path}: expected '{token}' at token {position}, found '{tokens[position]}'")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                position += 1
                group.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise SystemExit(f"error: {path}: unexpected '{tokens[position]}' after '{name}'")

    root = Group("file", [])
    statements(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise SystemExit(f"error: {path}: {len(libraries)} library groups")
    return libraries[0], "\n".join(text.splitlines()[:2])


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    """A lookup table with its template's variables, read by interpolation."""

    def __init__(self, group, templates):
        self.variables = []
        self.indexes = []
        template = templates.get(group.name())
        if group.name() != "scalar":
            if template is None:
                raise SystemExit(f"error: no template {group.name()}")
            for number in (1, 2, 3):
                variable = template.attrs.get(f"variable_{number}")
                if variable is None:
                    break
                own = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                self.variables.append(variable)
                self.indexes.append(numbers(own[0][0]))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows

    def at(self, point):
        """Value at {variable: value}; a missing variable takes its first index."""
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indexes[0], row, point.get(self.variables[0], self.indexes[0][0]))
        first, second = self.indexes[0], self.indexes[1]
        x = point.get(self.variables[0], first[0])
        y = point.get(self.variables[1], second[0])
        column = [interpolate(second, row, y) for row in self.values]
        return interpolate(first, column, x)


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for lower in range(len(index) - 1):
        if x <= index[lower + 1] or lower == len(index) - 2:
            x0, x1 = index[lower], index[lower + 1]
            y0, y1 = values[lower], values[lower + 1]
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise AssertionError


POINT = {
    "input_net_transition": CLOCK_SLEW,
    "related_pin_transition": CLOCK_SLEW,
    "constrained_pin_transition": DATA_SLEW,
    "total_output_net_capacitance": LOAD,
}


class Model:
    def __init__(self, corner, path, cell):
        self.corner = corner
        self.path = path
        library, self.header = parse_liberty(path)
        self.library = library
        templates = {group.name(): group for group in library.children("lu_table_template")}
        cells = [group for group in library.children("cell") if group.name() == cell]
        if len(cells) != 1:
            raise SystemExit(f"error: {path}: {len(cells)} cells named {cell}")
        self.pins = {}
        self.arcs = {}

        def walk(group, direction):
            for child in group.groups:
                if child.kind in ("bus", "bundle"):
                    walk(child, child.attrs.get("direction", direction))
                elif child.kind == "pin":
                    for name in child.args:
                        self.pins[name] = child.attrs.get("direction", direction)
                        self.arcs[name] = [self.arc(timing, templates) for timing in child.children("timing")]

        walk(cells[0], None)

    @staticmethod
    def arc(timing, templates):
        tables = {}
        for group in timing.groups:
            if "values" in group.complex:
                tables[group.kind] = Table(group, templates)
        return {
            "type": timing.attrs.get("timing_type", "combinational"),
            "related": timing.attrs.get("related_pin", ""),
            "early": "sdf_cond" in timing.attrs,
            "tables": tables,
        }

    def figure(self, pin, kind, table, early=False):
        """Worst value of one table kind over the pin's arcs of one type."""
        values = [arc["tables"][table].at(POINT) for arc in self.arcs.get(pin, [])
                  if arc["type"] == kind and arc["early"] == early and table in arc["tables"]]
        if not values:
            return None
        return min(values) if early or kind.startswith("hold") else max(values)


# --- Checks -------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, ok, text, details=()):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1
            for detail in list(details)[:10]:
                self.lines.append(f"        {detail}")
            if len(details) > 10:
                self.lines.append(f"        ... {len(details) - 10} more")

    def note(self, text=""):
        self.lines.append(text)


def show(value):
    return "none" if value is None else f"{value:.1f} ps"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--supply-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="one a corner, slowest first")
    parser.add_argument("--routing-layers", default="M1,M2,M3,M4,M5,M6,M7,M8,M9",
                        help="layers that must carry obstructions")
    parser.add_argument("--arc-ports", default="s_axi_*,irq,res_*",
                        help="ports that must have timing arcs")
    parser.add_argument("--show", default="s_axi_rdata[0],res_valid,s_axi_wdata[0],res_ready",
                        help="ports whose figures are printed")
    args = parser.parse_args()

    report = Report()
    report.note(f"views of {args.cell}: {args.lef}, {args.netlist}, {args.supply_netlist}, "
                + ", ".join(args.liberty))
    report.note()

    # LEF
    pins, obstructions, lef_header = read_lef(args.lef, args.cell)
    report.check("generated by" in lef_header, "LEF says which script generated it")
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signal = {name: pin["direction"] for name, pin in pins.items() if name not in supply}
    for use in ("POWER", "GROUND"):
        names = [name for name, pin in supply.items() if pin["use"] == use and pin["shapes"] > 0]
        report.check(bool(names), f"LEF has a {use.lower()} pin with shapes: {', '.join(names) or 'none'}")
    bare = [name for name, pin in pins.items() if pin["shapes"] == 0]
    report.check(not bare, f"LEF gives each of {len(pins)} pins a shape", bare)
    undirected = [name for name, direction in signal.items() if direction not in ("INPUT", "OUTPUT", "INOUT")]
    report.check(not undirected, f"LEF gives each of {len(signal)} signal pins a direction", undirected)
    layers = args.routing_layers.split(",")
    missing = [layer for layer in layers if layer not in obstructions]
    report.check(not missing, f"LEF has obstructions on {', '.join(layers)}", missing)

    # Netlists
    ports, netlist_header = read_ports(args.netlist, args.cell)
    report.check("generated by" in netlist_header, "netlist says which script generated it")
    differ = sorted(set(ports) ^ set(signal))
    wrong = sorted(name for name in set(ports) & set(signal) if ports[name] != signal[name])
    report.check(not differ and not wrong,
                 f"netlist ports equal the LEF's signal pins ({len(ports)} bits)",
                 [f"only in {'netlist' if name in ports else 'LEF'}: {name}" for name in differ]
                 + [f"{name}: netlist {ports[name]}, LEF {signal[name]}" for name in wrong])
    supply_ports, supply_header = read_ports(args.supply_netlist, args.cell)
    report.check("generated by" in supply_header, "netlist with supplies says which script generated it")
    expected = dict(signal)
    expected.update({name: "INOUT" for name in supply})
    differ = sorted(set(supply_ports) ^ set(expected))
    wrong = sorted(name for name in set(supply_ports) & set(expected) if supply_ports[name] != expected[name])
    report.check(not differ and not wrong,
                 f"netlist with supplies has the LEF's signal and supply pins ({', '.join(sorted(supply))})",
                 [f"only in {'netlist' if name in supply_ports else 'LEF'}: {name}" for name in differ]
                 + [f"{name}: netlist {supply_ports[name]}, LEF {expected[name]}" for name in wrong])

    # Liberty
    models = []
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"error: --liberty {entry}: give CORNER=FILE")
        models.append(Model(corner, path, args.cell))
    arc_patterns = args.arc_ports.split(",")
    arc_ports = sorted(name for name in signal if matches(name, arc_patterns))
    if not arc_ports:
        raise SystemExit(f"error: no LEF pin matches {args.arc_ports}")
    for model in models:
        report.note()
        report.note(f"{model.corner}: {model.path}")
        comment = model.library.attrs.get("comment", "")
        report.check("generated by" in comment or "generated by" in model.header,
                     f"{model.corner} model says which script generated it")
        differ = sorted(set(model.pins) ^ set(signal))
        wrong = sorted(name for name in set(model.pins) & set(signal)
                       if (model.pins[name] or "").upper() != signal[name])
        report.check(not differ and not wrong,
                     f"{model.corner} model has the LEF's {len(signal)} signal pins with their directions",
                     [f"only in {'model' if name in model.pins else 'LEF'}: {name}" for name in differ]
                     + [f"{name}: model {model.pins[name]}, LEF {signal[name]}" for name in wrong])
        without = []
        for name in arc_ports:
            types = {arc["type"] for arc in model.arcs.get(name, [])}
            if signal[name] == "INPUT":
                need = {"setup_rising", "hold_rising"}
                if not need <= types:
                    without.append(f"{name}: input without {' and '.join(sorted(need - types))}")
            elif not types & {"rising_edge", "falling_edge", "combinational"}:
                without.append(f"{name}: output without a clock-to-output arc")
        report.check(not without, f"{model.corner} model times the {len(arc_ports)} ports {args.arc_ports}", without)

    # Corner order: slowest first.
    report.note()
    outputs = sorted(name for name, direction in signal.items() if direction == "OUTPUT")
    clocks = sorted({arc["related"] for model in models for arcs in model.arcs.values()
                     for arc in arcs if arc["type"] in ("rising_edge", "setup_rising")})
    for slow, fast in zip(models, models[1:]):
        faults = []
        compared = 0
        for name in outputs:
            for early in (False, True):
                for table in ("cell_rise", "cell_fall"):
                    a = slow.figure(name, "rising_edge", table, early)
                    b = fast.figure(name, "rising_edge", table, early)
                    if a is None and b is None:
                        continue
                    compared += 1
                    if a is None or b is None or not a > b:
                        faults.append(f"{name} {'early' if early else 'late'} {table}: "
                                      f"{slow.corner} {show(a)}, {fast.corner} {show(b)}")
        for name in clocks:
            for kind, tables in (("max_clock_tree_path", ("cell_rise", "cell_fall")),
                                 ("min_clock_tree_path", ("cell_rise", "cell_fall")),
                                 ("minimum_period", ("rise_constraint",))):
                for table in tables:
                    a = slow.figure(name, kind, table)
                    b = fast.figure(name, kind, table)
                    compared += 1
                    if a is None or b is None or not a > b:
                        faults.append(f"{name} {kind} {table}: {slow.corner} {show(a)}, {fast.corner} {show(b)}")
        report.check(not faults and compared > 0,
                     f"{slow.corner} delays exceed {fast.corner} ones: {compared} clock-to-output, "
                     f"clock tree and minimum period figures", faults)

    # Figures
    report.note()
    report.note(f"figures at a clock transition of {CLOCK_SLEW:g} ps, data transition of {DATA_SLEW:g} ps "
                f"and load of {LOAD:g} fF, in ps (rise/fall; early values in the rows marked early)")
    report.note(f"{'port':<18} {'figure':<30} " + " ".join(f"{model.corner:>15}" for model in models))

    def cell(model, name, kind, early=False):
        values = [model.figure(name, kind, table, early) for table in
                  (("cell_rise", "cell_fall") if kind == "rising_edge" else ("rise_constraint", "fall_constraint"))]
        if None in values:
            return f"{'-':>15}"
        return f"{values[0]:7.1f}/{values[1]:<7.1f}"

    for name in [name for name in args.show.split(",") if name]:
        if name not in signal:
            raise SystemExit(f"error: --show {name} is no signal pin of the LEF")
        related = sorted({arc["related"] for arc in models[0].arcs.get(name, [])})
        if signal[name] == "OUTPUT":
            rows = [("clock-to-output", "rising_edge", False), ("clock-to-output early", "rising_edge", True)]
        else:
            rows = [("setup", "setup_rising", False), ("hold", "hold_rising", False)]
        for label, kind, early in rows:
            report.note(f"{name:<18} {label + ' ' + ','.join(related):<30} "
                        + " ".join(cell(model, name, kind, early) for model in models))

    report.note()
    report.note(f"{report.failures} failed" if report.failures else "all checks passed")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

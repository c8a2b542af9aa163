#!/usr/bin/env python3
"""Split a sign-off's workload power into memories, clock tree, sequential and combinational cells.

Usage: flow/scripts/power_split.py SIGNOFF_FOLDER [--limits signoff/dawson_acq.limits.toml] [--show-as NAME]

SIGNOFF_FOLDER is one configuration's sign-off folder (such as build/signoff/dawson_acq-eco); the script reads
  power/instances.tsv   the power check's table: instance, cell, internal_w, switching_w, leakage_w, total_w
  report.json           the sign-off's figures: power_mw and its parts
  power/macro*.lib      the Liberty copies of the memories that the power check read
  power/clocks.log      the power check's grouping of the cells (GROUP clock / GROUP sequential lines)
  activity/activity.tcl the pin activities that the power was computed with (for the memories' clock pins)
  layout/final.v        the netlist, to find the cells that feed only one memory's clock pin
and from --limits the specification's memory loads ([power] macro_mw, mW an instance of each memory cell).

How the sign-off's figure is composed, as its report.json and instances.tsv show it:
  power_mw = sum of total_w over instances.tsv + the macro_mw load of each memory instance
The loads show in no column or row of instances.tsv: they are added to each memory's total only in the
sign-off's sums, so they show only in report.json (power_mw, macro_power_mw). internal/switching/leakage_power_mw
are the columns' sums without the loads. The cells' groups are the power check's own:
  clock        an instance with an output pin that carries a clock in the timer (propagated from the SDC's
               clocks: clock buffers and inverters of the tree, clock gates, memory clock buffers)
  sequential   all_registers -cells that are not in the clock group (flops and latches)
  macro        memories (hard macros), whatever the lists above say; they carry the loads
  combinational every other instance (logic, tie cells, fillers and taps at zero)
Where clocks.log is missing, the script falls back to a rule on names: ICG cells and instances named
clkbuf*, clock_trunk*, memory_clock*, clk_*_delay* are the clock tree; DFF/SDF/DHL/DLL cells sequential. It
always prints how many instances the name rule would group otherwise than the one used.

Per memory it prints the load, the internal power of its clock pins (each pin's activity in the sign-off,
transitions a second, times the mean of the pin's rise_power and fall_power energies in the Liberty copy), the
rest of its internal power, switching, leakage and total (columns + load), and the cells that feed its clock
pins and nothing else (memory_clock buffers; in the low-power revision also the clock gate of its wrapper, such
as u_replay.g_snap[0].u_sram.u_clock_gate.u_cell), which count in the clock-tree group.

Exit status 1 when a line of instances.tsv cannot be read (fields, numbers, a total that is not the sum of
its parts), a file is missing, or the grand total (or one of the parts the report gives) differs from
report.json by more than 0.1 mW; 0 otherwise.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

try:
    import tomllib
except ImportError:  # Python < 3.11
    import tomli as tomllib

TOLERANCE_MW = 0.1
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Bad(Exception):
    """An input that cannot be read, or figures that do not agree."""


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def _liberty_tree(text):
    """Groups of a Liberty text as nested dicts: {'type', 'args', 'attrs', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack, index = [root], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        nxt = tokens[index + 1] if index + 1 < len(tokens) else None
        if nxt == ":":
            value, index = [], index + 2
            while index < len(tokens) and tokens[index] not in (";", "}") and not (
                    index + 1 < len(tokens) and tokens[index + 1] in (":", "(") and value):
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1]["attrs"][name] = " ".join(value)
        elif nxt == "(":
            close = tokens.index(")", index + 2)
            args = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"].setdefault(name, args)
        else:
            raise ValueError(f"unexpected token '{token}'")
    if len(stack) != 1:
        raise ValueError("unbalanced '{'")
    return root


def _energy_scale_pj(library):
    """pJ per unit of the library's internal power tables (capacitive_load_unit x voltage_unit^2)."""
    cap = library["attrs"].get("capacitive_load_unit", ["1", "pf"])
    farads = float(cap[0]) * {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}[cap[1].lower()]
    volts = re.fullmatch(r"([\d.]+)\s*(m?V)", library["attrs"].get("voltage_unit", "1V").replace(" ", ""))
    volts = float(volts[1]) * (1e-3 if volts[2] == "mV" else 1.0)
    return farads * volts * volts / 1e-12


def clock_pins(text, cell):
    """{clock pin of cell: (rise pJ, fall pJ)}: the internal energy of each edge on the pin, from a Liberty text.

    The energies are the mean of each table's values (the kit's memories give the same value at every slew)."""
    tree = _liberty_tree(text)
    libraries = [group for group in tree["groups"] if group["type"] == "library"]
    for library in libraries:
        for group in library["groups"]:
            if group["type"] != "cell" or group["args"] != [cell]:
                continue
            scale, pins = _energy_scale_pj(library), {}
            for pin in group["groups"]:
                if pin["type"] != "pin" or pin["attrs"].get("clock") != "true":
                    continue
                powers = [power for power in pin["groups"] if power["type"] == "internal_power"]
                if len(powers) != 1 or "when" in powers[0]["attrs"]:
                    raise ValueError(f"clock pin {pin['args'][0]} has {len(powers)} internal_power groups or a condition")
                edge = {}
                for table in powers[0]["groups"]:
                    if table["type"] in ("rise_power", "fall_power"):
                        values = [float(value) for row in table["attrs"].get("values", []) for value in row.split(",")]
                        if not values:
                            raise ValueError(f"{table['type']} of {pin['args'][0]} has no values")
                        edge[table["type"]] = sum(values) / len(values) * scale
                if set(edge) != {"rise_power", "fall_power"}:
                    raise ValueError(f"clock pin {pin['args'][0]} lacks rise_power or fall_power")
                pins[pin["args"][0]] = (edge["rise_power"], edge["fall_power"])
            if not pins:
                raise ValueError(f"{cell} has no clock pin with internal power")
            return pins
    raise ValueError(f"no cell {cell}")


def liberty_cells(text):
    tree = _liberty_tree(text)
    return [group["args"][0] for library in tree["groups"] if library["type"] == "library"
            for group in library["groups"] if group["type"] == "cell"]


# -----------------------------------------------------------------------------
# Sign-off folder
# -----------------------------------------------------------------------------
def read_instances(path, shown):
    lines = path.read_text().splitlines()
    path = shown(path)
    if not lines or lines[0].split("\t") != HEADER:
        raise Bad(f"{path}: the first line is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Bad(f"{path}:{number}: {len(fields)} fields, not 6: '{line[:120]}'")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Bad(f"{path}:{number}: not numbers: '{line[:120]}'") from None
        # Liberty's internal power tables may hold small negative values, so
        # a cell's internal power may be below zero; the others may not.
        if not all(math.isfinite(value) for value in values) or min(values[1:]) < 0:
            raise Bad(f"{path}:{number}: a power that is not finite, or a negative switching, leakage or total "
                      f"power: '{line[:120]}'")
        internal, switching, leakage, total = values
        # The timer sums in single precision: a few parts in 1e8
        if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
            raise Bad(f"{path}:{number}: total_w {total} is not internal + switching + leakage "
                      f"({internal + switching + leakage}): '{line[:120]}'")
        if fields[0] in rows:
            raise Bad(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                           "total": total}
    if not rows:
        raise Bad(f"{path}: no instances")
    return rows


def read_groups(path):
    """{instance: 'clock' or 'sequential'} as the power check builds it (later lines win: clock after sequential)."""
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M):
        groups[name] = group
    if not groups:
        raise Bad(f"{path}: no GROUP lines")
    return groups


def name_group(instance, cell):
    """The fallback rule on names."""
    if cell.startswith("ICG") or re.match(r"(clkbuf|clock_trunk|memory_clock|clk_\w+_delay)", instance):
        return "clock"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "sequential"
    return "combinational"


def read_activity(path, wanted):
    """{pin: transitions a second} for the pins in wanted ('instance.pin'), from the sign-off's activity script."""
    found = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if "u_macro" not in line and not any(name in line for name in wanted):
                continue
            match = pattern.match(line.rstrip("\n"))
            if match:
                name = match[1].replace("\\[", "[").replace("\\]", "]")
                if name in wanted:
                    found[name] = float(match[2])
    return found


def read_netlist(path):
    """{net: [(instance, pin)]} and {instance: {pin: net}} of the single-net pin connections of a flat netlist."""
    text = path.read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    nets, pins_of = {}, {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instance = match[2].lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", match[3]):
            net = net.strip().lstrip("\\")
            connections[pin] = net
            nets.setdefault(net, []).append((instance, pin))
        pins_of[instance] = connections
    return nets, pins_of


OUTPUTS = ("Y", "GCLK", "Q", "QN")
CLOCK_INPUTS = ("A", "CLK")


def dedicated_clock_cells(memory, clock_pin_names, nets, pins_of):
    """Cells that feed the memory's clock pins and nothing else, nearest the pins first."""
    found = []
    for pin in clock_pin_names:
        net = pins_of.get(memory, {}).get(pin)
        while net is not None:
            sinks = {instance for instance, sink_pin in nets.get(net, []) if sink_pin not in OUTPUTS}
            drivers = [instance for instance, driver_pin in nets.get(net, []) if driver_pin in OUTPUTS]
            if sinks - {memory} - set(found) or len(drivers) != 1:
                break
            driver = drivers[0]
            if driver not in found:
                found.append(driver)
            net = next((pins_of[driver][name] for name in CLOCK_INPUTS if name in pins_of[driver]), None)
    return found


LABELS = [(r"u_replay\.g_snap\[(\d+)\]", "SNAP"), (r"u_code\.g_rep\[(\d+)\]", "REP"),
          (r"u_coherent\.g_memory\[(\d+)\]", "COH"), (r"u_noncoherent\.g_memory\[(\d+)\]", "NC")]  # the plan's names


def label_of(instance):
    for pattern, label in LABELS:
        if match := re.match(pattern, instance):
            return label + match[1]
    return "-"


def memory_order(instance):
    label = label_of(instance)
    kinds = [kind for _, kind in LABELS]
    kind = label.rstrip("0123456789")
    return (kinds.index(kind) if kind in kinds else len(kinds), instance)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def split(folder, limits, show):
    def shown(path):
        return str(path).replace(str(folder), show)

    for name in ("power/instances.tsv", "report.json"):
        if not (folder / name).is_file():
            raise Bad(f"no {shown(folder / name)}")
    rows = read_instances(folder / "power" / "instances.tsv", shown)
    try:
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        reported = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Bad(f"{shown(folder / 'report.json')}: no figures.power_mw ({error})") from None

    # Memories: cells of the power check's macro Liberty copies; their clock pins and energies
    energies = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        for cell in liberty_cells(text):
            try:
                energies[cell] = clock_pins(text, cell)
            except ValueError as error:
                raise Bad(f"{shown(path)}: {error}") from None
    try:
        loads = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Bad(f"cannot read the loads of {limits}: {error}") from None
    memory_cells = set(energies) | set(loads)
    memories = sorted(name for name, row in rows.items() if row["cell"] in memory_cells)
    if not memories:
        raise Bad("no memory instance in instances.tsv")
    missing = sorted({rows[name]["cell"] for name in memories} - set(energies))
    if missing:
        raise Bad(f"no Liberty copy in {shown(folder / 'power')} for {', '.join(missing)}")

    # Clock-pin activity of each memory
    wanted = {f"{memory}.{pin}" for memory in memories for pin in energies[rows[memory]["cell"]]}
    activity_path = folder / "activity" / "activity.tcl"
    if not activity_path.is_file():
        raise Bad(f"no {shown(activity_path)}")
    activity = read_activity(activity_path, wanted)
    if lost := sorted(wanted - set(activity)):
        raise Bad(f"{shown(activity_path)} gives no activity for {', '.join(lost)}")

    # Groups
    groups_path = folder / "power" / "clocks.log"
    if groups_path.is_file():
        listed = read_groups(groups_path)
        rule = (f"the power check's own groups ({shown(groups_path)}): clock = an output pin carries a clock in "
                f"the timer; sequential = all_registers; memories apart; the rest combinational")
        group_of = {name: listed.get(name, "combinational") for name in rows}
    else:
        rule = "names (no power/clocks.log): ICG*, clkbuf*, clock_trunk*, memory_clock*, clk_*_delay* = clock; DFF/SDF/DHL/DLL = sequential"
        group_of = {name: name_group(name, row["cell"]) for name, row in rows.items()}
    for memory in memories:
        group_of[memory] = "macro"
    by_names = sum(1 for name, row in rows.items() if name not in memories and name_group(name, row["cell"]) != group_of[name])

    # Cells that feed one memory's clock pins only
    netlist_path = folder / "layout" / "final.v"
    feeding = {}
    if netlist_path.is_file():
        nets, pins_of = read_netlist(netlist_path)
        for memory in memories:
            feeding[memory] = dedicated_clock_cells(memory, list(energies[rows[memory]["cell"]]), nets, pins_of)
        feeding_rule = f"the cells that feed its clock pins and nothing else, in {shown(netlist_path)}"
    else:
        for memory in memories:
            scope = memory.rsplit(".", 1)[0] + "."
            feeding[memory] = sorted(name for name in rows if name.startswith(scope) and group_of[name] == "clock")
        feeding_rule = "the clock-tree cells in the memory's wrapper (no layout/final.v)"

    out = []
    period_ns = figures.get("period_clk_core_ns") or figures.get("period_ns")
    out.append(f"sign-off folder: {show} ({report.get('name', '?')}, verdict {report.get('verdict', '?')}); "
               f"loads: {limits.name} [power] macro_mw")
    out.append(f"workload: {figures.get('workload_ns', float('nan')):.1f} ns; clk_core {period_ns} ns; "
               f"{len(rows)} instances in power/instances.tsv")
    out.append("")

    # (a) memories
    out.append("(a) Memories, mW. load = the specification's macro_mw, added by the sign-off to each memory's total; "
               "clock pin = internal power of its clock pins (activity x mean edge energy of the Liberty copy); "
               "edges/cycle = the pins' rising edges a clk_core cycle")
    head = (f"  {'memory':6} {'cell':17} {'load':>6} {'clock pin':>9} {'other int':>9} {'switching':>9} "
            f"{'leakage':>8} {'total':>8}  {'edges/cycle':11}  instance")
    out.append(head)
    out.append("  " + "-" * (len(head) - 2))
    sums = dict(load=0.0, clock=0.0, other=0.0, switching=0.0, leakage=0.0, total=0.0)
    for memory in sorted(memories, key=memory_order):
        row, cell = rows[memory], rows[memory]["cell"]
        load = float(loads.get(cell, 0.0))
        clock_w = sum(activity[f"{memory}.{pin}"] * (rise + fall) / 2 * 1e-12 for pin, (rise, fall) in energies[cell].items())
        other_w = row["internal"] - clock_w
        if other_w < -1e-6 * max(row["internal"], 1e-9):
            raise Bad(f"{memory}: its clock pins' internal power {clock_w * 1e3:.5f} mW exceeds its internal "
                      f"power {row['internal'] * 1e3:.5f} mW")
        edges = " ".join(f"{pin} {activity[f'{memory}.{pin}'] / 2 * (period_ns or 1) * 1e-9:.3f}" for pin in energies[cell])
        total = row["total"] * 1e3 + load
        values = dict(load=load, clock=clock_w * 1e3, other=other_w * 1e3, switching=row["switching"] * 1e3,
                      leakage=row["leakage"] * 1e3, total=total)
        for key in sums:
            sums[key] += values[key]
        out.append(f"  {label_of(memory):6} {cell:17} {load:6.3f} {values['clock']:9.4f} {values['other']:9.4f} "
                   f"{values['switching']:9.5f} {values['leakage']:8.4f} {total:8.4f}  {edges:11}  {memory}")
        for name in feeding[memory]:
            cells = rows.get(name)
            if cells:
                out.append(f"  {'':6} + clock cell {name} ({cells['cell']}, {group_of[name]} group): "
                           f"{cells['total'] * 1e3:.4f} mW (int {cells['internal'] * 1e3:.4f}, sw {cells['switching'] * 1e3:.4f}, "
                           f"leak {cells['leakage'] * 1e3:.5f})")
    out.append("  " + "-" * (len(head) - 2))
    out.append(f"  {'sum':6} {str(len(memories)) + ' memories':17} {sums['load']:6.3f} {sums['clock']:9.4f} "
               f"{sums['other']:9.4f} {sums['switching']:9.5f} {sums['leakage']:8.4f} {sums['total']:8.4f}")
    pins = sum(len(energies[rows[memory]["cell"]]) for memory in memories)
    out.append(f"  {pins} clock pins; Liberty energy an edge: "
               + ", ".join(f"{cell} {pin} {rise:g}/{fall:g} pJ" for cell, pinset in sorted(energies.items())
                           for pin, (rise, fall) in pinset.items()))
    out.append(f"  clock cells listed under a memory: {feeding_rule}; their power is in the clock-tree group below")
    out.append("")

    # (b) standard cells
    def total_of(names):
        part = dict(count=len(names), internal=0.0, switching=0.0, leakage=0.0, total=0.0)
        for name in names:
            for key in ("internal", "switching", "leakage", "total"):
                part[key] += rows[name][key] * 1e3
        return part

    def line(title, part, indent=2):
        return (f"{' ' * indent}{title:{40 - indent}} {part['count']:7d} {part['internal']:9.4f} {part['switching']:9.4f} "
                f"{part['leakage']:8.4f} {part['total']:8.4f}")

    clock = [name for name in rows if group_of[name] == "clock"]
    memory_feed = {name for memory in memories for name in feeding[memory]}
    out.append(f"(b) Standard cells, mW. Groups: {rule}")
    out.append(f"    (the name rule would group {by_names} instances otherwise)")
    out.append(f"  {'group':38} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    gates = [name for name in clock if rows[name]["cell"].startswith("ICG")]
    registers = [name for name in clock if re.match(r"(DFF|SDF|DHL|DLL)", rows[name]["cell"])]
    buffers = [name for name in clock if name not in gates and name not in registers]
    parts = {}
    for group in ("clock", "sequential", "combinational"):
        names = [name for name in rows if group_of[name] == group]
        parts[group] = total_of(names)
        out.append(line({"clock": "clock tree", "sequential": "sequential", "combinational": "combinational"}[group],
                        parts[group]))
        if group == "clock":
            out.append(line("buffers and inverters", total_of(buffers), 4))
            out.append(line("clock gates (ICG)", total_of(gates), 4))
            if registers:
                out.append(line("registers driving clocks", total_of(registers), 4))
            out.append(line("of which feed one memory only", total_of(sorted(memory_feed)), 4))
            memory_gates = [name for name in sorted(memory_feed) if rows[name]["cell"].startswith("ICG")]
            out.append(line("of which memory clock gates", total_of(memory_gates), 4))
    if stray := sorted({group_of[name] for name in rows} - {"clock", "sequential", "combinational", "macro"}):
        raise Bad(f"groups the script does not know: {', '.join(stray)}")
    cells_part = {key: sum(parts[group][key] for group in parts) for key in ("count", "internal", "switching", "leakage", "total")}
    out.append(line("standard cells", cells_part))
    out.append("")

    # (c) totals
    columns = {key: sum(row[key] for row in rows.values()) * 1e3 for key in ("internal", "switching", "leakage", "total")}
    grand = columns["total"] + sums["load"]
    out.append("(c) Totals, mW")
    out.append(f"  instances.tsv columns: internal {columns['internal']:.4f} + switching {columns['switching']:.4f} "
               f"+ leakage {columns['leakage']:.4f} = {columns['total']:.4f}")
    out.append(f"  memories {sums['total']:.4f} (of which loads {sums['load']:.4f}, Liberty {sums['total'] - sums['load']:.4f}; "
               f"clock pins {sums['clock']:.4f}) + standard cells {cells_part['total']:.4f} = {sums['total'] + cells_part['total']:.4f}")
    out.append(f"  grand total = columns {columns['total']:.4f} + loads {sums['load']:.4f} = {grand:.4f} mW")

    checks = [("power_mw", grand), ("internal_power_mw", columns["internal"]),
              ("switching_power_mw", columns["switching"]), ("leakage_power_mw", columns["leakage"]),
              ("macro_power_mw", sums["total"])]
    if groups_path.is_file():
        checks += [(f"{group}_power_mw", parts[group]["total"]) for group in parts]
    failed = []
    for key, mine in checks:
        if key not in figures:
            if key == "power_mw":
                raise Bad("report.json has no power_mw")
            continue
        theirs = float(figures[key])
        ok = abs(mine - theirs) <= TOLERANCE_MW
        out.append(f"  check {key:24} report {theirs:9.4f}  here {mine:9.4f}  {'ok' if ok else 'DIFFERS'}")
        if not ok:
            failed.append(f"{key}: here {mine:.4f} mW, report.json {theirs:.4f} mW")
    if abs(sums["total"] + cells_part["total"] - grand) > 1e-6:
        failed.append(f"memories and standard cells make {sums['total'] + cells_part['total']:.4f} mW, not {grand:.4f}")
    return out, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="a sign-off folder, such as build/signoff/dawson_acq-eco")
    parser.add_argument("--limits", type=Path, default=Path(__file__).resolve().parents[2] / "signoff" / "dawson_acq.limits.toml",
                        help="the specification's limits with [power] macro_mw (default signoff/dawson_acq.limits.toml)")
    parser.add_argument("--show-as", help="the folder's name in the output (default: as given)")
    args = parser.parse_args()
    folder = args.folder.resolve()
    try:
        out, failed = split(folder, args.limits, args.show_as or str(args.folder))
    except (Bad, OSError) as error:
        print(f"power_split: FAIL: {error}")
        return 1
    print("\n".join(out))
    for problem in failed:
        print(f"power_split: FAIL: {problem} (tolerance {TOLERANCE_MW} mW)")
    if failed:
        return 1
    print(f"power_split: PASS: the split adds up to the sign-off's {grand_of(out)} mW within {TOLERANCE_MW} mW")
    return 0


def grand_of(out):
    return next(line.split("=")[-1].split()[0] for line in out if line.strip().startswith("grand total"))


if __name__ == "__main__":
    sys.exit(main())

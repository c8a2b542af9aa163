#!/usr/bin/env python3
# =============================================================================
# design_files.py - LEF, DEF and flat Verilog readers for checks
# =============================================================================

import re

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

FLOP          = re.compile(r"^(DFF|SDF)")
CLOCK_GATE    = re.compile(r"^ICG")
PASS_THROUGH  = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING     = re.compile(r"^(INV|CKINV)")
THRESHOLD     = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS      = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class DesignError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name       = name
        self.kind       = ""
        self.width      = 0.0
        self.height     = 0.0
        self.directions = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_physical(self):
        return self.kind in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") or \
            self.name.startswith(("TAPCELL", "FILLER", "DECAP"))

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "INPUT"]


def read_lef(paths, sites=None):
    """Map of macro name to Macro, over all the files given; sites, if a
    dict is given, get their sizes as (width, height)."""
    macros = {}
    for path in paths:
        macro = None
        pin   = None
        site  = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    if words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    elif words[0] == "SIZE" and site is not None and sites is not None:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END" and len(words) > 1 and words[1] == site:
                        site = None
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro.width  = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.directions.setdefault(pin, "")
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                        pin   = None
    if not macros:
        raise DesignError("no MACRO found in the LEF files")
    return macros


# -----------------------------------------------------------------------------
# Netlist held by both readers
# -----------------------------------------------------------------------------

class Netlist:
    """Instances with their masters and places, and nets with their pins.

    A net's pins are (instance, pin) pairs; a port appears as ("PIN", port).
    """

    def __init__(self):
        self.masters    = {}
        self.places     = {}
        self.port_nets  = {}
        self.port_kinds = {}
        self.nets       = {}
        self.pin_nets   = {}
        self.die        = None
        self.rows       = []

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))
        if instance == "PIN":
            self.port_nets[pin] = net
        else:
            self.pin_nets[(instance, pin)] = net

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def check_masters(self, macros):
        unknown = sorted({master for master in self.masters.values() if master not in macros})
        if unknown:
            raise DesignError(f"masters missing from the LEF: {', '.join(unknown[:10])}")

    def loads(self, net, macros):
        """Input pins and output ports on a net."""
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.port_kinds.get(pin) == "OUTPUT":
                    found.append((instance, pin))
            elif macros[self.masters[instance]].directions.get(pin) == "INPUT":
                found.append((instance, pin))
        return found

    def drivers(self, net, macros):
        """Output pins and input ports on a net."""
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.port_kinds.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif macros[self.masters[instance]].directions.get(pin) == "OUTPUT":
                found.append((instance, pin))
        return found


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_statements(path, wanted):
    """Yields (section, words) for each statement of the wanted sections."""
    section = None
    words   = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in wanted or tokens[0] in ("DIEAREA", "ROW", "UNITS"):
                    if tokens[0] in ("DIEAREA", "ROW", "UNITS"):
                        yield tokens[0], tokens
                    else:
                        section = tokens[0]
                        words   = []
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section and not words:
                section = None
                continue
            words.extend(tokens)
            if words and words[-1] == ";":
                yield section, words
                words = []
    if section is not None:
        raise DesignError(f"{path}: section {section} has no END")


def read_def(path):
    netlist = Netlist()
    units   = None
    found   = set()
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        found.add(section)
        if section == "UNITS":
            units = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            netlist.die = numbers[:4]
        elif section == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y   = float(words[3]), float(words[4])
            count  = int(words[7]), int(words[9])
            step   = (float(words[11]), float(words[12])) if "STEP" in words else (0.0, 0.0)
            netlist.rows.append((words[2], x, y, count, step))
        elif section == "COMPONENTS":
            if words[0] != "-":
                continue
            name = unescape(words[1])
            netlist.masters[name] = words[2]
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    netlist.places[name] = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        elif section == "PINS":
            if words[0] != "-":
                continue
            name = words[1]
            if "DIRECTION" in words:
                netlist.port_kinds[name] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            if words[0] != "-":
                continue
            net   = unescape(words[1])
            index = 2
            while index < len(words) and words[index] == "(":
                netlist.connect(net, unescape(words[index + 1]), words[index + 2])
                index += 4
    for section in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS"):
        if section not in found:
            raise DesignError(f"{path}: no {section} section")
    if not netlist.masters:
        raise DesignError(f"{path}: no component")
    netlist.units = units
    return netlist


# -----------------------------------------------------------------------------
# Flat Verilog
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<symbol>[()\[\]{};,.:#=])
""", re.VERBOSE | re.DOTALL)


def verilog_tokens(text):
    tokens   = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise DesignError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        if match.lastgroup not in ("space", "comment", "attribute"):
            tokens.append(match.group())
        position = match.end()
    return tokens


def read_verilog(path, top):
    """The top module of a flat netlist: instances, their nets and the ports."""
    with open(path, encoding="utf-8") as handle:
        tokens = verilog_tokens(handle.read())

    netlist = Netlist()
    ranges  = {}
    index   = 0
    while index < len(tokens) and not (tokens[index] == "module" and unescape(tokens[index + 1]) == top):
        index += 1
    if index >= len(tokens):
        raise DesignError(f"{path}: module {top} not found")
    while tokens[index] != ";":
        index += 1
    index += 1

    def net_bits(at):
        """Bits of one connection expression, and the index after it."""
        if tokens[at] == "{":
            bits = []
            at  += 1
            while tokens[at] != "}":
                part, at = net_bits(at)
                bits.extend(part)
                if tokens[at] == ",":
                    at += 1
            return bits, at + 1
        word = unescape(tokens[at])
        if tokens[at + 1] == "[" and tokens[at + 3] == "]":
            return [f"{word}[{tokens[at + 2]}]"], at + 4
        if tokens[at + 1] == "[" and tokens[at + 3] == ":":
            high, low = int(tokens[at + 2]), int(tokens[at + 4])
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)], at + 6
        if "'" in word:
            return [None], at + 1
        if word in ranges:
            high, low = ranges[word]
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)], at + 1
        return [word], at + 1

    while tokens[index] != "endmodule":
        word = tokens[index]
        if word in ("input", "output", "inout", "wire"):
            index += 1
            bounds = None
            if tokens[index] == "[":
                bounds = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = unescape(tokens[index])
                    if bounds:
                        ranges[name] = bounds
                    if word != "wire":
                        high, low = bounds if bounds else (None, None)
                        bits = [name] if bounds is None else \
                            [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            netlist.port_kinds[bit] = word.upper()
                            netlist.connect(bit, "PIN", bit)
                index += 1
            index += 1
            continue
        if word == "assign":
            left, index = net_bits(index + 1)
            right, index = net_bits(index + 1)
            raise DesignError(f"{path}: assign {left[0]} = {right[0]} is not read; write the netlist without assigns")
        master = unescape(word)
        name   = unescape(tokens[index + 1])
        index += 2
        if tokens[index] != "(":
            raise DesignError(f"{path}: instance {name} of {master} has no connection list")
        netlist.masters[name] = master
        index += 1
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise DesignError(f"{path}: instance {name} has a connection by order")
            pin = unescape(tokens[index + 1])
            index += 3
            if tokens[index - 1] != "(":
                raise DesignError(f"{path}: instance {name} pin {pin} is malformed")
            if tokens[index] == ")":
                index += 1
                continue
            bits, index = net_bits(index)
            if tokens[index] != ")":
                raise DesignError(f"{path}: instance {name} pin {pin} is malformed")
            index += 1
            if len(bits) == 1:
                if bits[0] is not None:
                    netlist.connect(bits[0], name, pin)
            else:
                for offset, bit in enumerate(bits):
                    if bit is not None:
                        netlist.connect(bit, name, f"{pin}[{len(bits) - 1 - offset}]")
        index += 2
    return netlist


# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

def clock_domains(netlist, macros, clocks):
    """Map of flop name to the clock port that reaches its CLK pin.

    The clocks are followed through buffers, inverters and clock gates. A flop
    that two clocks reach, or none, and a clock that reaches logic, are errors.
    """
    domains  = {}
    problems = []
    for clock in clocks:
        if clock not in netlist.port_nets:
            raise DesignError(f"clock port {clock} not found")
        front = [netlist.port_nets[clock]]
        seen  = set(front)
        while front:
            net   = front.pop()
            for instance, pin in netlist.loads(net, macros):
                if instance == "PIN":
                    problems.append(f"{clock} reaches output port {pin}")
                    continue
                master = netlist.masters[instance]
                macro  = macros[master]
                follow = None
                if FLOP.match(master) and pin == "CLK":
                    if instance in domains and domains[instance] != clock:
                        problems.append(f"{instance} is clocked by {domains[instance]} and {clock}")
                    domains[instance] = clock
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    follow = "GCLK"
                elif PASS_THROUGH.match(master):
                    follow = macro.outputs()[0]
                elif macro.is_block():
                    continue
                else:
                    problems.append(f"{clock} reaches {instance}/{pin} ({master})")
                if follow:
                    out = netlist.net_of(instance, follow)
                    if out is not None and out not in seen:
                        seen.add(out)
                        front.append(out)
    flops = [name for name, master in netlist.masters.items() if FLOP.match(master)]
    unclocked = [name for name in flops if name not in domains]
    if unclocked:
        problems.append(f"{len(unclocked)} flops reached by no clock, such as {unclocked[0]}")
    if problems:
        raise DesignError("; ".join(problems[:5]))
    return domains

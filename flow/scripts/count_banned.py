#!/usr/bin/env python3
# =============================================================================
# count_banned.py - cells banned by the kit update in a netlist
# =============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

# -----------------------------------------------------------------------------
# Cell names
# -----------------------------------------------------------------------------

BANNED_BASES    = ["AOI22", "AOI31", "OAI22", "OAI31", "A2O1A1I", "O2A1O1I"]
BANNED_STRENGTH = "xp33"
FLAVOURS        = ["R", "L", "SL"]
BANNED_CELLS    = [f"{base}{BANNED_STRENGTH}_ASAP7_75t_{flavour}"
                   for base in BANNED_BASES for flavour in FLAVOURS]

STANDARD_CELL   = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY   = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO_DEFAULT   = ["fakeram*", "fakeregfile*"]

DECLARATIONS    = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
                   "supply0", "supply1", "assign", "parameter", "localparam",
                   "defparam", "genvar", "integer", "logic"}

# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{};,.#:=+\-*/<>!~&|^?@])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens   = []
    position = 0
    line     = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute", "directive"):
            tokens.append((kind, match.group(), line))
        line    += match.group().count("\n")
        position = match.end()
    return tokens


def skip_balanced(tokens, index):
    """Index after the group that opens at tokens[index]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = [pairs[tokens[index][1]]]
    index += 1
    while stack:
        if index >= len(tokens):
            raise NetlistError("file ends inside brackets")
        text = tokens[index][1]
        if tokens[index][0] == "symbol" and text in pairs:
            stack.append(pairs[text])
        elif tokens[index][0] == "symbol" and text == stack[-1]:
            stack.pop()
        index += 1
    return index


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index][1] != ";":
        index += 1
    if index >= len(tokens):
        raise NetlistError("file ends inside a statement")
    return index + 1


def read_modules(text):
    """Map of module name to a Counter of the masters it instantiates."""
    tokens  = tokenize(text)
    modules = {}
    index   = 0

    while index < len(tokens):
        kind, word, line = tokens[index]
        if word != "module":
            raise NetlistError(f"line {line}: expected 'module', found {word!r}")
        module_name = tokens[index + 1][1]
        index       = skip_statement(tokens, index + 2)
        masters     = Counter()

        while True:
            if index >= len(tokens):
                raise NetlistError(f"module {module_name} has no endmodule")
            kind, word, line = tokens[index]

            if word == "endmodule":
                index += 1
                break

            if kind == "name" and word in DECLARATIONS:
                index = skip_statement(tokens, index)
                continue

            # Instance: master [#(...)] name [range] ( connections ) ;
            if kind not in ("name", "escaped"):
                raise NetlistError(f"line {line}: unexpected {word!r} in module {module_name}")
            master = word.lstrip("\\")
            index += 1
            if tokens[index][1] == "#":
                index = skip_balanced(tokens, index + 1)
            if tokens[index][0] not in ("name", "escaped"):
                raise NetlistError(f"line {line}: instance of {master} has no name")
            index += 1
            if tokens[index][1] == "[":
                index = skip_balanced(tokens, index)
            if tokens[index][1] != "(":
                raise NetlistError(f"line {line}: instance of {master} has no connection list")
            index = skip_balanced(tokens, index)
            if tokens[index][1] != ";":
                raise NetlistError(f"line {line}: instance of {master} is not ended by ';'")
            index += 1
            masters[master] += 1

        if module_name in modules:
            raise NetlistError(f"module {module_name} is defined twice")
        modules[module_name] = masters

    if not modules:
        raise NetlistError("no module found")
    return modules


def flatten(modules, top):
    """Leaf masters of the top, each counted once per flat instance."""
    leaves = Counter()

    def walk(name, multiplier, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                walk(master, multiplier * count, path + [name])
            else:
                leaves[master] += multiplier * count

    walk(top, 1, [])
    return leaves


def find_top(modules):
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {sorted(tops)}: give --top")
    return tops[0]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count the cells that the kit update bans.")
    parser.add_argument("netlist")
    parser.add_argument("--budget", type=float, default=5.0,
                        help="largest share of standard cells, in percent (default 5)")
    parser.add_argument("--report", action="store_true",
                        help="report the share without a budget (the frozen database, whose share is the "
                             "ECO's starting point); an unreadable netlist still fails")
    parser.add_argument("--top", help="top module (default: the one module nothing instantiates)")
    parser.add_argument("--macro", action="append", dest="macros",
                        help="name pattern of a macro master, left out of the count (repeatable)")
    arguments = parser.parse_args()
    macro_patterns = arguments.macros or MACRO_DEFAULT

    try:
        with open(arguments.netlist, encoding="utf-8") as handle:
            modules = read_modules(handle.read())
        top = arguments.top or find_top(modules)
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        leaves = flatten(modules, top)
    except (OSError, NetlistError) as error:
        print(f"count_banned: {arguments.netlist}: {error}")
        return 2

    standard  = Counter()
    physical  = 0
    macros    = 0
    unknown   = []
    for master, count in leaves.items():
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        elif STANDARD_CELL.match(master):
            standard[master] += count
        else:
            unknown.append(master)

    # A master that is neither a kit cell nor a listed macro makes the share meaningless
    if unknown:
        print(f"count_banned: {arguments.netlist}: unknown masters {', '.join(sorted(unknown))}")
        return 2

    total = sum(standard.values())
    if total == 0:
        print(f"count_banned: {arguments.netlist}: no standard cell found")
        return 2

    banned = sum(standard[cell] for cell in BANNED_CELLS)
    share  = 100.0 * banned / total

    print(f"netlist          {arguments.netlist}")
    print(f"top              {top}")
    for cell in BANNED_CELLS:
        print(f"{cell:<28} {standard[cell]:>8}")
    print(f"{'banned':<28} {banned:>8}")
    print(f"{'standard cells':<28} {total:>8}")
    print(f"{'physical-only cells':<28} {physical:>8}  (not counted)")
    print(f"{'macros':<28} {macros:>8}  (not counted)")

    if arguments.report:
        print(f"banned share {share:.2f}% of standard cells ({banned} of {total}), reported without a budget")
        return 0
    within = share <= arguments.budget
    verdict = "within budget" if within else "OVER BUDGET"
    print(f"banned share {share:.2f}% of standard cells, budget {arguments.budget:.2f}%: {verdict}")
    return 0 if within else 1


if __name__ == "__main__":
    sys.exit(main())

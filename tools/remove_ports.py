#!/usr/bin/env python3
# =============================================================================
# remove_ports.py - output ports taken off a flat netlist copy
# =============================================================================
#
# Usage: tools/remove_ports.py SOURCE COPY PORT...
# Each port leaves the top's port list and its declaration becomes a wire.

import re
import sys

# -----------------------------------------------------------------------------
# Removal
# -----------------------------------------------------------------------------

def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+[\w$\\]+\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            raise ValueError(f"port {port} is not in the header once")
        names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(
            lambda match: match.group(1) + "wire" + (match.group(2) or "") + " " + port + ";", text)
        if count != 1:
            raise ValueError(f"output {port} is not declared once")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py SOURCE COPY PORT...")
    source, copy, *ports = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    try:
        text = remove_ports(text, ports)
    except ValueError as error:
        sys.exit(f"remove_ports: {source}: {error}")
    with open(copy, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()

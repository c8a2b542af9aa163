#!/usr/bin/env python3
# =============================================================================
# scan_check.py - scan chains traced in a DEF against the rules
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys

from design_files import (DesignError, FLOP, INVERTING, PASS_THROUGH, clock_domains,
                          read_def, read_lef)

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def reached(netlist, macros, net, parity, scan_out):
    """SI pins and scan output ports behind a net through buffers and inverters."""
    found = []
    front = [(net, parity)]
    seen  = {net}
    while front:
        net, parity = front.pop()
        for instance, pin in netlist.loads(net, macros):
            if instance == "PIN":
                if re.fullmatch(rf"{scan_out}\[\d+\]", pin):
                    found.append(("port", pin, parity))
                continue
            master = netlist.masters[instance]
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, parity))
            elif PASS_THROUGH.match(master):
                out = netlist.net_of(instance, macros[master].outputs()[0])
                if out is not None and out not in seen:
                    seen.add(out)
                    front.append((out, parity ^ (1 if INVERTING.match(master) else 0)))
    return found


def trace_chain(netlist, macros, port, scan_out):
    """Flops with their parities from a scan input port, and the scan output."""
    net = netlist.port_nets.get(port)
    if net is None:
        raise DesignError(f"{port} is not connected")
    flops  = []
    parity = 0
    seen   = set()
    while True:
        ahead = reached(netlist, macros, net, parity, scan_out)
        if len(ahead) != 1:
            where = flops[-1][0] if flops else port
            names = ", ".join(name for _, name, _ in ahead[:4]) or "nothing"
            raise DesignError(f"chain from {port}: after {where} comes {names}")
        kind, name, parity = ahead[0]
        if kind == "port":
            return flops, name, parity
        if name in seen:
            raise DesignError(f"chain from {port} loops at {name}")
        seen.add(name)
        flops.append((name, parity))
        net = netlist.net_of(name, "QN")
        if net is None:
            raise DesignError(f"chain from {port}: {name}/QN is not connected")
        parity ^= 1


# -----------------------------------------------------------------------------
# Order files
# -----------------------------------------------------------------------------

def read_order(path):
    header = {}
    flops  = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"# chain (\d+), (\S+), (\d+) flops, (\S+) to (\S+)$", line.strip())
            if match:
                header = {"domain": match.group(2), "length": int(match.group(3)),
                          "scan_in": match.group(4), "scan_out": match.group(5)}
                continue
            match = re.match(r"# scan output parity ([01])$", line.strip())
            if match:
                header["parity"] = int(match.group(1))
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or words[1] not in ("0", "1"):
                raise DesignError(f"{path}: unreadable line {line.strip()!r}")
            flops.append((words[2], int(words[1])))
    if set(header) != {"domain", "length", "scan_in", "scan_out", "parity"}:
        raise DesignError(f"{path}: header incomplete")
    return header, flops


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a DEF and check them.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF file (repeatable)")
    parser.add_argument("--clock", action="append", required=True, help="clock port (repeatable)")
    parser.add_argument("--keep-off-ends", action="append", default=[],
                        help="name pattern of flops that may end no chain, such as synchronizer first stages")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the design has")
    parser.add_argument("--orders", help="folder of the stitch's order files, chain_NN.order")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()

    failures = []
    rows     = []
    try:
        macros  = read_lef(arguments.lef)
        netlist = read_def(arguments.def_file)
        netlist.check_masters(macros)
        domains = clock_domains(netlist, macros, arguments.clock)

        ports = sorted((name for name in netlist.port_kinds
                        if re.fullmatch(rf"{arguments.scan_in}\[\d+\]", name)),
                       key=lambda name: int(name.split("[")[1].rstrip("]")))
        if len(ports) != arguments.chains:
            failures.append(f"{len(ports)} scan inputs, expected {arguments.chains}")

        covered = {}
        for port in ports:
            flops, scan_out, parity = trace_chain(netlist, macros, port, arguments.scan_out)
            index    = int(port.split("[")[1].rstrip("]"))
            clocks   = sorted({domains[name] for name, _ in flops})
            ends     = [flops[0][0], flops[-1][0]] if flops else []
            at_end   = [name for name in ends
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.keep_off_ends)]
            rows.append((index, "+".join(clocks), len(flops), port, scan_out, parity))
            for name, _ in flops:
                if name in covered:
                    failures.append(f"{name} is in the chains from {covered[name]} and {port}")
                covered[name] = port
            if not flops:
                failures.append(f"{port} reaches {scan_out} through no flop")
            if len(flops) > arguments.max_length:
                failures.append(f"chain from {port} has {len(flops)} flops, limit {arguments.max_length}")
            if len(clocks) > 1:
                failures.append(f"chain from {port} mixes clocks {', '.join(clocks)}")
            for name in at_end:
                failures.append(f"chain from {port} ends on {name}, which must stay off chain ends")

            if arguments.orders:
                path = os.path.join(arguments.orders, f"chain_{index:02d}.order")
                header, order = read_order(path)
                if order != flops:
                    differ = next((position for position, pair in enumerate(zip(order, flops))
                                   if pair[0] != pair[1]), min(len(order), len(flops)))
                    failures.append(f"chain from {port} differs from {path} at position {differ}")
                if (header["scan_in"], header["scan_out"], header["parity"], header["domain"]) != \
                        (port, scan_out, parity, "+".join(clocks)):
                    failures.append(f"chain from {port} differs from the header of {path}")

        flops = [name for name, master in netlist.masters.items() if FLOP.match(master)]
        missing = [name for name in flops if name not in covered]
        if missing:
            failures.append(f"{len(missing)} flops are in no chain, such as {missing[0]}")
    except (OSError, DesignError) as error:
        print(f"scan_check: {arguments.def_file}: {error}")
        return 2

    print(f"{'chain':>5}  {'domain':<9} {'flops':>6}  {'scan input':<13} {'scan output':<13} {'parity':>6}")
    for row in sorted(rows):
        print(f"{row[0]:>5}  {row[1]:<9} {row[2]:>6}  {row[3]:<13} {row[4]:<13} {row[5]:>6}")
    lengths = [row[2] for row in rows]
    print(f"chains {len(rows)}, flops {sum(lengths)} of {len(flops)}, "
          f"longest {max(lengths, default=0)}, shortest {min(lengths, default=0)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan chains: " + ("pass" if not failures else f"{len(failures)} failures"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())

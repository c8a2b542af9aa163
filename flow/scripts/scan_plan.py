#!/usr/bin/env python3
# =============================================================================
# scan_plan.py - scan chain count from flops per clock domain
# =============================================================================

import argparse
import math
import re
import sys

from design_files import DesignError, FLOP, clock_domains, read_def, read_lef, read_verilog

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count flops per clock domain and the scan chains they need.")
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file (repeatable)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, one domain each (repeatable)")
    parser.add_argument("--room", action="append", default=[], help="domain that gets one spare chain (repeatable)")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--scan-in", default="scan_in", help="scan input bus of the netlist")
    parser.add_argument("--expect", type=int, help="fail unless the count is this")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        if arguments.netlist.endswith(".def"):
            netlist = read_def(arguments.netlist)
        else:
            netlist = read_verilog(arguments.netlist, arguments.top)
        netlist.check_masters(macros)
        domains = clock_domains(netlist, macros, arguments.clock)
    except (OSError, DesignError) as error:
        print(f"scan_plan: {arguments.netlist}: {error}")
        return 2

    unknown = [domain for domain in arguments.room if domain not in arguments.clock]
    if unknown:
        print(f"scan_plan: spare chain for an unknown domain {unknown[0]}")
        return 2

    ports = [name for name in netlist.port_kinds if re.fullmatch(rf"{arguments.scan_in}\[\d+\]", name)]
    flops = sum(1 for master in netlist.masters.values() if FLOP.match(master))

    print(f"{'domain':<12} {'flops':>8} {'chains':>7} {'longest':>8}")
    total = 0
    for clock in arguments.clock:
        count  = sum(1 for domain in domains.values() if domain == clock)
        chains = math.ceil(count / arguments.max_length) + (1 if clock in arguments.room else 0)
        total += chains
        print(f"{clock:<12} {count:>8} {chains:>7} {math.ceil(count / max(chains, 1)):>8}")
    print(f"{'all':<12} {flops:>8} {total:>7}")
    print(f"scan inputs in the netlist: {len(ports)}")
    print(f"SCAN_CHAINS {total}")

    if arguments.expect is not None and arguments.expect != total:
        print(f"scan_plan: the flops need {total} chains, but {arguments.expect} are set")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

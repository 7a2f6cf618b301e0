#!/usr/bin/env python3
# ============================================================================
# scan_shift_break.py    Netlist with one flop cut out of a chain
# ============================================================================
#
# Usage: scripts/scan_shift_break.py NETLIST CHAIN_REPORT CHAIN OUT
# The flop after the middle of the chain takes its scan input from the net
# that feeds the middle flop, so the chain is one flop shorter.

import re
import sys


def chain_flops(report, chain):
    flops = []
    inside = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("chain "):
                inside = line.split()[1] == str(chain)
            elif inside and line.startswith("  "):
                flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    return flops


def instance_pattern(name):
    # A simple name may still be written escaped (the routed netlists escape
    # every name with a $), so its backslash and closing space are optional
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        token = r"(?:\\)?" + re.escape(name) + r"(?=[\s(])"
    else:
        token = re.escape("\\" + name) + " "
    return re.compile(r"(\s" + token + r"\s*\()(.*?)(\);)", re.S)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_shift_break.py NETLIST CHAIN_REPORT CHAIN OUT")
    netlist, report, chain, out = sys.argv[1:]
    flops = chain_flops(report, chain)
    if len(flops) < 3:
        sys.exit(f"scan_shift_break: chain {chain} has {len(flops)} flops in {report}")

    text = open(netlist).read()
    middle, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    found = {}
    for name in (middle, following):
        match = instance_pattern(name).search(text)
        scan_input = match and re.search(r"\.SI\(([^()]*)\)", match.group(2))
        if not scan_input:
            sys.exit(f"scan_shift_break: no scan input of {name} in {netlist}")
        found[name] = (match, scan_input)

    match, scan_input = found[following]
    pins = match.group(2)
    pins = pins[:scan_input.start(1)] + found[middle][1].group(1) + pins[scan_input.end(1):]
    text = text[:match.start(2)] + pins + text[match.end(2):]
    open(out, "w").write(text)
    print(f"scan_shift_break: {following} now takes the scan input of {middle}")


if __name__ == "__main__":
    main()

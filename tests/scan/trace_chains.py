#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist from scan_in[i] to scan_out[i]."""

import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"__se?df\w*_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|.+?)\s*$", re.S)


def fail(message):
    print(f"scan trace: {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one flat module")
    body = text.split(");", 1)[1].rsplit("endmodule", 1)[0]
    width = re.search(r"\binput\s*(\[(\d+):0\])?\s*scan_in\s*;", body)
    count = 0 if not width else int(width.group(2) or 0) + 1

    cells = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"cannot read statement: {statement[:80]}")
        master, name, connections = match.groups()
        cells[name] = {"master": master, "pins": {}}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            cells[name]["pins"][pin] = net
    return cells, assigns, count


def main():
    if len(sys.argv) != 3:
        fail("usage: trace_chains.py NETLIST OUTPUT_PREFIX")
    netlist, prefix = sys.argv[1], sys.argv[2]
    cells, assigns, count = read_netlist(netlist)
    if count == 0:
        fail(f"{netlist} has no scan_in port")

    # Loads of each net, port names included. An assign counts as a buffer.
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            loads[net].append((name, pin))
    for target, source in assigns:
        loads[source].append((None, target))

    # Next chain element behind a net, through buffers and inverters
    def reach(net, inverted, found, depth=0):
        if depth > 64:
            fail(f"buffer tree behind {net} is deeper than 64 levels")
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            found.append(("port", int(match.group(1)), inverted))
        for name, pin in loads[net]:
            if name is None:
                reach(pin, inverted, found, depth + 1)
                continue
            master = cells[name]["master"]
            if SCAN_FLOP.search(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.search(master) and pin == "A" and "X" in cells[name]["pins"]:
                reach(cells[name]["pins"]["X"], inverted, found, depth + 1)
            elif INVERTER.search(master) and pin == "A" and "Y" in cells[name]["pins"]:
                reach(cells[name]["pins"]["Y"], not inverted, found, depth + 1)
        return found

    chains = []
    on_chain = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        if port not in loads:
            fail(f"chain {index}: no port {port}")
        found = reach(port, False, [])
        flops = []
        while True:
            where = f"after {flops[-1]}" if flops else f"at {port}"
            if not found:
                fail(f"chain {index}: broken {where}, no scan input or scan_out follows")
            if len(found) > 1:
                fail(f"chain {index}: forks {where} into {len(found)} branches")
            kind, element, inverted = found[0]
            if kind == "port":
                if element != index:
                    fail(f"chain {index}: ends on scan_out[{element}]")
                break
            if element in on_chain:
                fail(f"chain {index}: {element} is already on chain {on_chain[element]}")
            on_chain[element] = index
            flops.append(element)
            found = []
            outputs = cells[element]["pins"]
            if "Q" in outputs:
                reach(outputs["Q"], inverted, found)
            if "Q_N" in outputs:
                reach(outputs["Q_N"], not inverted, found)
        chains.append((len(flops), inverted))

    # Every scan flop must sit on a chain
    scan_flops = [name for name, cell in cells.items() if SCAN_FLOP.search(cell["master"])]
    left = [name for name in scan_flops if name not in on_chain]
    if left:
        fail(f"{len(left)} scan flops are on no chain, first {left[0]}")

    with open(prefix + ".txt", "w") as table:
        for index, (length, inverted) in enumerate(chains):
            table.write(f"{index} {length} {int(inverted)}\n")
    with open(prefix + ".vh", "w") as header:
        header.write(f"localparam CHAINS = {count};\n")
        header.write(f"localparam LONGEST = {max(length for length, _ in chains)};\n\n")
        header.write("function integer chain_length(input integer chain);\n  case (chain)\n")
        for index, (length, inverted) in enumerate(chains):
            header.write(f"    {index}: chain_length = {length};\n")
        header.write("    default: chain_length = 0;\n  endcase\nendfunction\n\n")
        header.write("function chain_inverted(input integer chain);\n  case (chain)\n")
        for index, (length, inverted) in enumerate(chains):
            header.write(f"    {index}: chain_inverted = 1'b{int(inverted)};\n")
        header.write("    default: chain_inverted = 1'b0;\n  endcase\nendfunction\n")
    print(f"scan trace: {count} chains, {len(scan_flops)} scan flops, all on a chain")


if __name__ == "__main__":
    main()

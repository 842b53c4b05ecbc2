#!/usr/bin/env python3
"""Writes the proof top of tests/formal/run.sh.

Usage: miter.py ORIGINAL_IL LEFT_OUT [EXTRA_SV]

The top instantiates the modules original and mutant with shared inputs and
asserts in every cycle that each output and exposed register of the two is
equal, except the names that LEFT_OUT matches (comma-separated, * allowed).
Macro write pins are compared; read pins are not. Read data are shared while
both copies drove the same read pins at the last edge, and the mutant gets
read data of its own after an edge at which they differed. A module cut out
as a combinational function is treated alike, within the cycle: its result
is shared while both copies give it the same inputs. EXTRA_SV, if
given, is pasted into the top: invariants, environment assumptions and
conditional comparisons of one proof.
"""

import fnmatch
import re
import sys

WIRE = re.compile(r"^\s*wire\s+(?:width\s+(\d+)\s+)?(?:upto\s+)?(?:signed\s+)?(?:offset\s+-?\d+\s+)?"
                  r"(input|output|inout)\s+\d+\s+\\(\S+)\s*$")
MACRO = re.compile(r"^(.*)\.port\.(read|write|wmask|addr|din|dout)([01])$")


def local_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def ports_of(path, module):
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1] == "\\" + module
                continue
            if inside and line.startswith("end"):
                break
            if inside:
                match = WIRE.match(line)
                if match:
                    ports.append((match.group(3), match.group(2), int(match.group(1) or 1)))
    if not ports:
        sys.exit(f"miter.py: no ports of module {module} in {path}")
    return ports


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    ports = ports_of(sys.argv[1], "original")
    left_out = [pattern for pattern in sys.argv[2].split(",") if pattern]
    extra = open(sys.argv[3]).read() if len(sys.argv) == 4 else ""

    # cells cut out as functions: their results come back as inputs
    unit_inputs = {name for name, direction, _ in ports if direction == "input" and "." not in name}
    cut_cells = {name.rsplit(".", 1)[0] for name, direction, _ in ports
                 if direction == "input" and "." in name and not MACRO.match(name)}
    cut_inputs = {cell: [name for name, direction, _ in ports
                         if direction == "output" and name.rsplit(".", 1)[0] == cell]
                  for cell in cut_cells}

    names = [local_name(name) for name, _, _ in ports]
    if len(set(names)) != len(names):
        sys.exit("miter.py: two ports map to one local name")
    used = set()

    def left(name):
        for pattern in left_out:
            if fnmatch.fnmatchcase(name, pattern):
                used.add(pattern)
                return True
        return False

    inputs = []
    declarations = []
    gold_pins = []
    gate_pins = []
    read_data = []
    functions = []
    compares = []

    for name, direction, size in ports:
        local = local_name(name)
        vector = f"[{size - 1}:0] " if size > 1 else ""
        macro = MACRO.match(name)
        if direction == "input" and macro:
            # read data of one macro port
            cell, _, port = macro.groups()
            inputs.append(f"  input  logic {vector}data_{local},")
            inputs.append(f"  input  logic {vector}mutant_data_{local},")
            read_data.append((local, local_name(cell), port))
            gold_pins.append(f"    .\\{name} (data_{local})")
            gate_pins.append(f"    .\\{name} (gate_{local})")
            declarations.append(f"  logic {vector}gate_{local};")
        elif direction == "input" and name not in unit_inputs:
            cell = name.rsplit(".", 1)[0]
            inputs.append(f"  input  logic {vector}data_{local},")
            inputs.append(f"  input  logic {vector}mutant_data_{local},")
            agree = " && ".join(f"gold_{local_name(pin)} == gate_{local_name(pin)}"
                                for pin in cut_inputs[cell]) or "1'b1"
            gold_pins.append(f"    .\\{name} (data_{local})")
            gate_pins.append(f"    .\\{name} (gate_{local})")
            declarations.append(f"  logic {vector}gate_{local};")
            functions.append(f"  assign gate_{local} = ({agree}) ? data_{local} : mutant_data_{local};")
        elif direction == "input":
            inputs.append(f"  input  logic {vector}{local},")
            gold_pins.append(f"    .\\{name} ({local})")
            gate_pins.append(f"    .\\{name} ({local})")
        else:
            declarations.append(f"  logic {vector}gold_{local};")
            declarations.append(f"  logic {vector}gate_{local};")
            gold_pins.append(f"    .\\{name} (gold_{local})")
            gate_pins.append(f"    .\\{name} (gate_{local})")
            if macro:
                _, pin, port = macro.groups()
                if pin == "addr" and port == "0":
                    write = local_name(name[: -len("addr0")] + "write0")
                    compares.append(f"!gold_{write} || gold_{local} == gate_{local}")
                elif pin in ("write", "wmask", "din"):
                    compares.append(f"gold_{local} == gate_{local}")
            elif name.rsplit(".", 1)[0] in cut_cells:
                pass
            elif not left(name):
                compares.append(f"gold_{local} == gate_{local}")

    unused = [pattern for pattern in left_out if pattern not in used]
    if unused:
        sys.exit(f"miter.py: left-out names match nothing: {' '.join(unused)}")

    lines = ["module proof ("]
    lines += inputs
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    lines.append("")
    lines += declarations
    lines.append("")
    lines.append("  original gold (")
    lines.append(",\n".join(gold_pins))
    lines.append("  );")
    lines.append("")
    lines.append("  mutant gate (")
    lines.append(",\n".join(gate_pins))
    lines.append("  );")
    lines.append("")

    lines.append("  // Read data: shared while both copies asked the same")
    for local, cell, port in read_data:
        read = f"{cell}_port_read{port}"
        address = f"{cell}_port_addr{port}"
        lines.append(f"  logic agree_{local} = 1'b1;")
        lines.append("  always @(posedge clk)")
        lines.append(f"    agree_{local} <= gold_{read} == gate_{read}"
                     f" && (!gold_{read} || gold_{address} == gate_{address});")
        lines.append(f"  assign gate_{local} = agree_{local} ? data_{local} : mutant_data_{local};")
    if functions:
        lines.append("  // Results of cut-out modules: shared while their inputs agree")
        lines += functions
    lines.append("")

    lines.append("  // Outputs, registers and macro writes")
    lines.append("  always @* begin")
    for compare in compares:
        lines.append(f"    assert ({compare});")
    lines.append("  end")
    lines.append("")
    if extra:
        lines.append(extra.rstrip())
        lines.append("")
    lines.append("endmodule")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

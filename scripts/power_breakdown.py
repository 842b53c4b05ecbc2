"""Sign-off's power report of a level, by part and by unit, as reStructuredText."""
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
TOLERANCE_MW = 0.05

PARTS = [
    ("SRAM", "fixed share, limits' macro_mw"),
    ("SRAM", "clock pins (internal)"),
    ("SRAM", "other (switching, leakage)"),
    ("clock", "clock gates (sdlclkp)"),
    ("clock", "trunk and taps (clk_root, clk_rib, clk_tap)"),
    ("clock", "tree builder's branch buffers"),
    ("clock", "leaf buffers"),
    ("clock", "tree builder's dummy loads (clkload)"),
    ("clock", "SRAM clock feeds (sram_clkbuf)"),
    ("clock", "delay cells (clk_delay, clkdlybuf)"),
    ("flops", "sdfxtp"),
    ("flops", "sdfrbp and other scan flops"),
    ("flops", "plain flops (dfxtp, dfrtp, ...)"),
    ("flops", "latches"),
    ("data buffers", "placement repair (place)"),
    ("data buffers", "wire repair (wire, load_slew, max_length, max_cap)"),
    ("data buffers", "SRAM pin buffers (sram_buffer)"),
    ("data buffers", "hold buffers (hold)"),
    ("data buffers", "port buffers (input, output, scan)"),
    ("data buffers", "other (rebuffer, split, clone)"),
    ("logic", "synthesized logic and ties"),
    ("logic", "gate clones (clone)"),
    ("logic", "ECO cells (eco)"),
    ("physical", "diodes, taps, fill"),
]
GROUPS = ["SRAM", "clock", "flops", "data buffers", "logic", "physical"]
GROUP = {part: group for group, part in PARTS} | {"SRAM": "SRAM"}

# Instance-name rules for cells that the cell kind leaves open, first match wins
NAME_RULES = [
    (r"clk_delay_\d+", "delay cells (clk_delay, clkdlybuf)"),
    (r"clk_root|clk_rib_\w+|clk_tap_\w+", "trunk and taps (clk_root, clk_rib, clk_tap)"),
    (r"sram_clkbuf_\w+", "SRAM clock feeds (sram_clkbuf)"),
    (r"clkbuf_\S+", "clkbuf"),
    (r"clkload\d+", "tree builder's dummy loads (clkload)"),
    (r"sram_buffer_\w+", "SRAM pin buffers (sram_buffer)"),
    (r"place\d*", "placement repair (place)"),
    (r"(wire|load_slew|max_length|max_cap)\d*", "wire repair (wire, load_slew, max_length, max_cap)"),
    (r"hold\d*", "hold buffers (hold)"),
    (r"(input|output)\d*|scan_(in|out)_buffer_?\d*", "port buffers (input, output, scan)"),
    (r"(rebuffer|split)\d*", "other (rebuffer, split, clone)"),
    (r"clone\d*", "clone"),
    (r"gate_enable_copy_\w+", "gate clones (clone)"),
    (r"eco_\w+", "ECO cells (eco)"),
    (r"_\d+_|u_\w+\..+", "synthesized logic and ties"),
]


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Sign-off's tables

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} columns: {line[:80]}")
        name, cell = fields[:2]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:80]}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
            fail(f"{path}:{number}: total is not the sum of its parts")
        if name in instances:
            fail(f"{path}:{number}: instance {name} twice")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot parse {line[:80]}")
        try:
            activity[match[1]] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:80]}")
    return activity


def clock_pin_energy(path):
    """Energy per edge (pJ) of each clk pin of the macro in a Liberty file."""
    text = read_text(path)
    units = {key: re.search(rf'{key}\s*:\s*"([^"]+)"', text) for key in ("time_unit", "voltage_unit", "current_unit")}
    if [unit and unit[1] for unit in units.values()] != ["1ns", "1V", "1mA"]:
        fail(f"{path}: units other than 1ns, 1V, 1mA")
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        fail(f"{path}: no cell")
    energy = {}
    for pin in re.finditer(r"pin\s*\(\s*(clk\d)\s*\)\s*\{", text):
        depth, end = 1, pin.end()
        while depth:
            if end >= len(text):
                fail(f"{path}: pin {pin[1]} has no end")
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        values = {float(value) for value in re.findall(r'(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', text[pin.end():end])}
        # A clock energy that depends on the port's state would need the state's share, which the table leaves out
        if len(values) != 1:
            fail(f"{path}: {pin[1]} of {cell[1]} has {len(values)} different energies")
        energy[pin[1]] = values.pop()
    if not energy:
        fail(f"{path}: no clock pin energy")
    return cell[1], energy


def placed_instances(path):
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    return int(match[1])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"{path}: no COMPONENTS line")


# Final netlist

def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+)|(\[[^\]]*\])|([().,;{}]))")
    position, end = 0, len(text.rstrip())
    while position < end:
        match = token.match(text, position)
        if not match:
            fail(f"netlist: cannot parse near {text[position:position + 60]!r}")
        position = match.end()
        if match[1] is not None or match[2] is not None:
            yield "name", match[1] if match[1] is not None else match[2]
        elif match[3] is not None:
            yield "constant", match[3]
        elif match[4] is not None:
            yield "index", match[4]
        else:
            yield "mark", match[5]


def read_netlist(path):
    tokens = list(netlist_tokens(read_text(path)))
    tokens.append(("end", ""))
    cells, connections, inputs = {}, {}, set()
    position = 0

    def expect(mark):
        nonlocal position
        if tokens[position] != ("mark", mark):
            fail(f"{path}: expected {mark!r}, found {tokens[position][1]!r}")
        position += 1

    def nets():
        nonlocal position
        kind, value = tokens[position]
        if (kind, value) == ("mark", "{"):
            position += 1
            found = nets()
            while tokens[position] == ("mark", ","):
                position += 1
                found += nets()
            expect("}")
            return found
        if kind == "name":
            position += 1
            if tokens[position][0] == "index":
                value += tokens[position][1]
                position += 1
            return [value]
        if kind == "constant":
            position += 1
            return []
        if (kind, value) == ("mark", ")"):
            return []
        fail(f"{path}: unexpected {value!r} in a connection")

    while tokens[position][0] != "end":
        kind, value = tokens[position]
        if value in ("module", "input", "output", "inout", "wire"):
            while tokens[position] != ("mark", ";"):
                if tokens[position][0] == "end":
                    fail(f"{path}: {value} statement has no end")
                if value == "input" and tokens[position][0] == "name":
                    inputs.add(tokens[position][1])
                position += 1
            position += 1
            continue
        if value == "endmodule":
            position += 1
            continue
        if kind != "name" or tokens[position + 1][0] != "name":
            fail(f"{path}: cannot parse statement at {value!r}")
        cell, name = value, tokens[position + 1][1]
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ("mark", ")"):
            expect(".")
            pin = tokens[position][1]
            position += 1
            expect("(")
            pins[pin] = nets()
            expect(")")
            if tokens[position] == ("mark", ","):
                position += 1
        expect(")")
        expect(";")
        if name in cells:
            fail(f"{path}: instance {name} twice")
        cells[name] = cell
        connections[name] = pins
    if not cells:
        fail(f"{path}: no instances")
    return cells, connections, inputs


def is_sequential(cell):
    return re.match(r"(s?e?df|dl[xr])", cell.removeprefix(KIT)) is not None


def clock_network(cells, connections, driver, sinks):
    """Clock buffers, inverters, delay cells and gates reached from the clock ports."""
    found, nets, seen = set(), ["clk", "cfg_clk"], set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks.get(net, []):
            base = cells[instance].removeprefix(KIT)
            through = pin == "A" and re.match(r"(clk)?(buf|inv|dlybuf)", base)
            gate = pin == "CLK" and re.match(r"s?dlclkp", base)
            if through or gate:
                found.add(instance)
                nets += [out for name, outs in connections[instance].items() if name in OUTPUT_PINS for out in outs]
    return found


def leaf_buffers(cells, connections, sinks, clock_cells):
    """Clock buffers whose output drives only flop and latch clock pins, with their flop count.
    The tree builder's dummy loads (clkload*) hang on leaf nets and are left out of the test."""
    leaves = {}
    for instance in clock_cells:
        if re.match(r"s?dlclkp", cells[instance].removeprefix(KIT)):
            continue
        loads = [sink for net in connections[instance].get("X", []) + connections[instance].get("Y", []) for sink in sinks.get(net, [])]
        flops = [sink for sink, pin in loads if is_sequential(cells[sink])]
        others = [sink for sink, pin in loads if not is_sequential(cells[sink]) and not sink.startswith("clkload")]
        if flops and not others:
            leaves[instance] = len(flops)
    return leaves


# Parts and units

def classify(name, cell, macros, leaves):
    base = cell.removeprefix(KIT)
    if cell in macros:
        return "SRAM"
    if not cell.startswith(KIT):
        fail(f"{name}: cell {cell} is neither a kit cell nor a macro of the limits")
    if re.match(r"(fill|tapvpwrvgnd|diode|decap)_", base):
        return "diodes, taps, fill"
    if re.match(r"s?dlclkp", base):
        return "clock gates (sdlclkp)"
    if base.startswith("sdfxtp"):
        return "sdfxtp"
    if re.match(r"s?edf|sdf", base):
        return "sdfrbp and other scan flops"
    if re.match(r"df", base):
        return "plain flops (dfxtp, dfrtp, ...)"
    if re.match(r"dl[xr]", base):
        return "latches"
    if base.startswith("clkdlybuf"):
        return "delay cells (clk_delay, clkdlybuf)"
    for pattern, part in NAME_RULES:
        if re.fullmatch(pattern, name):
            if part == "clkbuf":
                return "leaf buffers" if name in leaves else "tree builder's branch buffers"
            if part == "clone":
                return "other (rebuffer, split, clone)" if re.match(r"(clk)?buf_", base) else "gate clones (clone)"
            return part
    fail(f"{name} ({cell}): no rule classifies this instance")


def assign_units(cells, connections, driver, sinks, parts):
    """Unit of every instance: the first level of its name, else the units of the named
    instances that its output reaches through unnamed ones (its input's when it drives
    only ports), and "shared" when those are in more than one unit."""
    units = {}
    for name, part in parts.items():
        hierarchy = re.match(r"(u_\w+)\.", name)
        if GROUP[part] == "physical":
            units[name] = "physical cells"
        elif GROUP[part] == "clock" and (part != "clock gates (sdlclkp)" or not hierarchy):
            units[name] = "clock tree"
        elif hierarchy:
            units[name] = hierarchy[1]

    reached = {}

    def cone(name, forward):
        key = (name, forward)
        if key in reached:
            return reached[key]
        reached[key] = frozenset()
        found = set()
        for pin, nets in connections[name].items():
            if (pin in OUTPUT_PINS) != forward:
                continue
            for net in nets:
                neighbours = sinks.get(net, []) if forward else [driver[net]] if net in driver else []
                for other, _ in neighbours:
                    found |= {units[other]} if other in units else cone(other, forward)
        reached[key] = frozenset(found)
        return reached[key]

    sys.setrecursionlimit(100000)
    for name in cells:
        if name not in units:
            found = cone(name, True) or cone(name, False)
            units[name] = next(iter(found)) if len(found) == 1 else "shared"
    return units


# Tables

def table(columns, rows):
    cells = [[str(value) for value in row] for row in [columns] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cells[0][i].ljust(widths[i]) for i in range(len(columns))).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(columns))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return "--" if value is None else f"{value:.3f}"


def section(title, text):
    return f"{title}\n{'-' * len(title)}\n\n{text}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_folder", help="sign-off's folder of the level, e.g. build/signoff/orontes_tm-base")
    parser.add_argument("netlist", help="the revision's final netlist")
    parser.add_argument("--limits", default="signoff/orontes_tm.limits.toml")
    parser.add_argument("--output", help="file to write, only when every check passes (default: standard output)")
    args = parser.parse_args()

    folder = Path(args.signoff_folder)
    instances = read_instances(folder / "power" / "instances.tsv")

    # Fill and taps are in the layout alone, so a table cut short among them shows only here
    placed = placed_instances(folder / "layout" / "final.def")
    if placed != len(instances):
        fail(f"power table has {len(instances)} instances, the layout {placed}")
    try:
        report = json.loads(read_text(folder / "report.json"))
        power_mw = float(report["figures"]["power_mw"])
        macro_power_mw = float(report["figures"]["macro_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{folder / 'report.json'}: no power figures ({error})")
    try:
        macro_mw = tomllib.loads(read_text(args.limits))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{args.limits}: no [power] macro_mw ({error})")
    activity = read_activity(folder / "activity" / "activity.tcl")
    energy = dict(clock_pin_energy(path) for path in sorted((folder / "power").glob("macro*.lib")))

    # Netlist against the power table
    cells, connections, inputs = read_netlist(args.netlist)
    for name, cell in cells.items():
        if name not in instances or instances[name][0] != cell:
            fail(f"{name} ({cell}) of the netlist is not in the power table as that cell: another revision?")
    for name, (cell, *_) in instances.items():
        if name not in cells and not re.match(r"(fill|tapvpwrvgnd|diode|decap)_", cell.removeprefix(KIT)):
            fail(f"{name} ({cell}) of the power table is not in the netlist: another revision?")
    driver, sinks = {}, collections.defaultdict(list)
    for name, pins in connections.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    for net, loads in sinks.items():
        if net not in driver and net.split("[")[0] not in inputs:
            fail(f"net {net} of {loads[0][0]} has no driver: an output pin that the script does not know?")
    clock_cells = clock_network(cells, connections, driver, sinks)
    leaves = leaf_buffers(cells, connections, sinks, clock_cells)

    # Parts
    parts = {name: classify(name, cell, macro_mw, leaves) for name, (cell, *_) in instances.items()}
    for name in clock_cells:
        if GROUP[parts[name]] != "clock":
            fail(f"{name} is on the clock network but classed as {parts[name]}")
    # SRAM rows leave out the columns that another SRAM row carries
    blank = {"fixed share, limits' macro_mw": (1, 2, 3), "clock pins (internal)": (2, 3), "other (switching, leakage)": (1,)}
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    macros = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if parts[name] == "SRAM":
            if cell not in energy:
                fail(f"{name}: no Liberty of {cell} in the power folder")
            macros.append(name)
            shares = {
                "fixed share, limits' macro_mw": (0.0, 0.0, 0.0, float(macro_mw[cell]) * 1e-3),
                "clock pins (internal)": (internal, 0.0, 0.0, internal),
                "other (switching, leakage)": (0.0, switching, leakage, switching + leakage),
            }
        else:
            shares = {parts[name]: (internal, switching, leakage, total)}
        for part, values in shares.items():
            rows[part][0] += 1
            for index, value in enumerate(values, 1):
                rows[part][index] += value * 1e3

    def watts(part):
        return [None if index in blank.get(part, ()) else value for index, value in enumerate(rows[part])]

    part_rows, total_mw = [], 0.0
    for part_group in GROUPS:
        members = [part for member_group, part in PARTS if member_group == part_group]
        group_count = sum(1 for part in parts.values() if part in members or part == part_group)
        group_mw = 0.0
        for part in members:
            count, internal, switching, leakage, total = watts(part)
            group_mw += total
            part_rows.append([part_group, part, count, mw(internal), mw(switching), mw(leakage), mw(total), f"{100 * total / power_mw:.1f}"])
        part_rows.append([part_group, "subtotal", group_count, "", "", "", mw(group_mw), f"{100 * group_mw / power_mw:.1f}"])
        total_mw += group_mw
    part_rows.append(["all", "total", len(instances), "", "", "", mw(total_mw), "100.0"])
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        fail(f"parts add up to {total_mw:.3f} mW, report.json's power_mw is {power_mw:.3f} mW")
    sram_mw = watts("fixed share, limits' macro_mw")[4] + watts("clock pins (internal)")[4] + watts("other (switching, leakage)")[4]
    if abs(sram_mw - macro_power_mw) > TOLERANCE_MW:
        fail(f"SRAM parts add up to {sram_mw:.3f} mW, report.json's macro_power_mw is {macro_power_mw:.3f} mW")

    # Units
    units = assign_units(cells, connections, driver, sinks, parts)
    by_unit = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        unit = units.get(name)
        if unit is None:
            if GROUP[parts[name]] != "physical":
                fail(f"{name}: no unit")
            unit = "physical cells"
        column = GROUP[parts[name]]
        by_unit[unit]["count"] += 1
        by_unit[unit][column] += total * 1e3
        if column == "SRAM":
            by_unit[unit][column] += float(macro_mw[cell])
    special = ["clock tree", "shared", "physical cells"]
    unit_rows, unit_total = [], 0.0
    for unit in sorted(set(by_unit) - set(special)) + [unit for unit in special if unit in by_unit]:
        values = by_unit[unit]
        total = sum(values[column] for column in GROUPS)
        unit_total += total
        unit_rows.append([unit, values["count"]] + [mw(values[column]) for column in GROUPS] + [mw(total), f"{100 * total / power_mw:.1f}"])
    unit_rows.append(["total", len(instances)] + [mw(sum(by_unit[unit][column] for unit in by_unit)) for column in GROUPS] + [mw(unit_total), "100.0"])
    if abs(unit_total - power_mw) > TOLERANCE_MW:
        fail(f"units add up to {unit_total:.3f} mW, report.json's power_mw is {power_mw:.3f} mW")

    # Leaves
    by_cell, by_clock = collections.defaultdict(list), collections.defaultdict(list)
    for name, flops in leaves.items():
        entry = (flops, instances[name][4] * 1e3)
        by_cell[cells[name].removeprefix(KIT)].append(entry)
        source = name
        while source in clock_cells and not re.match(r"s?dlclkp", cells[source].removeprefix(KIT)):
            net = connections[source]["A"][0]
            source = driver[net][0] if net in driver else None
        by_clock["behind a clock gate" if source else "free-running"].append(entry)
    leaf_rows = []
    groups = sorted(by_cell.items()) + sorted(by_clock.items(), reverse=True) + [("all", [entry for entries in by_cell.values() for entry in entries])]
    for label, entries in groups:
        flops = [count for count, _ in entries]
        leaf_mw = sum(power for _, power in entries)
        leaf_rows.append([label, len(entries), sum(flops), f"{sum(flops) / len(flops):.1f}", f"{min(flops)} to {max(flops)}", mw(leaf_mw), f"{leaf_mw / len(entries):.4f}"])
    flop_pins = sum(1 for name in cells if is_sequential(cells[name]))

    # SRAM ports
    port_rows, port_mw, gated_mw = [], 0.0, 0.0
    for name in sorted(macros):
        cell, internal = instances[name][0], instances[name][1]
        ports = []
        for clock, pj in sorted(energy[cell].items()):
            select = "csb" + clock.removeprefix("clk")
            if f"{name}.{clock}" not in activity or f"{name}.{select}" not in activity:
                fail(f"{name}: no activity on {clock} or {select}")
            ports.append((clock, pj * 1e-12 * activity[f"{name}.{clock}"][0], 1.0 - activity[f"{name}.{select}"][1]))
        if abs(sum(power for _, power, _ in ports) - internal) > 1e-3 * internal:
            fail(f"{name}: clock pin energies do not give its internal power")
        for clock, power, enabled in ports:
            port_mw += power * 1e3
            gated_mw += power * enabled * 1e3
            port_rows.append([name, clock.replace("clk", "port "), f"{100 * enabled:.1f}%", mw(power * 1e3), mw(power * enabled * 1e3)])
    port_rows.append(["all", "", "", mw(port_mw), mw(gated_mw)])

    title = f"Power of {report.get('name', folder.name)}"
    text = "\n".join([
        f"{title}\n{'=' * len(title)}\n",
        f"Sign-off's power_mw is {power_mw:.3f} mW, of which {macro_power_mw:.3f} mW in the SRAMs "
        f"(macro_power_mw), from {folder} and {args.netlist}.\n",
        section("By part (mW)", table(["group", "part", "cells", "internal", "switching", "leakage", "total", "%"], part_rows)),
        section("By unit (mW)", table(["unit", "cells"] + GROUPS + ["total", "%"], unit_rows)),
        section("Clock leaves", table(["cell or clock", "leaves", "flops", "flops per leaf", "range", "power (mW)", "per leaf (mW)"], leaf_rows)
                + f"\n\n{len(leaves)} leaf buffers drive {sum(leaves.values())} of the {flop_pins} flops and latches.\n"),
        section("SRAM port clocks (estimate)", table(["macro", "port", "enabled", "clock pin (mW)", "gated (mW)"], port_rows)
                + "\n\nThe SRAMs have only typical views and their Liberty charges every clock edge alike, access or idle. "
                "A port enabled in a share of the cycles (its csb low) would draw that share of its clock-pin power with its clock gated.\n"),
    ])
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

"""Hold the placed design and the flow's settings to the floorplan and scan targets."""
import re
import sys

import odb

CONFIG = "flow/config.mk"
FAMILY = {"R0", "MX", "MY", "R180"}
SIDES = {
    "west": ["in_valid*", "in_ready*", "in_desc*"],
    "east": ["out_valid", "out_desc*", "drop_valid", "drop_desc*", "drop_reason*"],
    "north": ["cfg_clk", "cfg_rst_n", "reg_*"],
    "south": ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
SCAN_CHAINS_CLK = 8

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings():
    values = {}
    for line in open(CONFIG):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def microns(value):
    return value / dbu


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


path = sys.argv[1]
try:
    open(path, "rb").close()
except OSError as error:
    sys.exit(f"FAIL cannot read {path}: {error}")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = tech.getDbUnitsPerMicron()
config = settings()
core = box_of(block.getCoreArea())
die = box_of(block.getDieArea())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Utilization: cells with taps, no fill or decap, plus macros over the core
area = 0
for inst in insts:
    master = inst.getMaster()
    if re.search(r"__(fill|decap)", master.getName()):
        continue
    area += master.getWidth() * master.getHeight()
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = 100.0 * area / core_area
target = float(config["UTILIZATION_TARGET"])
print(f"utilization {utilization:.2f}% (target {target}%)")
# Repair and the clock tree still add cells after global placement, so the
# placed design may lie up to three points under the target, never over it.
if not target - 3.0 <= utilization <= target + 0.5:
    fail(f"utilization {utilization:.2f}% outside {target - 3.0:.1f} to {target + 0.5:.1f}%")

# Macros: inside the core, on the grid, apart, fixed, R0 family with the long side east-west
grid = tech.getManufacturingGrid()
for index, macro in enumerate(macros):
    name = macro.getName()
    box = box_of(macro.getBBox())
    orientation = macro.getOrient()
    if orientation not in FAMILY:
        fail(f"{name}: orientation {orientation} is outside the R0 family")
    if box[2] - box[0] <= box[3] - box[1]:
        fail(f"{name}: long side is not east-west")
    if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
        fail(f"{name}: outside the core")
    if box[0] % grid or box[1] % grid:
        fail(f"{name}: off the manufacturing grid")
    if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name}: placement status {macro.getPlacementStatus()}")
    for other in macros[index + 1:]:
        if overlap(box, box_of(other.getBBox())):
            fail(f"{name} overlaps {other.getName()}")

# Macro arrangement
policer = sorted([m for m in macros if glob("*u_policer*pol_mem*", m.getName())], key=lambda m: -m.getBBox().yMin())
shaper = [m for m in macros if glob("*u_shaper*", m.getName())]
if len(policer) != 4 or len(shaper) != 6:
    fail(f"found {len(policer)} policer and {len(shaper)} shaper macros")
else:
    for macro in policer[:2]:
        if macro.getOrient() not in ("R0", "MY"):
            fail(f"{macro.getName()}: a north policer macro must be R0 or MY")
    for macro in policer[2:]:
        if macro.getOrient() not in ("MX", "R180"):
            fail(f"{macro.getName()}: a south policer macro must be MX or R180")
    centre = (core[0] + core[2]) / 2
    if max(m.getBBox().xMax() for m in policer) > centre:
        fail("the policer cluster reaches east of the core's centre")
    if min(m.getBBox().xMin() for m in shaper) < max(m.getBBox().xMax() for m in policer):
        fail("the shaper cluster is not east of the policer cluster")
    rows = sorted({m.getBBox().yMax() for m in shaper}, reverse=True)
    for macro in shaper:
        south_row = macro.getBBox().yMax() == rows[-1]
        reads_up = macro.getOrient() in ("R0", "MY")
        if south_row != reads_up:
            fail(f"{macro.getName()}: its read edge does not face a shaper channel")
    calendar = [m for m in shaper if glob("*calendar_mem*", m.getName())]
    if not calendar or calendar[0].getBBox().xMax() != max(m.getBBox().xMax() for m in shaper) \
            or calendar[0].getBBox().yMax() != rows[-1]:
        fail("the calendar macro is not in the south-east place")

# Keep-outs: no row within the halo of a macro, and a tap in every row
halo = float(config["MACRO_HALO"]) * dbu
tap_name = "sky130_fd_sc_hd__tapvpwrvgnd_1"
rows_with_tap = set()
tapped = {}
for inst in insts:
    if inst.getMaster().getName() == tap_name:
        tapped.setdefault(inst.getLocation()[1], []).append(inst.getLocation()[0])
for row in block.getRows():
    box = box_of(row.getBBox())
    for macro in macros:
        mbox = box_of(macro.getBBox())
        grown = (mbox[0] - halo + 1, mbox[1] - halo + 1, mbox[2] + halo - 1, mbox[3] + halo - 1)
        if overlap(box, grown):
            fail(f"row {row.getName()} enters the halo of {macro.getName()}")
    if not any(box[0] <= x < box[2] for x in tapped.get(box[1], [])):
        fail(f"row {row.getName()} has no tap")

# Pin sides and channel mouths
edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = [s for s, patterns in SIDES.items() if any(glob(p, name) for p in patterns)]
    placed = bterm.getBBox()
    where = ("west" if placed.xMin() <= die[0] else "east" if placed.xMax() >= die[2] else
             "south" if placed.yMin() <= die[1] else "north" if placed.yMax() >= die[3] else "inside")
    if side != [where]:
        fail(f"pin {name} is on the {where} edge, not {side}")
    edges.setdefault(where, []).append(placed)
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() > tech.findLayer(config["MAX_ROUTING_LAYER"]).getRoutingLevel():
                fail(f"pin {name} is on {shape.getTechLayer().getName()}, above the signal layers")


def mean(values):
    return sum(values) / len(values)


def between(value, low, high, what):
    if not low <= value <= high:
        fail(f"{what} is centred at {microns(value):.1f} um, outside {microns(low):.1f} to {microns(high):.1f} um")


def find(pattern):
    found = [m for m in macros if glob(pattern, m.getName())]
    return found[0].getBBox() if found else None


if len(policer) == 4 and len(shaper) == 6:
    north, south = find("*u_policer*pol_mem0*"), find("*u_policer*pol_mem2*")
    between(mean([b.yCenter() for b in edges.get("west", [])]), south.yMax(), north.yMin(), "the west pin group")
    upper, lower = find("*u_shaper*desc_mem0*"), find("*u_shaper*calendar_mem*")
    between(mean([b.yCenter() for b in edges.get("east", [])]), lower.yMax(), upper.yMin(), "the east pin group")
    policer_east = max(m.getBBox().xMax() for m in policer)
    shaper_west = min(m.getBBox().xMin() for m in shaper)
    for side in ("north", "south"):
        between(mean([b.xCenter() for b in edges.get(side, [])]), policer_east, shaper_west, f"the {side} pin group")

# Routing layers: signals met1 to met4, met5 for the grid alone
if config.get("MIN_ROUTING_LAYER") != "met1" or config.get("MAX_ROUTING_LAYER") != "met4":
    fail(f"signal layers are {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getName() == "met5" and not supply:
                fail(f"signal net {net.getName()} has a met5 shape")
supply_pins = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
if not supply_pins:
    fail("the block has no supply pins")
for bterm in supply_pins:
    layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
    if layers != {"met5"}:
        fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, not met5")

# Supply: every supply pin on a supply net, and every macro joined to the grid
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
for macro in macros:
    mbox = box_of(macro.getBBox())
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        vias = 0
        for swire in (net.getSWires() if net else []):
            for shape in swire.getWires():
                if shape.isVia() and overlap(box_of(shape), mbox):
                    vias += 1
        if vias == 0:
            fail(f"{macro.getName()}: no grid via on {net_name}")

# Scan chains: trace each from scan_in to scan_out
def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "dlclkp" in master:
            net = inst.findITerm("CLK").getNet()
        elif re.search(r"__(clk)?(buf|inv)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def loads(net):
    return [i for i in net.getITerms() if i.isInputSignal()]


def follow(net):
    """Next scan flop or scan_out port reached from net, through buffers."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                return ("port", bterm.getName())
        for iterm in loads(net):
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                return ("flop", inst)
        buffers = [i.getInst() for i in loads(net) if re.search(r"__(buf|dlygate|clkbuf)", i.getInst().getMaster().getName())]
        if not buffers:
            return (None, None)
        net = buffers[0].findITerm("X").getNet()
        if net is None:
            return (None, None)
    return (None, None)


scan_flops = {inst.getName() for inst in insts if "__sdf" in inst.getMaster().getName()}
plain = [inst.getName() for inst in insts if re.search(r"__(df|edf)[a-z]*_", inst.getMaster().getName())]
if plain:
    fail(f"{len(plain)} flops are not scan flops, {plain[0]} among them")
sync_stages = config.get("SCAN_SYNC_FIRST_STAGES", "").split()
chained = set()
lengths = []
for index in range(SCAN_CHAINS_CLK + 1):
    port = block.findBTerm(f"scan_in[{index}]")
    domain = "clk" if index < SCAN_CHAINS_CLK else "cfg_clk"
    if port is None or port.getNet() is None:
        fail(f"scan_in[{index}] is missing")
        continue
    kind, item = follow(port.getNet())
    count = 0
    last = None
    while kind == "flop":
        name = item.getName()
        if name in chained:
            fail(f"chain {index}: {name} is on two chains or in a loop")
            break
        chained.add(name)
        count += 1
        last = item
        root = clock_root(item.findITerm("CLK"))
        if root != domain:
            fail(f"chain {index}: {name} is clocked from {root}, not {domain}")
        scan_enable = item.findITerm("SCE").getNet()
        if scan_enable is None:
            fail(f"chain {index}: {name} has no scan enable")
        kind, item = follow(item.findITerm("Q").getNet())
    if kind != "port" or item != f"scan_out[{index}]":
        fail(f"chain {index} does not end on scan_out[{index}] ({kind} {item})")
    if last is not None and any(glob(p, last.getName()) for p in sync_stages):
        fail(f"chain {index} ends on the synchronizer stage {last.getName()}")
    lengths.append(count)
    print(f"chain {index} on {domain}: {count} flops")
missing = scan_flops - chained
if missing:
    fail(f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} among them")
if len(lengths) == SCAN_CHAINS_CLK + 1 and max(lengths[:SCAN_CHAINS_CLK]) - min(lengths[:SCAN_CHAINS_CLK]) > 1:
    fail(f"clk chains are unbalanced: {lengths[:SCAN_CHAINS_CLK]}")

print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
sys.exit(1 if failures else 0)

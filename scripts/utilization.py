"""Utilization and outline of a routed database against the floorplan targets.

Usage: openroad -python scripts/utilization.py DATABASE [TARGET_PERCENT]

Cell area leaves out filler, decap and tap cells; utilization is cells, taps
and macros over the core area. Exits 1 when the database cannot be read or
holds no cells, macros or core, when the utilization is outside the band
around the target, or when the die's width over height is off 3:2 by more
than the tolerance (the specification's floorplan section gives both).
"""
import math
import sys

import odb

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
BAND_PERCENT = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01


def fail(message):
    print("utilization: FAIL " + message)
    sys.exit(1)


if len(sys.argv) < 2:
    fail("no database given")
path = sys.argv[1]
target = float(sys.argv[2]) if len(sys.argv) > 2 else 48.0
try:
    open(path, "rb").close()
except OSError as error:
    fail(f"cannot read {path}: {error}")
database = odb.dbDatabase.create()
odb.read_db(database, path)
if database.getChip() is None:
    fail(f"{path} holds no design")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

cells = taps = fill = macros = 0.0
count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    name = master.getName()
    if master.isBlock():
        macros += area
    elif "tapvpwrvgnd" in name:
        taps += area
    elif "__fill_" in name or "__decap_" in name or master.isFiller():
        fill += area
    else:
        cells += area
        count += 1
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
die = block.getDieArea()
if count == 0 or macros == 0.0 or core_area == 0.0:
    fail(f"{path}: {count} cells, {macros:.0f} um2 of macros, core {core_area:.0f} um2")

used = cells + taps + macros
utilization = 100.0 * used / core_area
aspect = die.dx() / die.dy()
print(f"utilization: {path}")
print(f"utilization: standard cells {count}, {cells:.0f} um2 (no filler, decap or tap)")
print(f"utilization: taps {taps:.0f} um2, macros {macros:.0f} um2, filler and decap {fill:.0f} um2")
print(f"utilization: core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um = {core_area:.0f} um2, "
      f"die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um")
print(f"utilization: {utilization:.2f}% (cells, taps and macros over the core)")

# The 3:2 outline at the target: core area from the used area, die from the
# core and flow/outline.tcl's margins (two rows, and the same on the site grid)
margin_y = 2 * ROW_HEIGHT
margin_x = math.ceil(margin_y / SITE_WIDTH) * SITE_WIDTH
core_needed = used / (target / 100.0)
core_height = math.sqrt(core_needed / 1.5)
core_width = 1.5 * core_height
die_width = core_width + 2 * margin_x
die_height = core_height + 2 * margin_y
print(f"utilization: at {target:.0f}% on 3:2 the core is {core_width:.1f} x {core_height:.1f} um "
      f"({core_needed:.0f} um2) and the die {die_width:.1f} x {die_height:.1f} um ({die_width * die_height:.0f} um2)")

# Targets
print(f"utilization: die width over height {aspect:.4f} (3:2 is {ASPECT:.4f})")
problems = []
if abs(utilization - target) > BAND_PERCENT:
    problems.append(f"utilization {utilization:.2f}% outside {target - BAND_PERCENT:.1f} "
                    f"to {target + BAND_PERCENT:.1f}%")
if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
    problems.append(f"die width over height {aspect:.4f} off 3:2 by more than "
                    f"{100 * ASPECT_TOLERANCE:.0f}%")
if problems:
    fail("; ".join(problems))
print(f"utilization: PASS {utilization:.2f}% within {target - BAND_PERCENT:.1f} to "
      f"{target + BAND_PERCENT:.1f}%, outline {aspect:.4f} within "
      f"{100 * ASPECT_TOLERANCE:.0f}% of 3:2 with the long edges north and south")

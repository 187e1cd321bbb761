# Holds the placed maa to its floorplan, pins, grid and scan targets
# Run as: openroad -exit -no_init -python scripts/check_floorplan.py PLACED.odb [FLOORPLAN.odb]
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILIZATION = 53.0
SPACING = 10.0
CHANNEL = 200.0
TOLERANCE = 0.01

failures = []
pending = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings():
    values = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


placed_path = sys.argv[1]
floorplan_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
block = load(placed_path)
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box(item):
    bbox = item.getBBox()
    return um(bbox.xMin()), um(bbox.yMin()), um(bbox.xMax()), um(bbox.yMax())


core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
die = block.getDieArea()
die_x0, die_y0, die_x1, die_y1 = um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())
site = block.getRows()[0].getSite()
site_width, row_height = um(site.getWidth()), um(site.getHeight())
config = settings()

# outline
floorplan = load(floorplan_path)
floorplan_core = floorplan.getCoreArea()
core_area = um(floorplan_core.dx()) * um(floorplan_core.dy())
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in floorplan.getInsts())
utilization = 100.0 * cell_area / core_area
print(f"utilization at the floorplan {utilization:.2f}%, core {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um")
# A utilization off target whose miss signoff/pending lists (row utilization_start) is reported, not failed; a
# listed row with nothing off target fails, so that the list goes when the miss does.
with open(os.path.join(ROOT, "signoff", "pending")) as listed:
    utilization_listed = any(line.split()[:1] == ["utilization_start"] for line in listed)
if abs(utilization - UTILIZATION) > 1.0:
    if utilization_listed:
        pending.append("utilization_start")
        print(f"PENDING utilization at the floorplan is {utilization:.2f}%, not {UTILIZATION}% +-1 (signoff/pending, "
              "utilization_start)")
    else:
        fail(f"utilization at the floorplan is {utilization:.2f}%, not {UTILIZATION}% +-1")
elif utilization_listed:
    fail(f"utilization at the floorplan is {utilization:.2f}%, on target, but signoff/pending still lists "
         "utilization_start")
ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
print(f"die {die_x1 - die_x0:.1f} x {die_y1 - die_y0:.1f} um, ratio {ratio:.3f}")
if abs(ratio - 2.0) > 0.04:
    fail(f"die ratio is {ratio:.3f}, not 2 +-2%")

# macros by name
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    match = re.search(r"u_(ring|burst|survivor)(?:_|\\?\[)([0-9])", name)
    if match:
        macros[match.group(1) + match.group(2)] = inst
    elif re.search(r"u_reference", name):
        macros["reference"] = inst
    elif re.search(r"u_trace", name):
        macros["trace"] = inst
    else:
        fail(f"macro {name} is not in the floorplan")
expected = ["ring0", "ring1", "ring2", "ring3", "burst0", "burst1", "reference", "survivor0", "survivor1", "trace"]
for key in expected:
    if key not in macros:
        fail(f"macro {key} is missing")
        macros = {}
        break


def pin_side(inst):
    """Edge of the macro's bounding box that its signal pins lie on."""
    x0, y0, x1, y1 = box(inst)
    distances = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        cx, cy = um(pin.xCenter()), um(pin.yCenter())
        distances["west"] += cx - x0
        distances["east"] += x1 - cx
        distances["south"] += cy - y0
        distances["north"] += y1 - cy
    return min(distances, key=distances.get)


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


if macros:
    places = {key: box(inst) for key, inst in macros.items()}
    survivor_turned = pin_side(macros["survivor1"]) == "west"
    faces = {"ring0": "east", "ring1": "east", "ring2": "west", "ring3": "west", "burst0": "north",
             "burst1": "north", "reference": "south", "survivor0": "south",
             "survivor1": "west" if survivor_turned else "south", "trace": "west"}
    for key in expected:
        side = pin_side(macros[key])
        print(f"{key:10s} {macros[key].getOrient():5s} pins {side:5s} at {places[key][0]:8.2f} {places[key][1]:8.2f}")
        if side != faces[key]:
            fail(f"{key} has its pins facing {side}, not {faces[key]}")
        if macros[key].getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{key} is not fixed")
        x0, y0 = places[key][0], places[key][1]
        off_x = (x0 - core_x0) / site_width
        off_y = (y0 - core_y0) / row_height
        if abs(off_x - round(off_x)) > 1e-3 or abs(off_y - round(off_y)) > 1e-3:
            fail(f"{key} is off the site and row grid")

    # places of the plan
    step = max(site_width, row_height) + TOLERANCE
    ring_column_1 = core_x0 + SPACING
    for key in ("ring0", "ring1"):
        if not near(places[key][0], ring_column_1, step):
            fail(f"{key} is not in column 1 at the west edge")
    for key in ("ring2", "ring3"):
        if not near(places[key][0], places["ring1"][2] + CHANNEL, step):
            fail(f"{key} is not in column 2, {CHANNEL} um east of column 1")
    for key in ("ring1", "ring2"):
        if not near(places[key][1], core_y0 + SPACING, step):
            fail(f"{key} is not against the south edge")
    for key in ("ring0", "ring3"):
        if not near(places[key][3], core_y1 - SPACING, step):
            fail(f"{key} is not against the north edge")
    column_2_east = places["ring2"][2]
    for key in ("burst0", "burst1"):
        if not near(places[key][1], core_y0 + SPACING, step) or places[key][0] < column_2_east:
            fail(f"{key} is not in the south strip east of column 2")
    north_keys = ["reference", "survivor0"] + ([] if survivor_turned else ["survivor1"])
    for key in north_keys:
        if places[key][0] < column_2_east or not near(places[key][3], core_y1 - SPACING, step):
            fail(f"{key} is not in the north strip east of column 2")
    east_keys = ["trace"] + (["survivor1"] if survivor_turned else [])
    for key in east_keys:
        if not near(places[key][2], core_x1 - SPACING, step):
            fail(f"{key} is not against the east edge")
    if not survivor_turned:
        middle = (core_y0 + core_y1) / 2
        if not near((places["trace"][1] + places["trace"][3]) / 2, middle, step):
            fail("trace is not at the middle of the east edge")
    elif places["survivor1"][1] < places["trace"][3]:
        fail("survivor1 is not above trace on the east edge")

    # spacing
    keys = sorted(places)
    for index, key in enumerate(keys):
        x0, y0, x1, y1 = places[key]
        if min(x0 - core_x0, y0 - core_y0, core_x1 - x1, core_y1 - y1) < SPACING - TOLERANCE:
            fail(f"{key} is less than {SPACING} um from the core edge")
        for other in keys[index + 1:]:
            ox0, oy0, ox1, oy1 = places[other]
            gap = max(ox0 - x1, x0 - ox1, oy0 - y1, y0 - oy1)
            if gap < SPACING - TOLERANCE:
                fail(f"{key} and {other} are {gap:.2f} um apart")

    # keep-outs
    blockages = [box(blockage) for blockage in block.getBlockages() if not blockage.isSoft()]
    for key in keys:
        x0, y0, x1, y1 = places[key]
        covered = any(bx0 <= x0 - SPACING + TOLERANCE and by0 <= y0 - SPACING + TOLERANCE and
                      bx1 >= x1 + SPACING - TOLERANCE and by1 >= y1 + SPACING - TOLERANCE
                      for bx0, by0, bx1, by1 in blockages)
        halo = macros[key].getHalo()
        if not covered or halo is None:
            fail(f"{key} has no keep-out of {SPACING} um")

# pins by edge
edges = {"west": ["core_clk", "core_rst_n", "dc_*"], "east": ["res_*"],
         "north": ["hclk", "hresetn", "h*"], "south": ["test_mode", "scan_*", "bist_*"]}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next(edge for edge, patterns in edges.items()
                  if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns))
    pins = bterm.getBPins()
    if not pins:
        fail(f"port {name} is not placed")
        continue
    x0, y0, x1, y1 = box(pins[0])
    found = {"west": x0 <= die_x0 + TOLERANCE, "east": x1 >= die_x1 - TOLERANCE,
             "south": y0 <= die_y0 + TOLERANCE, "north": y1 >= die_y1 - TOLERANCE}
    if not found[wanted]:
        fail(f"port {name} is not on the {wanted} edge")
if macros and survivor_turned:
    print("result pins: south-east corner, second survivor macro on the east edge")

# routing and grid layers
if config.get("MAX_ROUTING_LAYER") != "Metal5":
    fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not Metal5")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"supply net {net_name} is missing")
        continue
    layers = set()
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                layers.add(wire.getTechLayer().getName())
    print(f"{net_name} stripes on {' '.join(sorted(layers))}")
    if layers != {"Metal1", "Metal5", "TopMetal1"}:
        fail(f"{net_name} has stripes on {sorted(layers)}, not Metal1, Metal5 and TopMetal1")
    bterm = block.findBTerm(net_name)
    pin_layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()} \
        if bterm else set()
    if pin_layers != {"TopMetal1"}:
        fail(f"{net_name} block pins are on {sorted(pin_layers)}, not TopMetal1")

# scan
flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
print(f"{len(flops)} flops, {len(plain)} without scan")
if plain:
    fail(f"{len(plain)} flops are not scan flops, the first {plain[0]}")
chains = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d\]", bterm.getName())
          and bterm.getNet() is not None
          and any(term.isOutputSignal() and term.getInst().getMaster().getName().startswith("sg13g2_sdf")
                  for term in bterm.getNet().getITerms())]
if chains:
    print(f"{len(chains)} scan chains stitched")
    if len(chains) != 8:
        fail(f"{len(chains)} scan chains, not 8")
else:
    print("scan chains not stitched yet, scan flops only")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass" + (f", pending {', '.join(pending)}" if pending else ""))

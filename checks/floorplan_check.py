import math
import os
import re
import sys

import odb

CHANNEL_UM = 30.0
SITE_UM = 0.48
UTILIZATION_PCT = 53.0
WEST_BAND_SHARE = 350.0 / 1600.0
RING = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SPARE_REACH_UM = 150.0
SPARE_GATES = {"nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv": "sg13g2_inv_1", "mux2": "sg13g2_mux2_1",
               "xor2": "sg13g2_xor2_1", "a21oi": "sg13g2_a21oi_1", "buf": "sg13g2_buf_2"}

# pins north to south on each edge
WEST_PINS = (["chan_valid", "chan_ready"] + [f"chan_data[{bit}]" for bit in range(128)]
             + ["core_clk", "core_rst_n", "scan_en", "scan_mode"]
             + [name for chain in range(7) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")])
EAST_PINS = (["pkt_cmdval", "pkt_cmdeop"] + [f"pkt_cmddata[{bit}]" for bit in range(32)]
             + ["pkt_cmdack", "pkt_rspval", "pkt_rspeop"] + [f"pkt_rspdata[{bit}]" for bit in range(32)]
             + ["pkt_rspack", "frame_strobe"] + [f"frame_number[{bit}]" for bit in range(22)]
             + ["irq", "fabric_clk", "fabric_rst_n", "scan_in[7]", "scan_out[7]"])

# macro wrapper, row, and the side its pins must face
MACROS = {
    "u_ring0": ("north", "south"), "u_ring1": ("north", "south"), "u_ring2": ("north", "south"),
    "u_ring3": ("south", "north"), "u_ring4": ("south", "north"), "u_ring5": ("south", "north"),
    "u_cand_ram": ("east", "south"), "u_cell_ram": ("east", "west"),
}
UPRIGHT = {"u_cell_ram"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(inst, shape):
    # a master's shape where the instance puts it
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    origin = inst.getBBox()
    corners = [(shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax())]
    orient = inst.getOrient()
    turned = {
        "R0": lambda x, y: (x, y),
        "MX": lambda x, y: (x, height - y),
        "MY": lambda x, y: (width - x, y),
        "R180": lambda x, y: (width - x, height - y),
        "R90": lambda x, y: (height - y, x),
        "R270": lambda x, y: (y, width - x),
        "MXR90": lambda x, y: (y, x),
        "MYR90": lambda x, y: (height - y, width - x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs = [origin.xMin() + point[0] for point in points]
    ys = [origin.yMin() + point[1] for point in points]
    return (um(min(xs)), um(min(ys)), um(max(xs)), um(max(ys)))


def flow_settings(path):
    # the flow's settings file and the stage files that it includes
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
            included = re.match(r"\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$", line)
            if included:
                settings.update(flow_settings(os.path.join(os.path.dirname(path), included.group(1))))
    return settings


odb_path = sys.argv[1]
if not os.path.isfile(odb_path):
    print(f"FAIL no database at {odb_path}")
    sys.stdout.flush()
    os._exit(1)
flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())

# outline
die_width = die[2] - die[0]
die_height = die[3] - die[1]
if abs(die_width / die_height - 1.5) > 0.005:
    fail(f"outline {die_width:.2f} x {die_height:.2f} um is not 3:2 with the long edges north and south")

# flow settings
settings = flow_settings(os.path.join(flow_dir, "config.mk"))
if settings.get("MAX_ROUTING_LAYER") != "Metal5" or settings.get("MIN_ROUTING_LAYER") != "Metal2":
    fail(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, expected Metal2 to Metal5")
if float(settings.get("CORE_UTILIZATION_TARGET", "0")) != UTILIZATION_PCT:
    fail(f"starting utilization set to {settings.get('CORE_UTILIZATION_TARGET')}%, expected {UTILIZATION_PCT}%")

# macros
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        wrapper = re.match(r"(u_\w+?)\W", inst.getName())
        if wrapper:
            macros[wrapper.group(1)] = inst
for wrapper, (row, facing) in MACROS.items():
    inst = macros.get(wrapper)
    if inst is None:
        fail(f"{wrapper} has no macro")
        continue
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        fail(f"{wrapper} is not fixed")
    box = box_um(inst.getBBox())
    master = inst.getMaster().getName()
    expected_master = TABLE if row == "east" else RING
    if master != expected_master:
        fail(f"{wrapper} is a {master}, expected {expected_master}")
    pins = [box_um(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("A_DOUT")]
    pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
    pin_y = sum((pin[1] + pin[3]) / 2 for pin in pins) / len(pins)
    distances = {"south": pin_y - box[1], "north": box[3] - pin_y, "west": pin_x - box[0], "east": box[2] - pin_x}
    side = min(distances, key=distances.get)
    if side != facing:
        fail(f"{wrapper} ({inst.getOrient()}) has its pins facing {side}, expected {facing}")
    upright = box[3] - box[1] > box[2] - box[0]
    if upright != (wrapper in UPRIGHT):
        fail(f"{wrapper} ({inst.getOrient()}) is {'upright' if upright else 'lying'}")
    if row == "north" and abs(box[3] - core[3]) > 0.01:
        fail(f"{wrapper} is not flush with the north core edge")
    if row == "south" and abs(box[1] - core[1]) > 0.01:
        fail(f"{wrapper} is not flush with the south core edge")
for wrapper in ("u_ring2", "u_ring5"):
    if wrapper in macros and abs(um(macros[wrapper].getBBox().xMax()) - core[2]) > 0.01:
        fail(f"{wrapper} is not flush with the east core edge")
ring_boxes = [box_um(macros[w].getBBox()) for w in macros if w.startswith("u_ring")]
if ring_boxes:
    west_band = min(box[0] for box in ring_boxes) - core[0]
    expected_band = WEST_BAND_SHARE * (core[2] - core[0])
    if abs(west_band - expected_band) > 0.1 * expected_band:
        fail(f"west band {west_band:.1f} um, expected about {expected_band:.0f} um")
if "u_cell_ram" in macros and "u_cand_ram" in macros:
    cell_box = box_um(macros["u_cell_ram"].getBBox())
    candidate_box = box_um(macros["u_cand_ram"].getBBox())
    for wrapper, box in (("u_cell_ram", cell_box), ("u_cand_ram", candidate_box)):
        if not 0.0 <= core[2] - box[2] < SITE_UM:
            fail(f"{wrapper} is {core[2] - box[2]:.2f} um from the east core edge, expected flush within a site")
    south_rings = [box for box in ring_boxes if box[3] < (core[1] + core[3]) / 2]
    if south_rings and abs(cell_box[1] - (max(box[3] for box in south_rings) + CHANNEL_UM)) > 0.5:
        fail(f"u_cell_ram stands at y {cell_box[1]:.1f} um, expected on the south pin channel")
    north_rings = [box for box in ring_boxes if box[3] > (core[1] + core[3]) / 2]
    if north_rings and not 60.0 <= min(box[1] for box in north_rings) - CHANNEL_UM - candidate_box[3] < 64.0:
        fail(f"u_cand_ram lies {min(box[1] for box in north_rings) - CHANNEL_UM - candidate_box[3]:.1f} um below the north pin channel, expected 60 um")

# supply pins of every macro on the grid: two vias on each Metal4 port
vias = {"VDD": [], "VSS": []}
for name in vias:
    for swire in block.findNet(name).getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                bottom = via.getBottomLayer().getName()
                if bottom == "Metal4":
                    vias[name].append(box_um(shape))
for wrapper, inst in macros.items():
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if pin not in ("VDD!", "VDDARRAY!", "VSS!"):
            continue
        net = "VSS" if pin == "VSS!" else "VDD"
        if iterm.getNet() is None or iterm.getNet().getName() != net:
            fail(f"{wrapper}/{pin} is not on {net}")
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                port = placed_box(inst, geometry)
                count = sum(1 for via in vias[net] if overlaps(port, via))
                if count < 2:
                    fail(f"{wrapper}/{pin} port at ({port[0]:.1f}, {port[1]:.1f}) has {count} vias to the grid, expected two")

# nothing on TopMetal2, and signals on Metal1 to Metal5
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                fail(f"supply net {net.getName()} has a wire on TopMetal2")
                break
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != "TopMetal1":
                    fail(f"supply pin {bterm.getName()} on {layer}, expected TopMetal1")
            elif layer not in SIGNAL_LAYERS:
                fail(f"pin {bterm.getName()} on {layer}")

# pin sides and order
for edge, names in (("west", WEST_PINS), ("east", EAST_PINS)):
    previous = math.inf
    for name in names:
        bterm = block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            fail(f"pin {name} is missing or not placed")
            continue
        pin = box_um(bterm.getBPins()[0].getBBox())
        on_edge = abs(pin[0] - die[0]) < 0.01 if edge == "west" else abs(pin[2] - die[2]) < 0.01
        if not on_edge:
            fail(f"pin {name} is not on the {edge} edge")
        centre = (pin[1] + pin[3]) / 2
        if centre >= previous:
            fail(f"pin {name} is out of order on the {edge} edge")
        previous = centre
        if edge == "east" and ring_boxes:
            north_row = min(box[1] for box in ring_boxes if box[3] > (core[1] + core[3]) / 2)
            south_row = max(box[3] for box in ring_boxes if box[3] < (core[1] + core[3]) / 2)
            if not south_row < centre < north_row:
                fail(f"pin {name} is outside the middle band")
            if "u_cand_ram" in macros and not um(macros["u_cell_ram"].getBBox().yMax()) < centre < um(macros["u_cand_ram"].getBBox().yMin()) - CHANNEL_UM:
                fail(f"pin {name} is beside the 256x48 macros")
named = set(WEST_PINS) | set(EAST_PINS)
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in named:
        fail(f"pin {bterm.getName()} has no place in the pin plan")

# keep-out channels in front of every macro's pin edge, capture registers aside
captures = set()
channels = []
for wrapper, inst in macros.items():
    box = box_um(inst.getBBox())
    facing = MACROS.get(wrapper, ("", ""))[1]
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName().startswith("A_DOUT") and iterm.getNet() is not None:
            for sink in iterm.getNet().getITerms():
                if sink.isInputSignal() and sink.getInst() != inst:
                    captures.add(sink.getInst().getName())
    if facing == "south":
        channels.append((wrapper, (box[0], box[1] - CHANNEL_UM, box[2], box[1])))
    elif facing == "north":
        channels.append((wrapper, (box[0], box[3], box[2], box[3] + CHANNEL_UM)))
    elif facing == "east":
        channels.append((wrapper, (box[2], box[1], box[2] + CHANNEL_UM, box[3])))
    elif facing == "west":
        channels.append((wrapper, (box[0] - CHANNEL_UM, box[1], box[0], box[3])))
intruders = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.getName() in captures or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        continue
    box = box_um(inst.getBBox())
    for wrapper, channel in channels:
        if overlaps(box, channel):
            intruders.setdefault(wrapper, []).append(inst.getName())
for wrapper, names in intruders.items():
    fail(f"{len(names)} cells in the pin channel of {wrapper}, first {names[0]}")

# utilization at the start: the synthesized netlist without the mapper's buffers, and the macros, over this core
synth_path = os.path.join(os.path.dirname(os.path.abspath(odb_path)), "1_synth.odb")
core_area = (core[2] - core[0]) * (core[3] - core[1])
if os.path.exists(synth_path):
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, synth_path)
    area = 0.0
    for inst in synth_db.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if not re.match(r"sg13g2_buf_\d+$", master.getName()):
            area += um(master.getWidth()) * um(master.getHeight())
    starting = 100.0 * area / core_area
    print(f"starting utilization {starting:.1f}%")
    if abs(starting - UTILIZATION_PCT) > 1.0:
        fail(f"starting utilization {starting:.1f}%, expected {UTILIZATION_PCT:.0f}%")
else:
    fail(f"no synthesized netlist beside the database ({synth_path})")
placed_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in block.getInsts())
print(f"utilization now {100.0 * placed_area / core_area:.1f}%")

# scan: every flop is a scan flop, in eight chains
flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
if plain:
    fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")


def reaches_scan_input(net, depth=0):
    # the port buffers and any repair buffers lie between a scan_in pin and the first flop of its chain
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SCD":
            return True
        master = iterm.getInst().getMaster().getName()
        if depth < 4 and re.match(r"sg13g2_(buf|dlygate)", master):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() is not None and reaches_scan_input(out.getNet(), depth + 1):
                    return True
    return False


chains = 0
for chain in range(8):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm else None
    if net is not None and reaches_scan_input(net):
        chains += 1
if chains != 8:
    fail(f"{chains} scan chains, expected 8")
else:
    print(f"scan: {len(flops)} scan flops in 8 chains")

# spare groups: the fixed mix, fixed, all but the flop kept from repair
groups = {}
reset_flops = {}
for inst in block.getInsts():
    spare = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
    if spare:
        groups.setdefault(int(spare.group(1)), {})[spare.group(2)] = inst
    elif inst.getMaster().getName().startswith("sg13g2_sdfr"):
        reset_flops[inst.getMaster().getName()] = reset_flops.get(inst.getMaster().getName(), 0) + 1
mix = dict(SPARE_GATES, flop=max(reset_flops, key=reset_flops.get) if reset_flops else "no reset flop")
centres = []
for number, members in sorted(groups.items()):
    found = {kind: inst.getMaster().getName() for kind, inst in members.items()}
    wrong = [f"{kind} {found.get(kind, 'missing')}" for kind in sorted(set(mix) | set(found))
             if found.get(kind) != mix.get(kind)]
    if wrong:
        fail(f"spare group {number} is not the mix: {', '.join(wrong)}")
    for kind, inst in members.items():
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"spare {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if inst.isDoNotTouch() != (kind != "flop"):
            fail(f"spare {inst.getName()} is {'' if inst.isDoNotTouch() else 'not '}kept from repair")
    boxes = [box_um(inst.getBBox()) for inst in members.values()]
    centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                    (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))

# every movable cell within reach of a group. Ties are left out, since a change rewires a tie's loads and never the
# tie. So are the fixed registers, whose distance is only printed: the east end of the south-east ring's capture
# registers, under the cell RAM, lies over 160 um from the nearest site that a group may take.
if centres:
    worst = {"movable": (0.0, ""), "fixed": (0.0, "")}
    far = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
                or master.getName().startswith("sg13g2_tie") or inst.getName().startswith("spare_")):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        nearest = min(math.hypot(x - centre[0], y - centre[1]) for centre in centres)
        kind = "fixed" if inst.isFixed() else "movable"
        if nearest > worst[kind][0]:
            worst[kind] = (nearest, inst.getName())
        if kind == "movable" and nearest > SPARE_REACH_UM:
            far.append(inst.getName())
    print(f"spares: {len(groups)} groups, {sum(len(members) for members in groups.values())} cells; farthest movable "
          f"cell {worst['movable'][0]:.1f} um from a group ({worst['movable'][1]}), farthest fixed register "
          f"{worst['fixed'][0]:.1f} um ({worst['fixed'][1]})")
    if far:
        fail(f"{len(far)} cells are more than {SPARE_REACH_UM:.0f} um from a spare group, first {far[0]}")
else:
    fail("no spare cell groups")

if failures:
    # openroad's interpreter prints a traceback for sys.exit, so the process ends here directly
    print(f"floorplan check: {len(failures)} failures")
    sys.stdout.flush()
    os._exit(1)
print("floorplan check: pass")

import fnmatch
import os
import re
import sys

import odb

GROUPS = ("lanes", "broadcast", "detectors", "capture")
HEADER = ["instance", "orient", "x_dbu", "y_dbu"]
SPARE_HEADER = ["instance", "master", "x_dbu", "y_dbu", "orient"]
SPARE_NAME = re.compile(r"^spare_\d+_\w+$")
SHOWN = 10

# the register names that flow/bit_columns.tcl places, in its order
PATTERNS = (
    ("lanes", re.compile(r"^u_corr\W.*lane\[(\d+)\]\W.*\Wacc_([iq])\[(\d+)\]")),
    ("broadcast", re.compile(r"^u_corr\W(?:.*\W)?broadcast(?:_data)?\[(\d+)\]")),
    ("detectors", re.compile(r"^u_det(\d)\W(?:.*\W)?(im_acc|pwr_acc|im_fast|pwr_fast)\[(\d+)\]")),
)
CAPTURED = ("u_ring0", "u_ring1", "u_ring2", "u_ring3", "u_ring4", "u_ring5", "u_cand_ram", "u_cell_ram")


def finish(passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {message}")
    # openroad's interpreter prints a traceback for sys.exit, so the process ends here directly
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def unescaped(inst):
    return inst.getName().replace("\\", "")


def is_flop(inst):
    return fnmatch.fnmatchcase(inst.getMaster().getName(), "sg13g2_*df*")


def name_group(name):
    for group, pattern in PATTERNS:
        if pattern.search(name):
            return group
    return None


def read_sites(path):
    if not os.path.isfile(path):
        finish(False, f"scripted sites: no sites file at {path}")
    with open(path) as sites_file:
        lines = sites_file.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        finish(False, f"scripted sites: {path} does not start with the header {' '.join(HEADER)}")
    sites = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            finish(False, f"scripted sites: {path} line {number} is not instance, orient, x_dbu, y_dbu: {line!r}")
        if fields[0] in sites:
            finish(False, f"scripted sites: {path} line {number} lists {fields[0]} a second time")
        sites[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    if not sites:
        finish(False, f"scripted sites: {path} lists no instance")
    return sites


def read_spares(path):
    if not os.path.isfile(path):
        finish(False, f"scripted sites: no spare list at {path}")
    with open(path) as spares_file:
        lines = spares_file.read().splitlines()
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        finish(False, f"scripted sites: {path} does not start with the header {' '.join(SPARE_HEADER)}")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3]):
            finish(False, f"scripted sites: {path} line {number} is not instance, master, x_dbu, y_dbu, orient: {line!r}")
        if fields[0] in spares:
            finish(False, f"scripted sites: {path} line {number} lists {fields[0]} a second time")
        spares[fields[0]] = (fields[1], fields[4], int(fields[2]), int(fields[3]))
    if not spares:
        finish(False, f"scripted sites: {path} lists no spare")
    return spares


def scripted_registers(block):
    found = {group: set() for group in GROUPS}
    for inst in block.getInsts():
        if is_flop(inst):
            group = name_group(unescaped(inst))
            if group:
                found[group].add(unescaped(inst))

    # capture registers: every flop that a macro's data output drives
    rings = {}
    for inst in block.getInsts():
        wrapper = re.match(r"(u_\w+?)\W", inst.getName())
        if inst.getMaster().isBlock() and wrapper and wrapper.group(1) in CAPTURED:
            rings[wrapper.group(1)] = inst
    if len(rings) != len(CAPTURED):
        finish(False, f"scripted sites: {len(rings)} macros with capture registers in the database, expected {len(CAPTURED)}")
    for macro in rings.values():
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            for sink in iterm.getNet().getITerms():
                if sink.isInputSignal() and is_flop(sink.getInst()):
                    found["capture"].add(unescaped(sink.getInst()))
    return found


def report(kind, names):
    for name in sorted(names)[:SHOWN]:
        print(f"{kind}: {name}")
    if len(names) > SHOWN:
        print(f"{kind}: and {len(names) - SHOWN} more")


if len(sys.argv) != 4:
    finish(False, "scripted sites: usage scripted_sites.py SITES_FILE SPARES_FILE DATABASE")
sites_path, spares_path, odb_path = sys.argv[1:]
sites = read_sites(sites_path)
spares = read_spares(spares_path)
if not os.path.isfile(odb_path):
    finish(False, f"scripted sites: no database at {odb_path}")
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
instances = {unescaped(inst): inst for inst in block.getInsts()}
found = scripted_registers(block)
for group in GROUPS:
    if not found[group]:
        finish(False, f"scripted sites: no {group} registers in {odb_path}")

# each listed instance at its site, fixed
missing = []
moved = []
unfixed = []
listed = {group: set() for group in GROUPS}
placed = {group: 0 for group in GROUPS}
for name, (orient, x, y) in sites.items():
    group = name_group(name) or "capture"
    listed[group].add(name)
    inst = instances.get(name)
    if inst is None:
        missing.append(name)
        continue
    location = inst.getLocation()
    if (inst.getOrient(), location[0], location[1]) != (orient, x, y):
        moved.append(f"{name} {inst.getOrient()} ({location[0]}, {location[1]}), listed {orient} ({x}, {y})")
        continue
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        unfixed.append(f"{name} {inst.getPlacementStatus()}")
        continue
    placed[group] += 1
report("missing", missing)
report("moved", moved)
report("not fixed", unfixed)

# the list against the scripted set in this database
short_groups = 0
for group in GROUPS:
    unlisted = found[group] - listed[group]
    if len(listed[group]) < len(found[group]) or unlisted:
        print(f"{group}: {len(listed[group])} listed, {len(found[group])} in the database, {len(unlisted)} not listed")
        report(f"not listed ({group})", unlisted)
        short_groups += 1

# each spare at its site with its master, fixed, and every spare in the database listed
spare_missing = []
spare_moved = []
spare_changed = []
spare_unfixed = []
spares_placed = 0
for name, (master, orient, x, y) in spares.items():
    inst = instances.get(name)
    if inst is None:
        spare_missing.append(name)
        continue
    location = inst.getLocation()
    if (inst.getOrient(), location[0], location[1]) != (orient, x, y):
        spare_moved.append(f"{name} {inst.getOrient()} ({location[0]}, {location[1]}), listed {orient} ({x}, {y})")
        continue
    if inst.getMaster().getName() != master:
        spare_changed.append(f"{name} {inst.getMaster().getName()}, listed {master}")
        continue
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        spare_unfixed.append(f"{name} {inst.getPlacementStatus()}")
        continue
    spares_placed += 1
spare_unlisted = {name for name in instances if SPARE_NAME.match(name)} - set(spares)
report("missing spare", spare_missing)
report("moved spare", spare_moved)
report("changed spare", spare_changed)
report("spare not fixed", spare_unfixed)
report("spare not listed", spare_unlisted)

counts = ", ".join(f"{group} {placed[group]}/{len(listed[group])}" for group in GROUPS)
failures = (len(missing) + len(moved) + len(unfixed) + short_groups + len(spare_missing) + len(spare_moved)
            + len(spare_changed) + len(spare_unfixed) + len(spare_unlisted))
summary = (f"scripted sites: {sum(placed.values())} of {len(sites)} listed at their sites and fixed ({counts}); "
           f"{len(missing)} missing, {len(moved)} moved, {len(unfixed)} not fixed, {short_groups} groups short of the database; "
           f"spares {spares_placed} of {len(spares)} at their sites and fixed, {len(spare_missing)} missing, "
           f"{len(spare_moved)} moved, {len(spare_changed)} changed, {len(spare_unfixed)} not fixed, "
           f"{len(spare_unlisted)} not listed")
finish(failures == 0, summary)

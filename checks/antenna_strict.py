"""Antenna check of the block's GDS with a stricter copy of the kit's antenna deck.

The kit's deck takes a net as protected when any diode joins it, even one that only a higher metal reaches, so
the lower metals' area during manufacture can go unjudged. The copy made here at run time counts a net as
protected only through a diode of more than 0.16 um2 of its own, and judges every other net by its area ratios.
Any marker fails. --make-bad writes a one-inverter layout whose input carries a 150 um2 Metal1 antenna, with a
protection diode that only Metal2 joins.
"""
import argparse
import os
import re
import subprocess
import sys

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    print("FAIL the klayout module is missing, run with $PYTHON_EXE")
    sys.exit(1)

TIMEOUT_S = 3600
# each edit: (pattern, replacement, count that the kit's deck must give)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def deck_dir():
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


def strict_deck(work):
    with open(os.path.join(deck_dir(), "antenna.drc")) as deck_file:
        text = deck_file.read()
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda _match, new=replacement: new, text)
        if count != expected:
            raise RuntimeError(f"the kit's antenna deck has {count} places for '{pattern}', not {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir()}'", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"the kit's antenna deck sets script_dir {count} times, not once")
    path = os.path.join(work, "antenna_strict.drc")
    with open(path, "w") as out:
        out.write(text)
    return path


def make_bad(path):
    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    unit = lambda microns: int(round(microns / layout.dbu))
    metal1, via1, metal2 = layout.layer(8, 0), layout.layer(19, 0), layout.layer(10, 0)

    def pin_box(cell):
        labels = [shape.text_pos for index in layout.layer_indexes() for shape in cell.shapes(index).each()
                  if shape.is_text() and shape.text_string == "A"]
        if len(labels) != 1:
            raise RuntimeError(f"no single input label A in {cell.name}")
        boxes = [shape.polygon.bbox() for shape in cell.shapes(metal1).each()
                 if (shape.is_polygon() or shape.is_box()) and shape.polygon.inside(labels[0])]
        if len(boxes) != 1:
            raise RuntimeError(f"no single Metal1 shape under the input label A of {cell.name}")
        return boxes[0], labels[0]

    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    top = layout.create_cell("antenna_bad")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    box, _label = pin_box(inverter)
    middle = box.center().y
    top.shapes(metal1).insert(db.Box(box.left - unit(300), middle - unit(0.25), box.left + unit(0.2),
                                     middle + unit(0.25)))
    # the diode joins the strip only through Via1 and Metal2, so Metal1 alone is unprotected during manufacture
    shift = unit(20)
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(shift, 0)))
    _diode_box, diode_label = pin_box(diode)
    diode_x = diode_label.x + shift
    strip_x = box.left - unit(10)
    half_via = unit(0.095)
    for x in (strip_x, diode_x):
        top.shapes(via1).insert(db.Box(x - half_via, middle - half_via, x + half_via, middle + half_via))
    top.shapes(metal2).insert(db.Box(strip_x - unit(0.2), middle - unit(0.15), diode_x + unit(0.2),
                                     middle + unit(0.15)))
    top.write(path, db.SaveLayoutOptions())
    print(f"wrote {path}: sg13g2_inv_1 with a 300 x 0.5 um Metal1 strip on its input and a diode joined by Metal2")


def check(gds, top, work):
    # the deck reads its paths from its own folder
    gds = os.path.abspath(gds)
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(gds):
        print(f"FAIL no layout at {gds}")
        return 1
    deck = strict_deck(work)
    report = os.path.join(work, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", "threads=4"]
    with open(os.path.join(work, "antenna_strict.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            print(f"FAIL the antenna deck did not end within {TIMEOUT_S} s")
            return 1
    if result.returncode != 0 or not os.path.isfile(report):
        print(f"FAIL the antenna deck ended with status {result.returncode}, see {log.name}")
        return 1
    database = rdb.ReportDatabase("antenna")
    database.load(report)
    categories = [category.name() for category in database.each_category()]
    if not any(name.startswith("Ant.b_Metal") for name in categories):
        print(f"FAIL the report {report} has no Ant.b categories")
        return 1
    counts = {}
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        counts[name] = counts.get(name, 0) + 1
    total = sum(counts.values())
    detail = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    if total:
        print(f"FAIL strict antenna deck: {total} markers ({detail}) in {len(categories)} rules on {top}")
        return 1
    print(f"PASS strict antenna deck: 0 markers in {len(categories)} rules on {top}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make-bad", metavar="GDS")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("top", nargs="?")
    parser.add_argument("work", nargs="?")
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        print("FAIL PDK_ROOT is not set")
        return 1
    try:
        if args.make_bad:
            make_bad(args.make_bad)
            return 0
        if not (args.gds and args.top and args.work):
            print("FAIL give the layout, its top cell and a work folder")
            return 1
        return check(args.gds, args.top, args.work)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

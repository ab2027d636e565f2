#!/usr/bin/env python3
"""The kit's DRC deck across the seam of two abutted instances.

Two instances of a block stand side by side, the east one at x + die width. The strip of the pair within
--strip um of the seam is cut from the block's GDS (flattened, every layer) and the deck runs on it, and on
the west instance's half and the east instance's half of that strip alone. A marker of the pair that
neither half shows alone comes from shapes on both sides of the seam; the check fails on any such marker.
Markers that each half shows alone (at the strip's cut edges, for example) are counted and left to the
sign-off deck of the block itself.
"""
import argparse
import collections
import concurrent.futures
import pathlib
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DIEAREA = (235, 0)


class InputError(Exception):
    pass


def read_block(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"{path}: no cell {top_name}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells, name one with --top")
        top = layout.cell(tops[0])
    die_index = layout.find_layer(*DIEAREA)
    if die_index is None:
        raise InputError(f"{path}: no die area layer {DIEAREA[0]}/{DIEAREA[1]}")
    die = db.Region(top.begin_shapes_rec(die_index)).bbox()
    if die.empty() or die.width() == 0 or die.height() == 0:
        raise InputError(f"{path}: empty die area in {top.name}")
    return layout, top, die


def cut(layout, top, box, shift):
    """Every layer's shapes of the top cell within box, flattened, clipped and moved by shift (dbu)."""
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region.moved(shift, 0)
    return regions


def write(path, dbu, parts):
    layout = db.Layout()
    layout.dbu = dbu
    cell = layout.create_cell("SEAM")
    count = 0
    for part in parts:
        for (layer, datatype), region in part.items():
            index = layout.layer(layer, datatype)
            cell.shapes(index).insert(region)
            count += region.count()
    layout.write(str(path))
    return count


def run_deck(deck, gds, report, log):
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def extent(value):
    """The bounding box of a marker's value in um, or None for a value without geometry."""
    for test, get in (("is_box", "box"), ("is_edge", "edge"), ("is_edge_pair", "edge_pair"),
                      ("is_polygon", "polygon"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape if isinstance(shape, db.DBox) else shape.bbox()
    return None


def markers(report):
    """Each marker as (rule, geometry text), counted; each marker's rule and bounding box; and the number of
    rules that the report lists."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    rules = {}
    for category in database.each_category():
        rules[category.rdb_id()] = category.name()
    found = collections.Counter()
    boxes = []
    for item in database.each_item():
        rule = rules.get(item.category_id())
        if rule is None:
            raise InputError(f"{report}: a marker of an unknown rule")
        values = list(item.each_value())
        found[(rule, " ".join(sorted(value.to_s() for value in values)))] += 1
        box = db.DBox()
        for value in values:
            part = extent(value)
            if part is None:
                raise InputError(f"{report}: a {rule} marker without geometry")
            box += part
        boxes.append((rule, box))
    return found, boxes, len(rules)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
    parser.add_argument("--out", required=True, help="folder for the strips, reports and logs")
    parser.add_argument("--top", help="the block's cell, if the GDS has more than one top cell")
    parser.add_argument("--strip", type=float, default=3.0, help="half width of the strip, um")
    parser.add_argument("--near", type=float, default=1.0,
                        help="markers of the halves alone within this distance of the seam are listed by rule, um")
    parser.add_argument("--shown", type=int, default=10, help="new markers printed")
    args = parser.parse_args()

    # the deck reads relative paths from the folder of its input, so every path it is given is absolute
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not pathlib.Path(args.deck).is_file():
            raise InputError(f"no deck at {args.deck}")
        layout, top, die = read_block(args.gds, args.top)
        strip = int(round(args.strip / layout.dbu))
        if strip <= 0 or 2 * strip > die.width():
            raise InputError(f"strip of {args.strip} um does not fit the die")
        # the west instance's east edge, and the east instance's west edge moved by the die width
        west = cut(layout, top, db.Box(die.right - strip, die.bottom, die.right, die.top), 0)
        east = cut(layout, top, db.Box(die.left, die.bottom, die.left + strip, die.top), die.width())
        for name, part in (("west", west), ("east", east)):
            if not any(layer[0] != DIEAREA[0] for layer in part):
                raise InputError(f"the {name} instance's half of the strip holds no shape")
        files = {}
        for name, parts in (("pair", [west, east]), ("west", [west]), ("east", [east])):
            files[name] = out / f"{name}.gds"
            shapes = write(files[name], layout.dbu, parts)
            print(f"{name}: {shapes} shapes in the strip")

        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            jobs = {name: pool.submit(run_deck, args.deck, files[name], out / f"{name}.lyrdb", out / f"{name}.log")
                    for name in files}
            codes = {name: job.result() for name, job in jobs.items()}
        found = {}
        boxes = {}
        for name in files:
            if codes[name] != 0:
                raise InputError(f"the deck stopped with exit code {codes[name]} on {name}, see {out}/{name}.log")
            report = out / f"{name}.lyrdb"
            if not report.is_file():
                raise InputError(f"the deck wrote no report for {name}")
            found[name], boxes[name], rules = markers(report)
            if rules == 0:
                raise InputError(f"the report for {name} lists no rule")
            print(f"{name}: {sum(found[name].values())} markers over {rules} rules")
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 1

    seam = die.right * layout.dbu
    near = collections.Counter(rule for name in ("west", "east") for rule, box in boxes[name]
                               if box.right > seam - args.near and box.left < seam + args.near)
    print(f"markers of the halves alone within {args.near} um of the seam: "
          + (", ".join(f"{rule} {count}" for rule, count in sorted(near.items())) or "none"))
    alone = found["west"] | found["east"]
    new = found["pair"] - alone
    gone = alone - found["pair"]
    print(f"markers of the halves alone that the pair does not show: {sum(gone.values())}")
    if not new:
        print(f"PASS seam: the pair shows no marker that its halves do not show alone "
              f"(strip {args.strip} um each side of the seam)")
        return 0
    by_rule = collections.Counter()
    for (rule, _), count in new.items():
        by_rule[rule] += count
    print(f"FAIL seam: {sum(new.values())} markers across the seam, "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())))
    for (rule, geometry), _ in sorted(new.items())[:args.shown]:
        print(f"  {rule}: {geometry}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

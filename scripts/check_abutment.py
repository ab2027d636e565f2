#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# east-edge chain pins and the west-edge pins that they meet in the next instance
PARTNERS = {"chain_out_": "chain_in_", "chain_ret_in_": "chain_ret_out_"}
WEST_PREFIXES = tuple(PARTNERS.values())
EAST_PREFIXES = tuple(PARTNERS)
SUPPLY_USES = ("POWER", "GROUND")
OUTLINE_LAYERS = ("DIEAREA", "BOUNDARY")
ROW = 4
SHOWN = 3


# distances that the kit's LEF58 rules ask between shapes: end-of-line, end-to-end and parallel-edge
# spacing, corner spacing, the reach of an end-of-line keepout, and a cut layer's default spacing
PROPERTY_DISTANCES = {
    "SPACING": r"\b(?:SPACING|ENDTOEND|PARALLELEDGE)\s+([\d.]+)",
    "CORNERSPACING": r"\bSPACING\s+([\d.]+)",
    "EOLKEEPOUT": r"\bEXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
    "SPACINGTABLE": r"\bDEFAULT\s+([\d.]+)",
}


class InputError(Exception):
    pass


# technology LEF
def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_tech_spacing(path):
    """The largest spacing that the technology LEF gives each layer, in um, or None."""
    return {name: rules["largest"] for name, rules in read_tech_rules(path).items()}


def read_tech_rules(path):
    """Each layer's distances in um: the largest of all, the largest that applies between shapes of the
    layer's minimum width, its minimum width, and the spacing table's distance for wider shapes."""
    text = pathlib.Path(path).read_text()
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), re.sub(r"#[^\n]*", "", match.group(2))
        if not re.search(r"\bTYPE\s+(\w+)\s*;", body):
            raise InputError(f"{path}: layer {name} has no TYPE")
        plain = re.sub(r'"[^"]*"', "", body)
        narrow = []
        wide = []
        width = None
        for statement in plain.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "WIDTH":
                width = float(words[1])
            elif words[0] == "SPACING":
                narrow.append(float(words[1]))
            elif words[0] == "SPACINGTABLE":
                if words[1] != "PARALLELRUNLENGTH":
                    raise InputError(f"{path}: layer {name}: unparsed spacing table {' '.join(words[:3])}")
                rows = " ".join(words).split("WIDTH")[1:]
                for row in rows:
                    wide.extend(float(value) for value in row.split()[1:])
        for kind, rule in re.findall(r'PROPERTY\s+LEF58_(\w+)\s+"([^"]*)"', body):
            if kind in PROPERTY_DISTANCES:
                for match in re.finditer(PROPERTY_DISTANCES[kind], rule):
                    narrow.extend(float(value) for value in match.groups())
        values = narrow + wide
        layers[name.upper()] = {"largest": max(values) if values else None,
                                "narrow": max(narrow) if narrow else None,
                                "width": width, "wide": max(wide) if wide else None}
    if not layers:
        raise InputError(f"{path}: no LAYER in the technology LEF")
    return layers


def read_layer_map(path):
    """GDS layer and datatype of each name of the LEF/DEF reader's layer map."""
    root = ElementTree.parse(path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise InputError(f"{path}: no LEF/DEF layer map")
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names[name] = (int(layer), int(datatype))
    if not names:
        raise InputError(f"{path}: unparsed layer map {text[:60]}")
    return names


# abstract LEF of the block
class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.direction = None
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(pathlib.Path(path).read_text())
        self.at = 0

    def next(self):
        if self.at >= len(self.tokens):
            raise InputError(f"{self.path}: ends early")
        self.at += 1
        return self.tokens[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.at < len(self.tokens) and self.tokens[self.at] == name:
                self.at += 1
                return

    def fail(self, words, where):
        raise InputError(f"{self.path}: unparsed statement in {where}: {' '.join(words)[:80]}")

    def read(self):
        macros = {}
        while self.at < len(self.tokens):
            word = self.next()
            if word == "MACRO":
                macro = self.macro(self.next())
                macros[macro.name] = macro
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(word)
            elif word == "SITE":
                self.skip_block(self.next())
            elif word == "END" and self.tokens[self.at:self.at + 1] == ["LIBRARY"]:
                self.at += 1
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"):
                self.statement()
            else:
                self.fail([word] + self.tokens[self.at:self.at + 4], "the library")
        return macros

    def macro(self, name):
        macro = Macro(name)
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise InputError(f"{self.path}: macro {name} ends under another name")
                return macro
            if word == "PIN":
                pin = self.pin(self.next())
                macro.pins[pin.name] = pin
            elif word == "OBS":
                self.obstruction()
            elif word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail(["SIZE"] + words, f"macro {name}")
                macro.size = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                macro.origin = (float(words[0]), float(words[1]))
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY"):
                self.statement()
            else:
                self.fail([word], f"macro {name}")

    def obstruction(self):
        while True:
            word = self.next()
            if word == "END":
                return
            if word not in ("LAYER", "RECT", "POLYGON"):
                self.fail([word], "OBS")
            self.statement()

    def pin(self, name):
        pin = Pin(name)
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise InputError(f"{self.path}: pin {name} ends under another name")
                return pin
            if word == "PORT":
                self.port(pin)
            elif word == "USE":
                pin.use = self.statement()[0]
            elif word == "DIRECTION":
                pin.direction = self.statement()[0]
            elif word in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                          "PROPERTY") or word.startswith("ANTENNA"):
                self.statement()
            else:
                self.fail([word], f"pin {name}")

    def port(self, pin):
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return
            words = self.statement()
            if word == "LAYER":
                layer = words[0].upper()
            elif word == "CLASS":
                continue
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise InputError(f"{self.path}: pin {pin.name}: {word} before any LAYER")
                if words[0] == "MASK":
                    words = words[2:]
                numbers = [float(value) for value in words]
                if word == "RECT" and len(numbers) != 4 or len(numbers) % 2:
                    self.fail([word] + words, f"pin {pin.name}")
                points = list(zip(numbers[0::2], numbers[1::2]))
                if word == "RECT":
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                pin.shapes.append((layer, points))
            else:
                self.fail([word] + words, f"pin {pin.name}")


def read_macro(path, name):
    macros = LefReader(path).read()
    if name is None:
        if len(macros) != 1:
            raise InputError(f"{path}: {len(macros)} macros, name one with --cell")
        name = next(iter(macros))
    if name not in macros:
        raise InputError(f"{path}: no macro {name}")
    macro = macros[name]
    if macro.size is None:
        raise InputError(f"{path}: macro {name} has no SIZE")
    return macro


# geometry
class Block:
    """The block's GDS with the LEF's pins in database units."""

    def __init__(self, layout, macro, layer_map, spacing, rules=None):
        self.layout = layout
        self.rules = rules or {}
        self.macro = macro
        self.dbu = layout.dbu
        self.cell = layout.cell(macro.name)
        if self.cell is None:
            raise InputError(f"the GDS has no cell {macro.name}")
        self.width = self.units(macro.size[0])
        self.height = self.units(macro.size[1])
        self.far = 10 * max(self.width, self.height)
        self.names = {value: name for name, value in layer_map.items()}
        self.map = layer_map
        self.spacing = spacing
        mapped = [spacing[name] for name in spacing if name in layer_map and spacing[name] is not None]
        if not mapped:
            raise InputError("no layer of the layer map has a spacing in the technology LEF")
        self.fallback = max(mapped)
        self.pins = {}
        for pin in macro.pins.values():
            shapes = []
            for layer, points in pin.shapes:
                polygon = db.Polygon([db.Point(self.units(x - macro.origin[0]), self.units(y - macro.origin[1]))
                                      for x, y in points])
                shapes.append((layer, polygon))
            self.pins[pin.name] = shapes

    def units(self, microns):
        return int(round(microns / self.dbu))

    def um(self, value):
        text = f"{value * self.dbu:.4f}"
        return text[:-1] if text.endswith("0") else text

    def box_text(self, box):
        return f"({self.um(box.left)}, {self.um(box.bottom)})-({self.um(box.right)}, {self.um(box.top)})"

    def groups(self):
        """Drawn GDS layers grouped by their LEF layer, each with its spacing in dbu; markers left out."""
        groups = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            name = self.names.get((info.layer, info.datatype))
            base = name.split(".")[0].upper() if name else None
            if base in OUTLINE_LAYERS:
                continue
            if base and self.spacing.get(base) is not None:
                key, spacing = base, self.spacing[base]
            else:
                key, spacing = f"{info.layer}/{info.datatype}", self.fallback
            entry = groups.setdefault(key, {"layers": [], "spacing": self.units(spacing)})
            rule = self.rules.get(key, {})
            if rule.get("narrow") is not None and rule.get("width") is not None:
                entry["narrow"] = self.units(rule["narrow"])
                entry["width"] = self.units(rule["width"])
            entry["layers"].append(index)
        return groups

    def region(self, cell, layers, box):
        region = db.Region()
        for index in layers:
            if index is not None:
                region += db.Region(cell.begin_shapes_rec_overlapping(index, box))
        return region

    def gds_layer(self, name, purpose=""):
        """The layout's index of a layer of the map, or None where the GDS has no such layer."""
        key = name + (f".{purpose}" if purpose else "")
        if key not in self.map:
            raise InputError(f"the layer map has no {key}")
        return self.layout.find_layer(*self.map[key])


def edge_of(name):
    if name.startswith(WEST_PREFIXES):
        return "west"
    if name.startswith(EAST_PREFIXES):
        return "east"
    return None


def partner_of(name):
    for east, west in PARTNERS.items():
        if name.startswith(east):
            return west + name[len(east):]
    return None


def touches(block, polygon, edge):
    box = polygon.bbox()
    return box.left == 0 if edge == "west" else box.right == block.width


# checks
class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, summary):
        for problem in problems[:50]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > 50:
            print(f"FAIL {name}: {len(problems) - 50} more")
        print(f"{'FAIL' if problems else 'pass'} {name}: {summary}")
        if problems:
            self.failed.append(name)


def check_outline(block, report):
    problems = []
    macro = block.macro
    if macro.origin != (0.0, 0.0):
        problems.append(f"the LEF's origin is {macro.origin}, not (0, 0)")
    if block.width <= 0 or block.height <= 0:
        problems.append(f"the LEF's size is {macro.size}")
    index = block.gds_layer(OUTLINE_LAYERS[0])
    outline_boxes = [shape.bbox() for shape in block.cell.shapes(index).each()] if index is not None else []
    expected = db.Box(0, 0, block.width, block.height)
    if not outline_boxes:
        problems.append(f"no {OUTLINE_LAYERS[0]} shape in the GDS cell {macro.name}")
    elif len(outline_boxes) != 1 or outline_boxes[0] != expected:
        problems.append(f"the GDS outline {', '.join(block.box_text(box) for box in outline_boxes)} is not the LEF's "
                        f"{block.box_text(expected)}")
    report.item("outline", problems, f"the LEF's {block.um(block.width)} x {block.um(block.height)} um against the "
                f"GDS outline")


def edge_shapes(block, name, edge):
    shapes = [(layer, polygon.bbox()) for layer, polygon in block.pins[name] if touches(block, polygon, edge)]
    return sorted((layer, box.bottom, box.top) for layer, box in shapes)


def check_chain_pins(block, report):
    problems = []
    names = [name for name in block.pins if edge_of(name)]
    east = sorted(name for name in names if edge_of(name) == "east")
    west = {name for name in names if edge_of(name) == "west"}
    pairs = []
    for prefix in WEST_PREFIXES + EAST_PREFIXES:
        if not any(name.startswith(prefix) for name in names):
            problems.append(f"no {prefix}* pin in the LEF")
    for name in east:
        partner = partner_of(name)
        if partner not in west:
            problems.append(f"{name} has no partner {partner} on the west edge")
            continue
        west.discard(partner)
        ours, theirs = edge_shapes(block, name, "east"), edge_shapes(block, partner, "west")
        if not ours or not theirs:
            problems.append(f"{name if not ours else partner} has no shape on its edge")
        elif ours != theirs:
            def text(shapes):
                return ", ".join(f"{layer} at {block.um((low + high) / 2)} um, {block.um(high - low)} um wide"
                                 for layer, low, high in shapes)
            problems.append(f"{name} ({text(ours)}) does not meet {partner} ({text(theirs)})")
        else:
            pairs.append((name, partner))
    for name in sorted(west):
        east_prefix = next(east for east, west_prefix in PARTNERS.items() if name.startswith(west_prefix))
        partner = east_prefix + name[len(PARTNERS[east_prefix]):]
        problems.append(f"{name} has no partner {partner} on the east edge")
    report.item("chain_pins", problems, f"{len(pairs)} of {len(east)} east-edge chain pins meet their west-edge "
                f"partners by layer, offset and width")
    return pairs


def check_pin_outline(block, report):
    problems = []
    count = 0
    for name in sorted(block.pins):
        edge = edge_of(name)
        if not edge:
            continue
        count += 1
        shapes = block.pins[name]
        if not shapes:
            problems.append(f"{name} has no shape in the LEF")
            continue
        if not any(touches(block, polygon, edge) for _, polygon in shapes):
            nearest = min(polygon.bbox().left if edge == "west" else block.width - polygon.bbox().right
                          for _, polygon in shapes)
            problems.append(f"{name} stops {block.um(nearest)} um short of the {edge} edge")
        for layer, polygon in shapes:
            box = polygon.bbox()
            if box.left < 0 or box.right > block.width:
                problems.append(f"{name} on {layer} {block.box_text(box)} leaves the outline")
    report.item("pin_outline", problems, f"{count} chain pins of the LEF against their edge")


def check_pin_gds(block, report, pairs):
    problems = []
    count = 0
    for name in sorted(sum(map(list, pairs), [])):
        edge = edge_of(name)
        for layer, polygon in block.pins[name]:
            if not touches(block, polygon, edge):
                continue
            count += 1
            box = polygon.bbox()
            pin_layer = block.gds_layer(layer, "PIN")
            shapes = block.region(block.cell, [pin_layer], box).merged()
            if not any(shape.bbox() == box and shape.is_box() for shape in shapes.each()):
                found = ", ".join(block.box_text(shape.bbox()) for shape in shapes.each()) or "none"
                problems.append(f"{name}: the {layer}.PIN shape in the GDS ({found}) is not the LEF's "
                                f"{block.box_text(box)}")
            labels = []
            for purpose in ("LABEL", "PIN", ""):
                index = block.gds_layer(layer, purpose)
                if index is None:
                    continue
                iterator = block.cell.begin_shapes_rec_touching(index, box)
                while not iterator.at_end():
                    shape = iterator.shape()
                    if shape.is_text():
                        text = shape.text.transformed(iterator.trans())
                        if text.string == name and box.contains(db.Point(text.trans.disp.x, text.trans.disp.y)):
                            labels.append(purpose)
                    iterator.next()
            if not labels:
                problems.append(f"{name}: no label {name} on the {layer} pin shape in the GDS")
    report.item("pin_gds", problems, f"{count} chain pin shapes of the LEF against the GDS pin shapes and labels")


def check_pin_metal(block, report, pairs):
    problems = []
    count = 0
    for name in sorted(sum(map(list, pairs), [])):
        edge = edge_of(name)
        for layer, polygon in block.pins[name]:
            if not touches(block, polygon, edge):
                continue
            count += 1
            drawn = block.region(block.cell, [block.gds_layer(layer)], polygon.bbox())
            bare = db.Region(polygon) - drawn
            if not bare.is_empty():
                problems.append(f"{name}: {bare.area() * block.dbu ** 2:.4f} um2 of the pin shape "
                                f"{block.box_text(polygon.bbox())} has no drawn {layer} ({block.box_text(bare.bbox())})")
    report.item("pin_metal", problems, f"{count} chain pin shapes of the LEF against the drawn metal")


def supply_shapes(block):
    shapes = []
    for pin in block.macro.pins.values():
        if pin.use in SUPPLY_USES:
            shapes.extend((pin.name, layer, polygon) for layer, polygon in block.pins[pin.name])
    return shapes


def keepout(block, layer):
    spacing = block.spacing.get(layer)
    return math.ceil(block.units(spacing if spacing is not None else block.fallback) / 2)


def check_supply(block, report):
    problems = []
    shapes = supply_shapes(block)
    nets = sorted({name for name, _, _ in shapes})
    if not shapes:
        report.item("supply_pins", ["no POWER or GROUND pin shape in the LEF"], "no supply pins")
        return []
    near = {"west": [], "east": []}
    for name, layer, polygon in shapes:
        box = polygon.bbox()
        reach = keepout(block, layer)
        if box.left < reach:
            near["west"].append((name, layer, box))
        if box.right > block.width - reach:
            near["east"].append((name, layer, box))

    def signature(entry, edge):
        name, layer, box = entry
        reaches = box.left == 0 if edge == "west" else box.right == block.width
        return (name, layer, box.bottom, box.top, reaches)

    matched = []
    west = sorted(signature(entry, "west") for entry in near["west"])
    east = sorted(signature(entry, "east") for entry in near["east"])
    for edge, entries, others in [("west", near["west"], east), ("east", near["east"], west)]:
        other = "east" if edge == "west" else "west"
        for entry in entries:
            name, layer, box = entry
            key = signature(entry, edge)
            if not key[4]:
                problems.append(f"{name} on {layer} {block.box_text(box)} lies within the keepout of the {edge} edge "
                                f"without reaching it")
            elif key not in others:
                problems.append(f"{name} on {layer} {block.box_text(box)} reaches the {edge} edge, and no {name} "
                                f"shape on {layer} meets it at the {other} edge")
            else:
                matched.append((layer, db.Polygon(box)))
    if near["west"] or near["east"]:
        summary = f"{len(matched) // 2} supply shapes of {', '.join(nets)} meet at the seam with equal offsets"
    else:
        west_gap = min(polygon.bbox().left for _, _, polygon in shapes)
        east_gap = min(block.width - polygon.bbox().right for _, _, polygon in shapes)
        layers = sorted({layer for _, layer, _ in shapes})
        summary = (f"no supply shape at the seam: the {', '.join(nets)} pins on {', '.join(layers)} keep "
                   f"{block.um(west_gap)} um from the west edge and {block.um(east_gap)} um from the east edge")
    for net in ("VDD", "VSS"):
        if net not in nets:
            problems.append(f"no {net} pin in the LEF")
    report.item("supply_pins", problems, summary)

    # pitch of vertical straps inside the block and across the seam, for the row's own grid
    for net in nets:
        straps = sorted(polygon.bbox() for name, _, polygon in shapes if name == net
                        and polygon.bbox().height() > polygon.bbox().width())
        if len(straps) >= 2:
            steps = sorted({straps[index + 1].left - straps[index].left for index in range(len(straps) - 1)})
            across = block.width + straps[0].left - straps[-1].left
            print(f"info supply_pins: {net} straps at a pitch of {', '.join(block.um(step) for step in steps)} um "
                  f"in the block and {block.um(across)} um across the seam in a row")
    return matched


def exclusions(block, pins, edge, supplies):
    """The matched pin shapes of one edge, by LEF layer."""
    shapes = {}
    for name in pins:
        for layer, polygon in block.pins[name]:
            if touches(block, polygon, edge):
                shapes.setdefault(layer, db.Region()).insert(polygon)
    for layer, polygon in supplies:
        if touches(block, polygon, edge):
            shapes.setdefault(layer, db.Region()).insert(polygon)
    return shapes


def check_keepout(block, report, pairs, supplies):
    problems = []
    groups = block.groups()
    if not groups:
        report.item("seam_keepout", ["the GDS has no drawn layer"], "nothing to check")
        return
    excluded = {"east": exclusions(block, [east for east, _ in pairs], "east", supplies),
                "west": exclusions(block, [west for _, west in pairs], "west", supplies)}
    for key in sorted(groups):
        reach = math.ceil(groups[key]["spacing"] / 2)
        for edge in ("west", "east"):
            if edge == "west":
                band = db.Box(-block.far, -block.far, reach, block.far)
            else:
                band = db.Box(block.width - reach, -block.far, block.far, block.far)
            shapes = block.region(block.cell, groups[key]["layers"], band)
            inside = (shapes & db.Region(band)) - excluded[edge].get(key, db.Region())
            shapes = shapes.interacting(inside).merged()
            for shape in list(shapes.each())[:SHOWN]:
                box = shape.bbox()
                gap = box.left if edge == "west" else block.width - box.right
                problems.append(f"{key} shape {block.box_text(box)} is {block.um(max(gap, 0))} um from the {edge} edge "
                                f"(keepout {block.um(reach)} um)" + (", outside the outline" if gap < 0 else ""))
            if shapes.count() > SHOWN:
                problems.append(f"{key}: {shapes.count() - SHOWN} more shapes within the keepout of the {edge} edge")
    listed = ", ".join(f"{key} {block.um(math.ceil(groups[key]['spacing'] / 2))}" for key in sorted(groups))
    print(f"info seam_keepout: half the spacing of each drawn layer, in um: {listed}")
    report.item("seam_keepout", problems, f"{len(groups)} drawn layers against half their spacing at the west and east "
                f"edges, the shapes of {len(pairs)} chain pin pairs and {len(supplies) // 2} supply pairs left out")


def build(block, count, name):
    cell = block.layout.create_cell(name)
    for index in range(count):
        cell.insert(db.CellInstArray(block.cell.cell_index(), db.Trans(index * block.width, 0)))
    return cell


def wide_parts(region, width):
    """The parts of a region wider than the layer's minimum width."""
    half = width // 2 + 1
    return region.sized(-half).sized(half)


def separation(group, first, second):
    """Edge pairs of two regions closer than the kit allows. Shapes of the layer's minimum width keep the
    largest of its plain, end-of-line, corner and keepout distances; any wider part keeps the spacing
    table's distance too. Layers without both figures keep the largest distance of all."""
    if "narrow" not in group:
        return first.separation_check(second, group["spacing"])
    close = first.separation_check(second, group["narrow"])
    close += wide_parts(first, group["width"]).separation_check(second, group["spacing"])
    close += first.separation_check(wide_parts(second, group["width"]), group["spacing"])
    return close


def check_seams(block, report, pairs, supplies, cell, name):
    """Shapes of neighbouring instances across each seam of a built row."""
    problems = []
    instances = sorted(cell.each_inst(), key=lambda instance: instance.trans.disp.x)
    groups = block.groups()
    east_pins = exclusions(block, [east for east, _ in pairs], "east", supplies)
    west_pins = exclusions(block, [west for _, west in pairs], "west", supplies)
    seams = []
    for left, right in zip(instances, instances[1:]):
        seam = right.trans.disp.x
        seams.append(block.um(seam))
        if left.trans.disp.x + block.width != seam:
            problems.append(f"instances at x = {block.um(left.trans.disp.x)} and {block.um(seam)} um do not abut")
            continue
        for east, west in pairs:
            ours = [polygon.transformed(left.trans) for _, polygon in block.pins[east] if touches(block, polygon, "east")]
            theirs = [polygon.transformed(right.trans) for _, polygon in block.pins[west]
                      if touches(block, polygon, "west")]
            if db.Region(ours + theirs).merged().count() != 1:
                problems.append(f"seam at {block.um(seam)} um: {east} and {west} do not meet")
        for key in sorted(groups):
            spacing = groups[key]["spacing"]
            band = db.Box(seam - 2 * spacing, -block.far, seam + 2 * spacing, block.far)
            ours = block.region(block.cell, groups[key]["layers"], band.transformed(left.trans.inverted()))
            theirs = block.region(block.cell, groups[key]["layers"], band.transformed(right.trans.inverted()))
            ours.transform(left.trans)
            theirs.transform(right.trans)
            our_pins = east_pins.get(key, db.Region()).transformed(left.trans)
            their_pins = west_pins.get(key, db.Region()).transformed(right.trans)
            our_rest = ours - our_pins
            their_rest = theirs - their_pins
            touching = our_rest.interacting(theirs) + theirs.interacting(our_rest) + ours.interacting(their_rest)
            close = separation(groups[key], our_rest, theirs) + separation(groups[key], ours, their_rest)
            for polygon in our_pins.each():
                others = their_pins - their_pins.interacting(db.Region(polygon))
                close += separation(groups[key], db.Region(polygon), others)
            if not touching.is_empty():
                problems.append(f"seam at {block.um(seam)} um: {key} shapes of both instances touch within "
                                f"{block.box_text(touching.bbox())}")
            if not close.is_empty():
                allowed = (f"{block.um(groups[key]['narrow'])} um between minimum-width shapes, {block.um(spacing)} um "
                           f"from wider ones" if "narrow" in groups[key] else f"{block.um(spacing)} um")
                problems.append(f"seam at {block.um(seam)} um: {close.count()} {key} edge pairs of the two instances "
                                f"closer than the kit allows ({allowed}), within {block.box_text(close.bbox())}")
    report.item(name, problems, f"{len(instances)} instances in R0 with seams at x = {', '.join(seams)} um, "
                f"{len(pairs)} chain pin pairs and {len(groups)} drawn layers across each seam")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the block's GDS")
    parser.add_argument("lef", help="the block's abstract LEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--tech-lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--cell", help="macro and GDS cell, when the LEF holds more than one")
    parser.add_argument("--write", help="folder for the GDS of the built pair and row")
    arguments = parser.parse_args()

    print(f"check_abutment: {arguments.gds} {arguments.lef}")
    report = Report()
    try:
        for path in (arguments.gds, arguments.lef, arguments.tech_lef, arguments.tech_lyt):
            if not pathlib.Path(path).is_file() or pathlib.Path(path).stat().st_size == 0:
                raise InputError(f"cannot read {path}")
        rules = read_tech_rules(arguments.tech_lef)
        spacing = {name: rule["largest"] for name, rule in rules.items()}
        layer_map = read_layer_map(arguments.tech_lyt)
        macro = read_macro(arguments.lef, arguments.cell)
        layout = db.Layout()
        layout.read(arguments.gds)
        block = Block(layout, macro, layer_map, spacing, rules)

        check_outline(block, report)
        pairs = check_chain_pins(block, report)
        check_pin_outline(block, report)
        check_pin_gds(block, report, pairs)
        check_pin_metal(block, report, pairs)
        supplies = check_supply(block, report)
        check_keepout(block, report, pairs, supplies)
        pair = build(block, 2, f"{macro.name}_pair")
        row = build(block, ROW, f"{macro.name}_row")
        check_seams(block, report, pairs, supplies, pair, "pair")
        check_seams(block, report, pairs, supplies, row, "row")
        if arguments.write:
            folder = pathlib.Path(arguments.write)
            folder.mkdir(parents=True, exist_ok=True)
            for cell in (pair, row):
                options = db.SaveLayoutOptions()
                options.add_cell(cell.cell_index())
                layout.write(str(folder / f"{cell.name}.gds"), options)
    except (OSError, InputError, ElementTree.ParseError, ValueError, IndexError, RuntimeError) as error:
        print(f"FAIL inputs: {error}")
        report.failed.append("inputs")

    print(f"ABUTMENT {'FAIL' if report.failed else 'PASS'}" + (f": {', '.join(report.failed)}" if report.failed else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

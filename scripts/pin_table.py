#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin table of the block from its DEF or LEF
# ============================================================================

import argparse
import os
import re
import sys

EDGE_ORDER = ("west", "south", "east", "north")
EDGE_ORIGIN = {"west": "south", "east": "south", "south": "west", "north": "west"}

BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")

# Corners of a shape, turned as a DEF pin orientation turns them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []    # (layer, x0, y0, x1, y1) in nm

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Die size in nm and the pins of the PINS section."""
    units = None
    die = None
    section = []
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise PinError(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = [int(value) for point in points for value in point]
                elif words[0] == "PINS":
                    declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                section.append(line)
        else:
            raise PinError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before the PINS section")
    if die[0] != 0 or die[1] != 0:
        raise PinError(f"{path}: the die does not start at 0 0")

    pins = [parse_def_pin(statement.split(), units, path)
            for statement in " ".join(section).split(";") if statement.strip()]
    if len(pins) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return nanometres(die[2], units), nanometres(die[3], units), pins


def parse_def_pin(words, units, path):
    if len(words) < 2 or words[0] != "-":
        raise PinError(f"{path}: unparsed pin statement: {' '.join(words[:8])}")
    pin = Pin(words[1])
    ports = []
    shapes = None
    index = 2

    def coordinate(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise PinError(f"{path}: pin {pin.name}: unparsed point at {' '.join(words[at:at + 4])}")
        return int(words[at + 1]), int(words[at + 2])

    while index < len(words):
        if words[index] != "+":
            raise PinError(f"{path}: pin {pin.name}: unparsed word {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin.net = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = words[index]
            index += 1
        elif keyword == "USE":
            pin.use = words[index]
            index += 1
        elif keyword == "PORT":
            shapes = []
            ports.append([shapes, None])
        elif keyword == "LAYER":
            if shapes is None:
                shapes = []
                ports.append([shapes, None])
            layer = words[index]
            index += 1
            x0, y0 = coordinate(index)
            x1, y1 = coordinate(index + 4)
            index += 8
            shapes.append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not ports:
                raise PinError(f"{path}: pin {pin.name}: placed before any shape")
            x, y = coordinate(index)
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise PinError(f"{path}: pin {pin.name}: unknown orientation {orientation}")
            ports[-1][1] = (x, y, orientation)
            index += 5
        else:
            raise PinError(f"{path}: pin {pin.name}: unparsed keyword {keyword}")

    for shapes, place in ports:
        if place is None:
            raise PinError(f"{path}: pin {pin.name} is not placed")
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin.shapes.append((layer, nanometres(x + min(ax, bx), units), nanometres(y + min(ay, by), units),
                               nanometres(x + max(ax, bx), units), nanometres(y + max(ay, by), units)))
    return pin


def nanometres(value, units):
    return round(value * 1000 / units)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "CLASS", "PORT", "LAYER", "RECT", "END"}


def read_lef(path):
    """Size in nm and the pins of the one macro of an abstract."""
    width = height = None
    pins = []
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if pin is None:
                if words[0] == "SIZE":
                    width, height = round(float(words[1]) * 1000), round(float(words[3]) * 1000)
                elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise PinError(f"{path}: the macro's origin is not 0 0")
                elif words[0] == "PIN":
                    pin = Pin(words[1])
                    layer = None
                elif words[0] in ("OBS", "MACRO") and pins:
                    break
                continue
            keyword = words[0]
            if keyword.startswith("ANTENNA"):
                continue
            if keyword not in PIN_STATEMENTS:
                raise PinError(f"{path}: pin {pin.name}: unparsed line: {line.strip()}")
            if keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise PinError(f"{path}: pin {pin.name}: a shape before its layer")
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword == "END" and len(words) > 1:
                if words[1] != pin.name:
                    raise PinError(f"{path}: pin {pin.name} ends as {words[1]}")
                pins.append(pin)
                pin = None
    if width is None:
        raise PinError(f"{path}: no SIZE")
    if pin is not None:
        raise PinError(f"{path}: pin {pin.name} has no END")
    return width, height, pins


# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

def signal_row(pin, width, height):
    """Edge, position along it, layer, width along it and depth into the
    block of a signal pin."""
    if len(pin.shapes) != 1:
        raise PinError(f"pin {pin.name} has {len(pin.shapes)} shapes, the table takes one")
    if pin.direction not in ("INPUT", "OUTPUT", "INOUT"):
        raise PinError(f"pin {pin.name} has no direction")
    layer, x0, y0, x1, y1 = pin.shapes[0]
    touching = [edge for edge, touches in (("west", x0 == 0), ("south", y0 == 0),
                                           ("east", x1 == width), ("north", y1 == height))
                if touches]
    if len(touching) != 1:
        raise PinError(f"pin {pin.name} at ({x0}, {y0}) ({x1}, {y1}) touches "
                       f"{len(touching)} edges of the outline")
    edge = touching[0]
    if edge in ("west", "east"):
        return edge, (y0 + y1) / 2, layer, y1 - y0, x1 - x0
    return edge, (x0 + x1) / 2, layer, x1 - x0, y1 - y0


def um(nm):
    """A length in nm written in um, with two decimals unless it needs three."""
    return f"{nm / 1000:,.2f}" if nm % 10 == 0 else f"{nm / 1000:,.3f}"


def span(values):
    low, high = min(values), max(values)
    return um(low) if low == high else f"{um(low)} to {um(high)}"


def runs_along(rows):
    """Rows in edge order, the bits of a bus that stand next to each other
    in index order joined into one."""
    joined = []
    for row in rows:
        name, direction, position, layer, size, depth = row
        bit = BUS_BIT.match(name)
        if bit and joined and joined[-1]["bits"]:
            last = joined[-1]
            step = int(bit.group(2)) - last["bits"][-1]
            if (last["base"] == bit.group(1) and (last["direction"], last["layer"], last["size"], last["depth"])
                    == (direction, layer, size, depth) and step in (1, -1)
                    and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2])):
                last["bits"].append(int(bit.group(2)))
                last["positions"].append(position)
                continue
        joined.append({"base": bit.group(1) if bit else name, "bits": [int(bit.group(2))] if bit else [],
                       "direction": direction, "layer": layer, "size": size, "depth": depth,
                       "positions": [position]})

    lines = []
    for run in joined:
        positions = run["positions"]
        bits = run["bits"]
        if len(bits) > 1:
            name = f"{run['base']}[{max(bits)}:{min(bits)}]"
            where = f"[{bits[0]}] {um(positions[0])} to [{bits[-1]}] {um(positions[-1])}"
            pitch = span([b - a for a, b in zip(positions, positions[1:])])
        else:
            name = f"{run['base']}[{bits[0]}]" if bits else run["base"]
            where = um(positions[0])
            pitch = ""
        lines.append((name, run["direction"], run["layer"], where, pitch, um(run["size"]), um(run["depth"])))
    return lines


# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

def strap_rows(pins):
    rows = []
    for pin in sorted((pin for pin in pins if pin.supply), key=lambda pin: pin.name):
        layers = sorted({shape[0] for shape in pin.shapes})
        if not pin.shapes:
            raise PinError(f"supply pin {pin.name} has no shape")
        if any(y1 - y0 <= x1 - x0 for _, x0, y0, x1, y1 in pin.shapes):
            raise PinError(f"supply pin {pin.name} has a shape that is not a vertical strap")
        straps = sorted(pin.shapes, key=lambda shape: shape[1])
        centres = [(x0 + x1) / 2 for _, x0, _, x1, _ in straps]
        widths = [x1 - x0 for _, x0, _, x1, _ in straps]
        pitches = [b - a for a, b in zip(centres, centres[1:])]
        if pitches and min(pitches) != max(pitches):
            where = ", ".join(um(centre) for centre in centres)
            pitch = "irregular"
        else:
            where = f"{um(centres[0])} to {um(centres[-1])}" if len(centres) > 1 else um(centres[0])
            pitch = um(pitches[0]) if pitches else ""
        common = f"{um(max(shape[2] for shape in straps))} to {um(min(shape[4] for shape in straps))}"
        rows.append((pin.net, pin.use.lower(), ", ".join(layers), str(len(straps)), where, pitch,
                     span(widths), common))
    return rows


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def heading(title):
    return [title, "-" * len(title), ""]


def document(source, width, height, pins):
    signals = {edge: [] for edge in EDGE_ORDER}
    for pin in pins:
        if pin.supply:
            continue
        edge, position, layer, size, depth = signal_row(pin, width, height)
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[pin.direction]
        signals[edge].append((pin.name, direction, position, layer, size, depth))
    for rows in signals.values():
        rows.sort(key=lambda row: row[2])

    rule = ".. " + "=" * 76
    text = [rule, f".. pins.rst : generated by scripts/pin_table.py from {os.path.basename(source)}", rule,
            ".. make pin-table rewrites this file from the routed layout, so do not edit it.", ""]

    # Summary
    text += heading("Pins by Edge")
    text += [f"The block's outline is {um(width)} by {um(height)} um. Its signal pins are counted",
             "below by edge. A position is the centre of a pin, measured along the",
             "west and east edges from the south corner and along the south and north",
             "edges from the west corner. In the table of each edge, the bits of a bus",
             "that stand next to each other share a row, which gives the position of",
             "the first and the last bit and the range of the pitch between them. The",
             "width of a pin is measured along its edge, and the depth into the block.", ""]
    summary = []
    for edge in EDGE_ORDER:
        rows = signals[edge]
        if rows:
            summary.append((edge.capitalize(), str(len(rows)), ", ".join(sorted({row[3] for row in rows})),
                            span([row[2] for row in rows])))
        else:
            summary.append((edge.capitalize(), "0", "", ""))
    text += table(("Edge", "Pins", "Layer", "Span (um)"), summary) + [""]

    # Each edge
    header = ("Pin", "Dir", "Layer", "Position (um)", "Pitch (um)", "Width (um)", "Depth (um)")
    for edge in EDGE_ORDER:
        rows = signals[edge]
        if not rows:
            continue
        far = "north" if EDGE_ORIGIN[edge] == "south" else "east"
        text += heading(f"{edge.capitalize()} Edge")
        text += [f"The pins of the {edge} edge are listed below from {EDGE_ORIGIN[edge]} to {far}.", ""]
        text += table(header, runs_along(rows)) + [""]

    # Supplies
    text += heading("Supply Pins")
    text += ["The supply pins are vertical straps, listed below by net. The x position",
             "is the centre of a strap, measured from the west corner, and the span is",
             "the height that every strap of the net covers.", ""]
    text += table(("Net", "Use", "Layer", "Straps", "x (um)", "Pitch (um)", "Width (um)", "Span (um)"),
                  strap_rows(pins))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of the block as reStructuredText.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="routed layout")
    source.add_argument("--lef", help="abstract of the block")
    parser.add_argument("--out", required=True, help="file to write")
    arguments = parser.parse_args()

    try:
        if arguments.def_file:
            path = arguments.def_file
            width, height, pins = read_def(path)
        else:
            path = arguments.lef
            width, height, pins = read_lef(path)
        if not any(not pin.supply for pin in pins) or not any(pin.supply for pin in pins):
            raise PinError(f"{path}: no signal pin or no supply pin")
        text = document(path, width, height, pins)
    except (OSError, PinError, ValueError, IndexError) as error:
        sys.exit(f"pin_table: {error}")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"pin_table: {sum(not pin.supply for pin in pins)} signal pins and "
          f"{sum(len(pin.shapes) for pin in pins if pin.supply)} supply straps from {path} in {arguments.out}")


if __name__ == "__main__":
    main()

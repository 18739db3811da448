#!/usr/bin/env python3
# ============================================================================
# prune_routes.py : old wire branches to departed pins taken off
# ============================================================================

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def tcl_words(line):
    return [word[1:-1] if word.startswith("{") else word for word in re.findall(r"\{[^}]*\}|\S+", line)]


class Element:
    """One path of a DEF net's regular wiring: a segment, a via or a patch."""

    def __init__(self, tokens):
        self.text = " ".join(tokens)
        self.layer = tokens[0]
        self.via = None
        self.shapes = []
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = points[-1]
                self.shapes.append((self.layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                index += 7
            elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                raise ValueError(f"wiring form {token} is not taken")
            else:
                self.via = token
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            self.shapes.append((self.layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        if len(points) == 1:
            x, y = points[0]
            self.shapes.append((self.layer, (x, y, x, y)))
        if self.via:
            x, y = points[-1]
            above = ROUTING_LAYERS[ROUTING_LAYERS.index(self.layer) + 1]
            self.shapes.append((above, (x, y, x, y)))

    def is_patch(self):
        return self.via is None and " RECT " in f" {self.text} "

    def layers(self):
        return {layer for layer, box in self.shapes}

    def touches(self, other):
        return any(layer == other_layer and overlap(box, other_box)
                   for layer, box in self.shapes for other_layer, other_box in other.shapes)

    def on_pin(self, layers, box):
        return any(layer in layers and overlap(shape, box) for layer, shape in self.shapes)


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def split_routing(statement):
    """The net statement before its wiring, the wiring's elements, and the
    rest after it."""
    tokens = statement.split()
    if "ROUTED" not in tokens:
        return statement, [], ""
    start = tokens.index("ROUTED")
    end = start + 1
    while end < len(tokens) and tokens[end] not in (";", "+"):
        end += 1
    elements = []
    current = []
    for token in tokens[start + 1:end]:
        if token == "NEW":
            elements.append(current)
            current = []
        else:
            current.append(token)
    elements.append(current)
    return " ".join(tokens[:start - 1]), [Element(element) for element in elements], " ".join(tokens[end:])


def prune(elements, departed, kept_pins, held):
    """Takes off the wire paths that lead only to the departed pins, walking
    from each pin up its branch until a junction, a kept pin or a held
    layer. Patches do not count as branches, and go with the paths that they
    sit on. Returns the paths kept."""
    removed = set()
    queue = [index for index, element in enumerate(elements) if any(element.on_pin(*pin) for pin in departed)]
    while queue:
        index = queue.pop()
        element = elements[index]
        if index in removed or element.layers() & held or any(element.on_pin(*pin) for pin in kept_pins):
            continue
        neighbours = [other for other, item in enumerate(elements)
                      if other != index and other not in removed and item.touches(element)]
        if len([other for other in neighbours if not elements[other].is_patch()]) <= 1:
            removed.add(index)
            queue.extend(neighbours)
    for index, element in enumerate(elements):
        if element.is_patch() and index not in removed and not any(
                item.touches(element) for other, item in enumerate(elements)
                if other != index and other not in removed and not item.is_patch()):
            removed.add(index)
    return [element for index, element in enumerate(elements) if index not in removed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--departed", required=True, help="pins that left their nets, with their boxes")
    parser.add_argument("--held", default="", help="layers and cuts whose wire a net must keep, comma separated; "
                        "a branch that reaches them is left standing from there")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    held = {layer for layer in args.held.split(",") if layer}
    pins = {}
    with open(args.departed) as handle:
        for line in handle:
            if line.strip():
                kind, net, pin, layers, x1, y1, x2, y2 = tcl_words(line)
                entry = pins.setdefault(net, {"departed": [], "kept": []})
                entry[kind].append((set(layers.split()), (int(x1), int(y1), int(x2), int(y2))))

    faults = 0
    in_nets = False
    statement = []
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            if not in_nets:
                in_nets = re.match(r"^NETS\s", line) is not None
                target.write(line)
                continue
            if line.startswith("END NETS"):
                in_nets = False
                target.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            if name not in pins:
                target.write(text)
                continue
            head, elements, tail = split_routing(text)
            departed = pins[name]["departed"]
            kept = prune(elements, departed, pins[name]["kept"], held)
            left = [element for element in kept if any(element.on_pin(*pin) for pin in departed)]
            used = set().union(*(element.layers() for element in elements)) if elements else set()
            if left:
                if used & held:
                    print(f"FAIL  {name}: a wire still reaches a departed pin, and the net has wire on "
                          f"{', '.join(sorted(used & held))}")
                    faults += 1
                print(f"{name}: no branch to the departed pins can be taken off, the net is routed anew")
                kept = []
            else:
                lost = set().union(*(element.layers() for element in elements if element not in kept)) if kept else used
                if lost & held:
                    print(f"FAIL  {name}: pruning takes wire off {', '.join(sorted(lost & held))}")
                    faults += 1
                print(f"{name}: {len(elements) - len(kept)} of {len(elements)} wire paths taken off "
                      f"for {len(departed)} departed pins")
            if kept:
                wiring = " NEW ".join(element.text for element in kept)
                target.write(f"    {head} + ROUTED {wiring} {tail}\n")
            else:
                target.write(f"    {head} {tail}\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

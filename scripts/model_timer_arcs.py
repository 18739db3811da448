#!/usr/bin/env python3
# ============================================================================
# model_timer_arcs.py : timing model checks from the timer at each slew
# ============================================================================

import argparse
import pathlib
import re
import sys

TEMPLATE = re.compile(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}")
TABLE = re.compile(r"((rise|fall)_constraint\()(\w+)(\)\s*\{\s*values\()([^)]*)(\);)")


def read_arcs(path):
    """Each port's check by kind, edge and related pin, as (slew, value)
    rows sorted by slew."""
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[1] not in ("setup", "hold") or fields[2] not in ("rise", "fall"):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        arcs.setdefault(tuple(fields[:4]), []).append((float(fields[4]), float(fields[5])))
    for rows in arcs.values():
        rows.sort()
    return arcs


def at_slew(rows, slew):
    for row_slew, value in rows:
        if abs(row_slew - slew) < 1e-9:
            return value
    sys.exit(f"no timed check at {slew} ns")


def read_templates(text):
    templates = {}
    for name, body in TEMPLATE.findall(text):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: index.split(",") for number, index in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = (variables, indices)
    return templates


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def slew_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".") or "0"


def pin_groups(text):
    """Name, start and end of each pin group of the cell."""
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Rewriter:
    def __init__(self, text, arcs, extra_slews):
        self.templates = read_templates(text)
        self.arcs = arcs
        self.extra_slews = extra_slews
        self.new_templates = {}
        self.tables = 0
        self.worst_anchor = 0.0

    def template_for(self, template, constrained):
        variables, indices = self.templates[template]
        key = (template, tuple(constrained))
        if key not in self.new_templates:
            name = f"{template}_timed_{len(self.new_templates) + 1}"
            body = (f"  lu_table_template({name}) {{\n"
                    f"    variable_1 : {variables['1']};\n"
                    f"    variable_2 : {variables['2']};\n"
                    f"    index_1(\"{','.join(indices['1'])}\");\n"
                    f"    index_2(\"{','.join(slew_text(slew) for slew in constrained)}\");\n"
                    f"  }}\n")
            self.new_templates[key] = (name, body)
        return self.new_templates[key][0]

    def timing(self, pin, group):
        """The constrained axis of a setup or hold table taken from the
        timer, with the writer's clock axis kept: each row is moved by the
        writer's own change along the related pin's slew."""
        kind = re.search(r"timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;", group)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
        if not kind or not related:
            return group

        def table(match):
            edge, template = match.group(2), match.group(3)
            rows = self.arcs.get((pin, kind.group(1), edge, related.group(1)))
            variables, indices = self.templates[template]
            if rows is None or variables.get("1") != "related_pin_transition" \
                    or variables.get("2") != "constrained_pin_transition":
                return match.group(0)
            lines = [line.strip().rstrip("\\").strip().rstrip(",").strip('"') for line in match.group(5).split("\n")]
            values = [[float(value) for value in line.split(",")] for line in lines if line]
            constrained = sorted(set(float(slew) for slew in indices["2"]) | set(self.extra_slews))
            anchor = values[0][0]
            self.worst_anchor = max(self.worst_anchor, abs(at_slew(rows, 0.0) - anchor))
            body = ",\\\n ".join(
                '"' + ",".join(number_text(row[0] - anchor + at_slew(rows, slew)) for slew in constrained) + '"'
                for row in values)
            self.tables += 1
            return (match.group(1) + self.template_for(template, constrained) + match.group(4)
                    + body + match.group(6))

        return TABLE.sub(table, group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--arcs", type=pathlib.Path, required=True)
    parser.add_argument("--slews", default="0.02 0.5", help="slews added to the constrained axis, ns")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.model.read_text()
    arcs = read_arcs(args.arcs)
    rewriter = Rewriter(text, arcs, [float(slew) for slew in args.slews.split()])
    ports = {key[0] for key in arcs}

    pieces, last = [], 0
    for pin, start, end in pin_groups(text):
        if pin not in ports:
            continue
        parts = re.split(r"(?=timing\(\)\s*\{)", text[start:end])
        pieces.append(text[last:start])
        pieces.append("".join(rewriter.timing(pin, part) for part in parts))
        last = end
    pieces.append(text[last:])
    result = "".join(pieces)

    # New templates after the writer's own
    templates = list(TEMPLATE.finditer(result))
    if rewriter.new_templates:
        at = templates[-1].end() + 1
        result = result[:at] + "".join(body for _, body in rewriter.new_templates.values()) + result[at:]
    if rewriter.worst_anchor > 0.0005:
        sys.exit(f"the timer's check at a step differs from the writer's by {rewriter.worst_anchor * 1000:.1f} ps")
    args.out.write_text(result)
    print(f"Timer arcs: {rewriter.tables} check tables of {len(ports)} pins timed at each slew, "
          f"the writer's step within {rewriter.worst_anchor * 1000:.2f} ps, written to {args.out}")


if __name__ == "__main__":
    main()

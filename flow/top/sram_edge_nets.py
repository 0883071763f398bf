#!/usr/bin/env python3
"""Signal nets with wires on the first routing tracks around SRAMs.

Reads the NETS section of a DEF and a list of boxes (x_low y_low x_high
y_high, in DEF units), and prints, one a line, every net that has an M2 or
M3 segment, or a via with an M2 or M3 shape, within BAND units outside a
box's edges. The ECO stage for the last violations (eco_last.tcl) closes
that ring while it routes, so these nets must lose their wires first.

Stops with an error on a routing statement it cannot read.
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
KEYWORDS = {"+", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL", "MASK"}


def boxes_of(values):
    numbers = [int(value) for value in values]
    if not numbers or len(numbers) % 4:
        raise SystemExit("sram_edge_nets: boxes must come as groups of four numbers")
    return [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]


def elements(statement):
    """Routing elements (layer, points, via) of one net statement."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", statement)
    if not match:
        return
    body = statement[match.start():]
    body = re.sub(r"RECT\s*\([^)]*\)", " ", body)
    body = re.sub(r"\+\s*(USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\s+\S+", " ", body)
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", body)[1:]:
        tokens = part.split()
        if not tokens:
            raise SystemExit(f"sram_edge_nets: empty routing element in {statement[:80]}")
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = []
        last = None
        for x_text, y_text, _ in POINT.findall(rest):
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            last = (x, y)
            points.append(last)
        leftover = POINT.sub(" ", rest).split()
        names = [token for token in leftover
                 if token not in KEYWORDS and not re.fullmatch(r"-?\d+", token)]
        if not points:
            raise SystemExit(f"sram_edge_nets: no point in routing element '{part.strip()[:80]}'")
        if len(names) > 1:
            raise SystemExit(f"sram_edge_nets: unread tokens {names} in '{part.strip()[:80]}'")
        yield layer, points, (names[0] if names else None)


def rings(boxes, band):
    """Four rectangles a box: BAND units wide, outside each edge, corners included."""
    result = []
    for x_low, y_low, x_high, y_high in boxes:
        result += [(x_low - band, y_high, x_high + band, y_high + band),
                   (x_low - band, y_low - band, x_high + band, y_low),
                   (x_low - band, y_low, x_low, y_high),
                   (x_high, y_low, x_high + band, y_high)]
    return result


def touches(x0, y0, x1, y1, ring):
    """A segment or point that reaches into a ring rectangle, past its inner edge."""
    r_x0, r_y0, r_x1, r_y1 = ring
    return min(x0, x1) < r_x1 and max(x0, x1) > r_x0 and min(y0, y1) < r_y1 and max(y0, y1) > r_y0


def hits(layer, points, via, ring_list):
    # A via has M2 or M3 shapes only from V1 to V3
    if via in ("VIA12", "VIA23", "VIA34"):
        x, y = points[-1]
        if any(touches(x, y, x, y, ring) for ring in ring_list):
            return True
    if layer in ("M2", "M3"):
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if any(touches(x0, y0, x1, y1, ring) for ring in ring_list):
                return True
    return False


def main():
    if len(sys.argv) < 7:
        raise SystemExit("usage: sram_edge_nets.py DEF BAND X_LOW Y_LOW X_HIGH Y_HIGH [...]")
    path, band = sys.argv[1], int(sys.argv[2])
    ring_list = rings(boxes_of(sys.argv[3:]), band)
    text = open(path).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    if not start:
        raise SystemExit(f"sram_edge_nets: no NETS section in {path}")
    end = text.find("END NETS", start.end())
    if end < 0:
        raise SystemExit(f"sram_edge_nets: NETS section of {path} has no end")
    found = []
    for statement in text[start.end():end].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            if statement.strip():
                raise SystemExit(f"sram_edge_nets: unread statement {statement.strip()[:80]}")
            continue
        if any(hits(layer, points, via, ring_list) for layer, points, via in elements(statement)):
            found.append(name.group(1))
    for net in found:
        print(net)


if __name__ == "__main__":
    main()

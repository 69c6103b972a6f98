#!/usr/bin/env python3
"""Drop routed wire end points that KLayout's DEF reader would cut short.

Usage: def_path_ends.py IN.def TECH.lef OUT.def

The detailed router ends some wires with a point a few nanometres past the
one before it, written with an extension of 0, e.g. ``( 37050 21375 )
( 37053 * 0 )`` on M2 (width 18 nm). In the database the segment before it
keeps its half-width extension, so the metal reaches 37059. KLayout's DEF
reader joins the short segment into the path with the last point's
extension of 0 (warning "Joining path ... short-edged begin or end
segments"), so the GDS ends at 37053 and lacks 6 nm of the database's
metal, which sign-off's GDS comparison reports as a missing wire.

Such an end point lies inside the half-width extension of the point before
it in any direction, so dropping it leaves the drawn metal unchanged: the
path then ends at the point before it with its full extension. Only a path
end that is a plain point with an explicit extension of 0, next to a plain
point closer than half the layer's width, is dropped; every other token is
written back as read. The script fails on a NETS section it cannot read or a
routing layer without a width in the LEF.
"""

import re
import sys


def layer_widths(lef_text):
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", lef_text, re.S | re.M):
        body = match.group(2)
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def via_metals(lef_text, def_text, widths):
    """Routing layers of each via named in the LEF or the DEF's VIAS section."""
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1\b", lef_text, re.S | re.M):
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)
        vias[match.group(1)] = [layer for layer in layers if layer in widths]
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            name = re.match(r"\s*-\s*(\S+)", statement)
            if not name:
                continue
            layers = re.findall(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
            metals = list(layers[0]) if layers else re.findall(r"\+\s*RECT\s+(\S+)", statement)
            vias[name.group(1)] = sorted({layer for layer in metals if layer in widths})
    return vias


POINT = re.compile(r"^\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)$")


def split_tokens(text):
    """Tokens of a net statement, with each ( ... ) group as one token."""
    return re.findall(r"\([^()]*\)|[^\s()]+", text)


def fix_segment(tokens, halves, start):
    """Mend short end points with an extension of 0 in one routed segment.

    tokens are the items after the layer name, halves the half width of the
    layer that each token lies on (None where unknown); start is the (x, y)
    from which '*' coordinates are taken for the first point. Returns the new
    tokens and the number of points mended."""
    def resolve(items):
        x, y = start
        points = []
        for item in items:
            match = POINT.match(item)
            if not match:
                points.append(None)
                continue
            px, py, ext = match.groups()
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y, ext))
        return points

    mended = 0
    points = resolve(tokens)
    # A short point with extension 0 after a plain point: at the segment's end
    # it is dropped; before a via it keeps its place and gets the extension
    # that ends it where the point before it ends, when the two run on in one
    # direction.
    for i in range(len(tokens) - 1, 0, -1):
        if points[i] is None or points[i - 1] is None:
            continue
        x1, y1, ext1 = points[i - 1]
        x2, y2, ext = points[i]
        half = halves[i]
        distance = abs(x2 - x1) + abs(y2 - y1)
        if half is None or halves[i - 1] != half or ext != "0" or ext1 is not None or distance >= half:
            continue
        if i == len(tokens) - 1:
            if len(tokens) >= 3:
                tokens = tokens[:i]
                mended += 1
            break
        if points[i + 1] is not None or not re.match(r"^[A-Za-z_][\w\[\]$.]*$", tokens[i + 1]):
            continue
        before = points[i - 2] if i >= 2 else None
        ahead = (x2 - x1, y2 - y1)
        if before is not None and ((x1 - before[0]) * ahead[0] + (y1 - before[1]) * ahead[1] <= 0
                                   or (x1 - before[0]) * ahead[1] != (y1 - before[1]) * ahead[0]):
            continue
        extension = half - distance
        if extension != int(extension):
            continue
        match = POINT.match(tokens[i]).groups()
        tokens = tokens[:i] + ["( %s %s %d )" % (match[0], match[1], extension)] + tokens[i + 1:]
        mended += 1
    points = resolve(tokens)
    if len(tokens) >= 3 and points[0] is not None and points[1] is not None:
        x0, y0, ext = points[0]
        x1, y1, _ = points[1]
        if halves[0] is not None and ext == "0" and abs(x1 - x0) + abs(y1 - y0) < halves[0]:
            # The second point may use '*' for a coordinate of the first.
            first = POINT.match(tokens[1]).groups()
            tokens = ["( %d %d%s )" % (x1, y1, "" if first[2] is None else " " + first[2])] + tokens[2:]
            mended += 1
    return tokens, mended


def fix_statement(statement, widths, vias, units):
    tokens = split_tokens(statement)
    out = []
    dropped = 0
    i = 0
    while i < len(tokens):
        token = tokens[i]
        out.append(token)
        i += 1
        if token not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            continue
        if i >= len(tokens):
            raise ValueError("routing keyword at the end of a statement")
        layer = tokens[i]
        out.append(layer)
        i += 1
        if layer not in widths:
            raise ValueError("routing layer %s has no width in the LEF" % layer)
        # Options between the layer and the first point are kept as they are.
        while i < len(tokens) and not tokens[i].startswith("("):
            if tokens[i] in ("NEW", "+", ";"):
                break
            out.append(tokens[i])
            i += 1
        segment = []
        while i < len(tokens) and tokens[i] not in ("NEW", "+", ";"):
            segment.append(tokens[i])
            i += 1
        if segment and POINT.match(segment[0]) and "*" in segment[0]:
            raise ValueError("first point of a segment uses '*': %s" % segment[0])
        # The layer changes at each via; a via of unknown layers leaves the
        # rest of the segment unmended.
        halves = []
        current = layer
        for item in segment:
            halves.append(None if current is None else widths[current] * units / 2.0)
            if not item.startswith("(") and item not in ("MASK", "RECT", "VIRTUAL") and not item.isdigit():
                metals = vias.get(item)
                if current is None or not metals or current not in metals or len(metals) != 2:
                    current = None
                else:
                    current = metals[1] if metals[0] == current else metals[0]
        fixed, count = fix_segment(segment, halves, (0, 0))
        out.extend(fixed)
        dropped += count
    return " ".join(out), dropped


def main(argv):
    if len(argv) != 4:
        sys.stderr.write(__doc__)
        return 2
    def_text = open(argv[1]).read()
    widths = layer_widths(open(argv[2]).read())
    if not widths:
        raise SystemExit("def_path_ends: no routing layer widths in %s" % argv[2])
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", def_text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;\s*$(.*?)^END NETS\s*$", def_text, re.S | re.M)
    if not units or not section:
        raise SystemExit("def_path_ends: no UNITS or NETS section in %s" % argv[1])
    units = int(units.group(1))
    vias = via_metals(open(argv[2]).read(), def_text, widths)
    body = section.group(1)
    statements = re.split(r"(?<=;)\s*\n", body)
    dropped = 0
    new_statements = []
    for statement in statements:
        if "ROUTED" in statement:
            try:
                text, count = fix_statement(statement, widths, vias, units)
            except ValueError as error:
                raise SystemExit("def_path_ends: %s in: %s" % (error, statement.strip()[:200]))
            if count:
                statement = text
                dropped += count
        new_statements.append(statement.strip())
    new_body = "\n" + "\n".join(s for s in new_statements if s) + "\n"
    out = def_text[:section.start(1)] + new_body + def_text[section.end(1):]
    open(argv[3], "w").write(out)
    print("def_path_ends: %d end points mended" % dropped)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

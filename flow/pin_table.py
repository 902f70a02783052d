import re
import sys

# python3 flow/pin_table.py build/riverain_dfe/final.def > table.rst
# Positions are pin centres in um from the die's southwest corner, taken
# along the pin's edge.

EDGE_ORDER = ("west", "south", "east", "north")


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    pins = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    return scale, die, int(pins.group(1)), pins.group(2)


def parse_pin(statement, scale):
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$", statement, re.S)
    if not head:
        fail(f"unparsed pin statement: {statement[:80]}")
    name, body = head.groups()
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
    if not direction:
        fail(f"pin {name} has no direction")

    # A port may hold several rectangles around one placement point.
    rectangles = []
    for port in re.split(r"\+\s+PORT\b", body)[1:]:
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not shapes or not place:
            fail(f"pin {name} has a port without a layer or a placement")
        if place.group(3) != "N":
            fail(f"pin {name} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in shapes:
            rectangles.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale,
                               (x + int(x1)) / scale, (y + int(y1)) / scale))
    if not rectangles:
        fail(f"pin {name} has no port")
    return name, direction.group(1).lower(), rectangles


def edge_of(rectangle, die):
    _, x0, y0, x1, y1 = rectangle
    die_x0, die_y0, die_x1, die_y1 = die
    touching = []
    if x0 <= die_x0:
        touching.append(("west", (y0 + y1) / 2))
    if x1 >= die_x1:
        touching.append(("east", (y0 + y1) / 2))
    if y0 <= die_y0:
        touching.append(("south", (x0 + x1) / 2))
    if y1 >= die_y1:
        touching.append(("north", (x0 + x1) / 2))
    if len(touching) != 1:
        fail(f"rectangle {rectangle} touches {len(touching)} die edges, expected one")
    return touching[0]


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py FINAL.def")
    scale, die, count, section = read_def(sys.argv[1])

    statements = [part.strip() for part in section.split(";") if part.strip()]
    if len(statements) != count:
        fail(f"PINS declares {count} pins, {len(statements)} read")

    # GROUP BY PORT, EDGE AND LAYER
    groups = {}
    for statement in statements:
        name, direction, rectangles = parse_pin(statement, scale)
        base, bit = bus_of(name)
        for rectangle in rectangles:
            edge, position = edge_of(rectangle, die)
            key = (base, edge, rectangle[0])
            group = groups.setdefault(key, {"direction": direction, "places": {}})
            if group["direction"] != direction:
                fail(f"{base} mixes directions")

            # The supply pins carry a second, smaller shape at each strap
            # end. Shapes of one pin at one place count once.
            place = round(position, 3)
            if group["places"].setdefault(place, bit) != bit:
                fail(f"{base} bits {bit} and {group['places'][place]} share {edge} {place}")

    # ROWS
    rows = []
    for (base, edge, layer), group in groups.items():
        places = sorted(group["places"].items())
        bits = [bit for _, bit in places if bit is not None]
        if not bits:
            order = ""
        elif bits == sorted(bits):
            order = "ascending"
        elif bits == sorted(bits, reverse=True):
            order = "descending"
        else:
            order = "mixed"
        rows.append((EDGE_ORDER.index(edge), places[0][0], base, group["direction"], len(places),
                     edge, layer, places[0][0], places[-1][0], order))
    rows.sort()

    header = ("port", "dir", "pins", "edge", "layer", "from (um)", "to (um)", "bit order")
    cells = [header] + [(f"``{base}``", direction, str(pins), edge, layer,
                         f"{start:.2f}", f"{end:.2f}", order)
                        for _, _, base, direction, pins, edge, layer, start, end, order in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"pin_table: {count} pins, {sum(row[4] for row in rows)} places, die {die[2]:.2f} x {die[3]:.2f} um",
          file=sys.stderr)


main()

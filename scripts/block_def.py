# =====================================================================
# block_def.py   Outline, pins and supply straps of a block DEF
# =====================================================================

import re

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
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class Block:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.pins = {}
        self.stripes = []

    def microns(self, value):
        return value / self.units

    def core(self, row_height):
        """The rows' bounding box in DEF units, with the row height given
        in DEF units because DEF rows carry no height."""
        if not self.rows:
            raise ValueError("the DEF has no rows")
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] for row in self.rows)
        top = max(row[1] for row in self.rows) + row_height
        return left, bottom, right, top

    def edge(self, rect):
        """The die edges that a rectangle touches."""
        left, bottom, right, top = rect
        edges = []
        if top == self.die[3]:
            edges.append("north")
        if bottom == self.die[1]:
            edges.append("south")
        if right == self.die[2]:
            edges.append("east")
        if left == self.die[0]:
            edges.append("west")
        return edges


def place(rect, origin, orientation):
    if orientation not in ORIENTATIONS:
        raise ValueError(f"pin orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read(path):
    """Reads the header, rows, pins and special wiring of a DEF, and stops
    at its regular nets. Raises ValueError on a pin it cannot read."""
    block = Block()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    block.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    block.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    block.rows.append((x, y, count * step))
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1] == section:
                if statement.strip():
                    raise ValueError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "PINS":
                read_pin(block, statement)
            else:
                read_special(block, statement)
            statement = ""
    if block.units is None or block.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not block.pins:
        raise ValueError(f"{path}: no PINS")
    return block


def read_pin(block, statement):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        raise ValueError(f"pin statement not read: {statement[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    shapes = []
    for port in re.split(r"\+\s+PORT", statement)[1:]:
        rects = re.findall(r"\+\s+LAYER\s+(\S+)\s+" + POINT + r"\s+" + POINT, port)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)", port)
        if not rects or not placed:
            raise ValueError(f"pin {name}: a port without layer or placement")
        origin = (int(placed.group(1)), int(placed.group(2)))
        for layer, *numbers in rects:
            rect = tuple(int(value) for value in numbers)
            shapes.append((layer, place(rect, origin, placed.group(3))))
    if not shapes:
        raise ValueError(f"pin {name} has no port")
    pin = block.pins.setdefault(name, {"direction": None, "use": None, "shapes": []})
    pin["direction"] = direction.group(1) if direction else None
    pin["use"] = use.group(1) if use else "SIGNAL"
    pin["shapes"].extend(shapes)


def read_special(block, statement):
    head = re.match(r"\s*-\s+(\S+)", statement)
    if not head:
        raise ValueError(f"special net statement not read: {statement[:80]}")
    net = head.group(1)
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" + POINT + r"\s+" + POINT, statement):
        block.stripes.append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))

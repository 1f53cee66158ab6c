#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py
# Placement of a routed image, coloured by unit
# ============================================================================
"""Usage: floorplan_picture.py ROUTED_JSON OUTPUT_PNG [options]

ROUTED_JSON is written by nextpnr-ecp5 --write. Every cell must carry a
NEXTPNR_BEL and belong to a unit of UNITS, or the script stops.
"""
import argparse
import ast
import json
import os
import re
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A cell belongs to the first unit with a pattern that matches the start of
# its name. I/O cells and the MISO flip-flop carry the name of their port, and
# the global and edge clock buffers that nextpnr inserts the name of their net.
LEFT_LINKS = r"(?:[0-9]|1[0-7])"
RIGHT_LINKS = r"(?:1[89]|2[0-9]|3[0-5])"

#  key              label                          colour            patterns
UNITS = [
    ("receive_left",  "receive, left side",         (31, 119, 180),   (r"receive_left\.", rf"link_cells\[{LEFT_LINKS}\]\.",
                                                                       rf"link_rx\[{LEFT_LINKS}\]\$", r"sort_state_l\.")),
    ("receive_right", "receive, right side",        (23, 190, 207),   (r"receive_right\.", rf"link_cells\[{RIGHT_LINKS}\]\.",
                                                                       rf"link_rx\[{RIGHT_LINKS}\]\$", r"sort_state_r\.")),
    ("input_fifos",   "input FIFOs",                (174, 199, 232),  (r"input_fifos\[",)),
    ("sorter_lanes",  "sorter lanes",               (44, 160, 44),    (r"sort\.lane\[",)),
    ("sequencer",     "sequencer and merge",        (214, 39, 40),    (r"sort\.sequencer\.", r"sort\.merge\.")),
    ("filters",       "fiber filters",              (255, 127, 14),   (r"sort\.filter\[",)),
    ("sorter_other",  "histograms, counters",       (188, 189, 34),   (r"sort\.",)),
    ("transmit",      "transmit",                   (148, 103, 189),  (r"transmitter\.", r"output_fifo\.", r"lane_cells\[",
                                                                       r"out_tx\[\d+\]\$", r"tx_state\.")),
    ("control",       "control and bus targets",    (140, 86, 75),    (r"control_path\.", r"access\[", r"rc_capture",
                                                                       r"rc_in\$", r"spi_(sck|cs_n|mosi|miso)[$_]")),
    ("clocking",      "clocks, resets, constants",  (127, 127, 127),  (r"clocks\.", r"(ref|sort|tx)_reset\.",
                                                                       r"rx_reset_[lr]\.", r"ref_clk\$", r"\$PACKER_",
                                                                       r"\$gbuf\$", r"(rx|tx)_eclk")),
]
DERIVED = "$nextpnr_CCU2C_"
CONSTANTS = "$PACKER_"
RAM_TYPE = "DP16KD"
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# ----------------------------------------------------------------------------
# Picture geometry and colours
# ----------------------------------------------------------------------------

COLUMNS, ROWS = 127, 96
TILE = 6
BORDER = 8
LEGEND_WIDTH = 360
TEXT_SCALE = 2
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (232, 232, 232)
UNAPPLIED = (110, 110, 110)
STRAY = (230, 0, 180)

# 5 x 7 glyphs, one byte per row, bit 4 on the left
GLYPHS = {
    "A": "0E11111F111111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F", "0": "0E11131519110E", "1": "040C040404040E",
    "2": "0E11010204081F", "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E", "9": "0E11110F01020C",
    " ": "00000000000000", "(": "02040808080402", ")": "08040202020408", "[": "0E08080808080E",
    "]": "0E02020202020E", "-": "0000001F000000", "_": "0000000000001F", ".": "00000000000C0C",
    ",": "000000000C0408", "/": "00010204081000", ":": "000C0C000C0C00", "%": "18190204081303",
    "+": "0004041F040400",
}


def glyph_rows(character):
    code = GLYPHS.get(character.upper(), GLYPHS[" "])
    return [int(code[index:index + 2], 16) for index in range(0, 14, 2)]


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def fill(self, x0, y0, width, height, colour):
        for y in range(max(0, y0), min(self.height, y0 + height)):
            row = self.pixels[y]
            start, end = max(0, x0), min(self.width, x0 + width)
            if end > start:
                row[start * 3:end * 3] = bytes(colour) * (end - start)

    def outline(self, x0, y0, width, height, colour, thickness=2, dash=0):
        def segment(x, y, length, horizontal):
            for offset in range(0, length, 2 * dash if dash else length):
                piece = min(dash or length, length - offset)
                if horizontal:
                    self.fill(x + offset, y, piece, thickness, colour)
                else:
                    self.fill(x, y + offset, thickness, piece, colour)
        segment(x0, y0, width, True)
        segment(x0, y0 + height - thickness, width, True)
        segment(x0, y0, height, False)
        segment(x0 + width - thickness, y0, height, False)

    def text(self, x, y, string, colour=BLACK, scale=TEXT_SCALE):
        for index, character in enumerate(string):
            for row, bits in enumerate(glyph_rows(character)):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + (index * 6 + column) * scale, y + row * scale, scale, scale, colour)
        return len(string) * 6 * scale

    def write_png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"tEXt", b"Software\x00scripts/floorplan_picture.py")
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def darker(colour):
    return tuple(value * 11 // 20 for value in colour)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def fail(message):
    sys.exit(f"floorplan_picture: ERROR {message}")


def read_regions(path):
    """Regions and the default set, read from the constants of floorplan.py.

    floorplan.py runs inside nextpnr and needs its context, so its top-level
    constant assignments are evaluated here without running the rest.
    """
    try:
        with open(path) as handle:
            tree = ast.parse(handle.read(), path)
    except (OSError, SyntaxError) as error:
        fail(f"cannot read the regions from {path}: {error}")
    constants = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            try:
                constants[node.targets[0].id] = eval(compile(ast.Expression(node.value), path, "eval"),
                                                     {"__builtins__": {"tuple": tuple, "range": range}}, dict(constants))
            except Exception:
                continue
    if "REGIONS" not in constants or "DEFAULT" not in constants:
        fail(f"{path} has no REGIONS or DEFAULT that can be read without nextpnr")
    regions = []
    for entry in constants["REGIONS"]:
        name, x0, y0, x1, y1, prefixes, types, files, _ = entry
        regions.append({"name": name, "box": (x0, y0, x1, y1), "prefixes": tuple(prefixes),
                        "types": tuple(types), "files": files})
    return regions, constants["DEFAULT"].split()


def read_cells(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        fail(f"{path}: expected one flattened module, found {len(modules)}")

    patterns = [(key, re.compile("|".join(f"(?:{pattern})" for pattern in unit_patterns)))
                for key, _, _, unit_patterns in UNITS]
    netlist = modules[0].get("cells", {})
    cells, unplaced, derived = [], [], {}
    for name, cell in netlist.items():
        attributes = cell.get("attributes", {})
        match = BEL.match(str(attributes.get("NEXTPNR_BEL", "")))
        if not match:
            unplaced.append(name)
            continue
        unit = next((key for key, pattern in patterns if pattern.match(name)), None)
        sources = [part.split(":")[0] for part in str(attributes.get("src", "")).split("|")]
        cells.append({"name": name, "type": cell.get("type", ""), "unit": unit,
                      "x": int(match.group(1)), "y": int(match.group(2)),
                      "sources": [source for source in sources if source.startswith("rtl/")]})
        if unit is None and name.startswith(DERIVED):
            derived[name] = cells[-1]

    # Carry cells that nextpnr adds take the unit of their neighbour on the
    # carry chain: the cell that drives their carry input, or the cell that
    # their carry output drives where the chain starts from a constant.
    if derived:
        units = {cell["name"]: cell["unit"] for cell in cells}
        drivers, sinks = {}, {}
        for name, cell in netlist.items():
            if name.startswith(CONSTANTS):
                continue
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if directions.get(port) == "output":
                        drivers[bit] = name
                    else:
                        sinks.setdefault(bit, []).append(name)
        pending = dict(derived)
        while pending:
            resolved = {}
            for name in pending:
                connections = netlist[name].get("connections", {})
                neighbours = [drivers.get(bit) for bit in connections.get("FCI", [])]
                neighbours += [sink for bit in connections.get("FCO", []) for sink in sinks.get(bit, [])]
                unit = next((units[other] for other in neighbours if units.get(other)), None)
                if unit is not None:
                    resolved[name] = unit
            if not resolved:
                break
            for name, unit in resolved.items():
                pending.pop(name)["unit"] = unit
                units[name] = unit

    unknown = [cell["name"] for cell in cells if cell["unit"] is None]
    if unplaced:
        fail(f"{len(unplaced)} cell(s) without a NEXTPNR_BEL, first {', '.join(unplaced[:3])}")
    if unknown:
        fail(f"{len(unknown)} cell(s) of no known unit, first {', '.join(unknown[:3])}")
    if not cells:
        fail(f"{path}: no cells")
    outside = [cell["name"] for cell in cells if not (0 <= cell["x"] < COLUMNS and 0 <= cell["y"] < ROWS)]
    if outside:
        fail(f"{len(outside)} cell(s) outside the {COLUMNS} x {ROWS} grid, first {outside[0]}")
    return cells


# ----------------------------------------------------------------------------
# Region check
# ----------------------------------------------------------------------------

# A region's cells are chosen as scripts/floorplan.py chooses them: its cell
# types and name prefixes, no packer cell ('$' in the name), and no flop whose
# source lies outside the region's files.
def region_cells(region, cells):
    chosen = []
    for cell in cells:
        if cell["type"] not in region["types"] or "$" in cell["name"]:
            continue
        if not cell["name"].startswith(region["prefixes"]):
            continue
        files = region["files"]
        if files is not None and cell["sources"] and not any(s.startswith(files) for s in cell["sources"]):
            continue
        chosen.append(cell)
    return chosen


def inside(cell, box):
    x0, y0, x1, y1 = box
    return x0 <= cell["x"] <= x1 and y0 <= cell["y"] <= y1


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def draw(cells, regions, applied, results, title, path):
    colours = {key: colour for key, _, colour, _ in UNITS}
    tiles = {}
    rams = {}
    for cell in cells:
        tile = (cell["x"], cell["y"])
        if cell["type"] == RAM_TYPE:
            rams[tile] = cell["unit"]
        counts = tiles.setdefault(tile, {})
        counts[cell["unit"]] = counts.get(cell["unit"], 0) + 1

    top = BORDER + 10 * TEXT_SCALE
    map_width, map_height = COLUMNS * TILE, ROWS * TILE
    legend_height = 38 * len(UNITS) + 152 + 20 * len(regions) + 16
    canvas = Canvas(BORDER + map_width + BORDER + LEGEND_WIDTH, top + max(map_height, legend_height) + BORDER)
    canvas.text(BORDER, BORDER, title)

    # Tiles
    order = [key for key, *_ in UNITS]
    for column in range(COLUMNS):
        for row in range(ROWS):
            tile = (column, row)
            if tile in rams:
                colour = darker(colours[rams[tile]])
            elif tile in tiles:
                counts = tiles[tile]
                colour = colours[max(counts, key=lambda key: (counts[key], -order.index(key)))]
            else:
                colour = EMPTY
            canvas.fill(BORDER + column * TILE, top + row * TILE, TILE - 1, TILE - 1, colour)

    # Cells outside their applied region
    for region in regions:
        if region["name"] not in applied:
            continue
        for cell in region_cells(region, cells):
            if not inside(cell, region["box"]):
                canvas.outline(BORDER + (cell["x"] - 1) * TILE - 1, top + (cell["y"] - 1) * TILE - 1,
                               3 * TILE + 1, 3 * TILE + 1, STRAY)

    # Region outlines
    for region in regions:
        x0, y0, x1, y1 = region["box"]
        left, upper = BORDER + x0 * TILE - 2, top + y0 * TILE - 2
        width, height = (x1 - x0 + 1) * TILE + 3, (y1 - y0 + 1) * TILE + 3
        is_applied = region["name"] in applied
        canvas.outline(left, upper, width, height, BLACK if is_applied else UNAPPLIED,
                       thickness=2, dash=0 if is_applied else 6)

        # Labels of applied regions go at the top and the others at the
        # bottom, so that nested regions keep their labels apart.
        label = region["name"]
        label_top = upper + 3 if is_applied else upper + height - 7 * TEXT_SCALE - 7
        canvas.fill(left + 3, label_top, len(label) * 6 * TEXT_SCALE + 4, 7 * TEXT_SCALE + 4, WHITE)
        canvas.text(left + 5, label_top + 2, label, BLACK if is_applied else UNAPPLIED)

    # Legend
    x = BORDER + map_width + BORDER + 6
    y = top
    totals = {key: 0 for key in order}
    for cell in cells:
        totals[cell["unit"]] += 1
    for key, label, colour, _ in UNITS:
        canvas.fill(x, y, 14, 14, colour)
        canvas.text(x + 20, y, label)
        canvas.text(x + 20, y + 17, f"{totals[key]} cells", UNAPPLIED)
        y += 38
    canvas.fill(x, y, 14, 14, darker(colours["sorter_lanes"]))
    canvas.text(x + 20, y, "block RAM, dark shade")
    y += 24
    canvas.fill(x, y, 14, 14, EMPTY)
    canvas.text(x + 20, y, "tile without cells")
    y += 24
    canvas.outline(x, y, 14, 14, STRAY)
    canvas.text(x + 20, y, "outside its region")
    y += 30
    canvas.outline(x, y, 14, 14, BLACK)
    canvas.text(x + 20, y, "region applied")
    y += 24
    canvas.outline(x, y, 14, 14, UNAPPLIED, dash=3)
    canvas.text(x + 20, y, "region not applied", UNAPPLIED)
    y += 30
    canvas.text(x, y, f"{'region':10s}{'cells':>7s}{'outside':>8s}")
    for region in regions:
        y += 20
        total, outside = results[region["name"]]
        colour = BLACK if region["name"] in applied else UNAPPLIED
        canvas.text(x, y, f"{region['name']:10s}{total:7d}{outside:8d}", colour)
    canvas.write_png(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--floorplan", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.py"))
    parser.add_argument("--applied", help="regions given to the placer, by default those that scripts/pnr.sh "
                        "applies under FLOORPLAN and FLOORPLAN_REGIONS")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    regions, default = read_regions(arguments.floorplan)
    if arguments.applied is not None:
        applied = arguments.applied.split()
    elif os.environ.get("FLOORPLAN", "1") == "0":
        applied = []
    else:
        applied = (os.environ.get("FLOORPLAN_REGIONS") or " ".join(default)).split()
    names = [region["name"] for region in regions]
    for name in applied:
        if name not in names:
            fail(f"unknown region {name}")
    cells = read_cells(arguments.routed)

    print(f"{'Unit':28s} {'Cells':>7s} {'DP16KD':>7s}")
    for key, label, _, _ in UNITS:
        members = [cell for cell in cells if cell["unit"] == key]
        rams = sum(1 for cell in members if cell["type"] == RAM_TYPE)
        print(f"{label:28s} {len(members):7d} {rams:7d}")

    print()
    print(f"{'Region':10s} {'Applied':8s} {'Box':18s} {'Cells':>7s} {'Outside':>8s}")
    misplaced = []
    results = {}
    for region in regions:
        chosen = region_cells(region, cells)
        outside = [cell for cell in chosen if not inside(cell, region["box"])]
        results[region["name"]] = (len(chosen), len(outside))
        x0, y0, x1, y1 = region["box"]
        is_applied = region["name"] in applied
        print(f"{region['name']:10s} {'yes' if is_applied else 'no':8s} {f'X{x0}-{x1} Y{y0}-{y1}':18s} "
              f"{len(chosen):7d} {len(outside):8d}")
        if is_applied and outside:
            misplaced.append(f"{region['name']} ({len(outside)}, first {outside[0]['name']})")

    draw(cells, regions, applied, results, arguments.title, arguments.output)
    print(f"\n{arguments.output}: {len(cells)} cells, {os.path.getsize(arguments.output)} bytes")

    # The placer must keep every cell of an applied region inside it.
    if misplaced:
        fail("applied region holds cells outside its box: " + ", ".join(misplaced))
    return 0


if __name__ == "__main__":
    sys.exit(main())

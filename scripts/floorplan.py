# ============================================================================
# floorplan.py
# Placement regions of the full image for nextpnr
# ============================================================================
# Run by nextpnr-ecp5 --pre-place. ctx is the nextpnr context.
# FLOORPLAN_REGIONS, when set, names the regions to apply.
import os
import sys

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Cell names come from Yosys net names, so a flop named after a net of one
# unit may sit in another. A flop whose source attribute names an RTL file
# outside the unit's files is therefore left free.

RECEIVE_FILES = ("rtl/receive/", "rtl/common/")
CONTROL_FILES = ("rtl/control/bus_master.sv", "rtl/control/control.sv",
                 "rtl/control/global_registers.sv", "rtl/control/run_control.sv",
                 "rtl/control/spi_slave.sv", "rtl/common/")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")

# Every block RAM outside the lanes, by owner
LEFT_FIFOS  = tuple(f"input_fifos[{link}]." for link in range(18))
RIGHT_FIFOS = tuple(f"input_fifos[{link}]." for link in range(18, 36))
SORT_RAMS   = ("sort.histograms.", "sort.filter[", "sort.counters.")

#  name            x0   y0   x1   y1  prefixes                          types        files          minimum
REGIONS = [
    ("receive_l",    2,   2,  62,  93, ("receive_left.",),              LOGIC,       RECEIVE_FILES, 20000),
    ("receive_r",   65,   2, 124,  93, ("receive_right.",),             LOGIC,       RECEIVE_FILES, 20000),
    ("lane_ram",    26,   2, 100,  93, ("sort.lane[",),                 ("DP16KD",), None,          80),
    ("control",     50,   4,  80,  60, ("control_path.",),              LOGIC,       CONTROL_FILES, 1500),
    ("fifo_ram_l",   2,   2,  62,  93, LEFT_FIFOS,                      ("DP16KD",), None,          18),
    ("fifo_ram_r",  65,   2, 124,  93, RIGHT_FIFOS,                     ("DP16KD",), None,          18),
    ("sort_ram",    26,   2, 100,  93, SORT_RAMS,                       ("DP16KD",), None,          13),
    ("output_ram",  60,  60, 124,  93, ("output_fifo.",),               ("DP16KD",), None,          1),
]


# The receive halves cost the committed seed 4 to 7 % on three clocks and
# are left out unless named.
DEFAULT = "lane_ram control"

names = [name for name, *_ in REGIONS]
selected = (os.environ.get("FLOORPLAN_REGIONS") or DEFAULT).split()
errors = [f"unknown region {name}" for name in selected if name not in names]

# ----------------------------------------------------------------------------
# Device sites
# ----------------------------------------------------------------------------

sites = {}
width = height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)
    sites.setdefault(ctx.getBelType(bel), []).append((location.x, location.y))


def sites_inside(kind, x0, y0, x1, y1):
    return sum(1 for x, y in sites.get(kind, []) if x0 <= x <= x1 and y0 <= y <= y1)


def source_files(cell):
    if "src" not in cell.attrs:
        return []
    text = str(cell.attrs["src"])
    return [part.split(":")[0] for part in text.split("|") if part.startswith("rtl/")]


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Cells that the packer split off (carry pairs, distributed RAM halves) carry
# a '$' and follow their cluster root, so they are never constrained.

for name, x0, y0, x1, y1, prefixes, types, files, minimum in REGIONS:
    if name not in selected:
        continue
    if not (0 <= x0 <= x1 < width and 0 <= y0 <= y1 < height):
        errors.append(f"region {name} ({x0},{y0})-({x1},{y1}) lies outside the {width} x {height} grid")
        continue

    chosen = {}
    left_free = 0
    for cell_name, cell in ctx.cells:
        if cell.type not in types or "$" in cell_name or not cell_name.startswith(prefixes):
            continue
        if cell.bel is not None:
            continue
        rtl = source_files(cell)
        if files is not None and rtl and not any(f.startswith(files) for f in rtl):
            left_free += 1
            continue
        chosen[cell_name] = cell.type

    counts = {kind: sum(1 for t in chosen.values() if t == kind) for kind in types}
    for kind, count in counts.items():
        capacity = sites_inside(kind, x0, y0, x1, y1)
        if count > capacity:
            errors.append(f"region {name} holds {capacity} {kind} sites for {count} cells")
    if len(chosen) < minimum:
        errors.append(f"region {name} matches {len(chosen)} cells, expected at least {minimum}")
    if errors:
        continue

    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name in chosen:
        ctx.constrainCellToRegion(cell_name, name)
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"floorplan: region {name:10s} X{x0}-{x1} Y{y0}-{y1}: {summary}, {left_free} left free")

# A region that matches no cells or lies off the grid stops the run, so a
# renamed unit cannot leave the placer silently unconstrained.
if errors:
    for error in errors:
        print(f"floorplan: ERROR {error}", file=sys.stderr)
    sys.exit(1)

# ============================================================================
# floorplan_grid.py
# Prints the device grid sites used by the floorplan
# ============================================================================
# Run as: nextpnr-ecp5 --85k --package CABGA381 --run scripts/floorplan_grid.py
import sys

# ----------------------------------------------------------------------------
# Sites by type
# ----------------------------------------------------------------------------

KINDS = ("TRELLIS_COMB", "DP16KD", "MULT18X18D", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "TRELLIS_IO")

sites = {kind: [] for kind in KINDS}
width = height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)
    kind = ctx.getBelType(bel)
    if kind in sites:
        sites[kind].append((location.x, location.y, str(bel)))

missing = [kind for kind, found in sites.items() if not found]
if missing:
    print("floorplan_grid: ERROR no sites of " + ", ".join(missing), file=sys.stderr)
    sys.exit(1)


def spans(values):
    values = sorted(set(values))
    return f"{values[0]} to {values[-1]} ({len(values)})"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"grid       {width} columns x {height} rows")
logic = sites["TRELLIS_COMB"]
print(f"logic      {len(logic)} LUT4, columns {spans(x for x, _, _ in logic)}, rows {spans(y for _, y, _ in logic)}")
for kind in ("DP16KD", "MULT18X18D"):
    rows = sorted(set(y for _, y, _ in sites[kind]))
    columns = sorted(set(x for x, _, _ in sites[kind]))
    print(f"{kind:10s} {len(sites[kind])} sites, rows {' '.join(map(str, rows))}, columns {' '.join(map(str, columns))}")
for kind in ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"):
    names = sorted(set(f"X{x}/Y{y}" for x, y, _ in sites[kind]))
    print(f"{kind:10s} {len(sites[kind])} sites at {' '.join(names)}")
sides = {"left": 0, "right": 0, "top": 0, "bottom": 0}
for x, y, _ in sites["TRELLIS_IO"]:
    side = "left" if x == 0 else "right" if x == width - 1 else "top" if y == 0 else "bottom"
    sides[side] += 1
print("TRELLIS_IO " + ", ".join(f"{count} {side}" for side, count in sides.items()))

# Sample-path floorplan

import os
import sys
from collections import Counter, defaultdict

MULT = "MULT18X18D"
EBR = "DP16KD"
FF = "TRELLIS_FF"
COMB = "TRELLIS_COMB"

# Each band holds one multiplier row and the block RAM rows next to it, and its
# units are placed left to right. The last unit of a band takes the rest of it.
PLAN = [
    ["u_sample_path.gen_analysis[0].analysis", "u_sample_path.gen_synthesis[0].nuller"],
    ["u_sample_path.gen_analysis[1].analysis", "u_sample_path.gen_synthesis[1].nuller"],
    ["u_sample_path.gen_synthesis[0].carrier", "u_sample_path.engine",
     "u_sample_path.gen_synthesis[1].carrier"],
]

# The snapshot unit's FIFO block RAMs share carrier bank A's region, beside the SDRAM
# pins of bank 6. The capture FIFO's read side closes a loop through the SDRAM controller
# in one sdram cycle, and a FIFO RAM left to the placer can land half a die away.
# The flash logic's block RAMs share the engine's region, beside the register bridge. Left
# free, the flash logic settled in the middle of the die and pushed the decimator, the IRIG-B
# decoder and the control logic apart; beside its pins in carrier bank A's region it lost
# more than it gained.
GUESTS = {"u_snapshot": "u_sample_path.gen_synthesis[0].carrier", "u_flash": "u_sample_path.engine"}

# Size a region so that its bank would fill three quarters of the logic in it,
# which leaves room beside the bank for the cells that are not constrained. A
# band's block RAM row is nearly full, so only the units before the last get one
# spare multiplier and block RAM each.
FILL = 0.75


def fail(message):
    print(f"floorplan: FAILED: {message}")
    sys.exit(1)


# read the device grid
supply = defaultdict(Counter)
width = height = 0
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in (MULT, EBR, FF, COMB):
        continue
    location = ctx.getBelLocation(bel)
    supply[(location.x, location.y)][kind] += 1
    width = max(width, location.x + 1)
    height = max(height, location.y + 1)

multiplier_rows = sorted({y for (x, y), count in supply.items() if count[MULT]})
memory_rows = sorted({y for (x, y), count in supply.items() if count[EBR]})
print(f"floorplan: device {width} x {height} tiles, multiplier rows {multiplier_rows}, "
      f"block RAM rows {memory_rows}")
if len(multiplier_rows) != len(PLAN):
    fail(f"{len(multiplier_rows)} multiplier rows for a plan of {len(PLAN)} bands")

# Cut between bands halfway from each band's last block RAM row to the next
# multiplier row, so every band has the RAM row below its multipliers.
edges = [0]
for upper, lower in zip(multiplier_rows, multiplier_rows[1:]):
    between = [y for y in memory_rows if upper < y < lower]
    last = max(between) if between else upper
    edges.append((last + lower) // 2 + 1)
edges.append(height)
bands = [(edges[i], edges[i + 1] - 1) for i in range(len(PLAN))]


def column(x, band):
    total = Counter()
    for y in range(band[0], band[1] + 1):
        total.update(supply.get((x, y), Counter()))
    return total


def owner(name):
    return next((unit for unit in units if name.startswith((unit + ".", unit + "_"))), None)


# count each unit's cells by kind
demand = defaultdict(Counter)
members = defaultdict(list)
units = [unit for band in PLAN for unit in band]
for name, cell in ctx.cells:
    unit = owner(name)
    if unit is not None:
        demand[unit][cell.type] += 1
        members[unit].append(name)
for unit in units:
    if not members[unit]:
        fail(f"no cell of {unit} in the design")


# The per-unit copies of the reset, slot and reader outputs sit outside the units,
# and the placer leaves them beside their common source. Give every register
# whose loads all lie in one unit to that unit.
copies = Counter()
for name, cell in ctx.cells:
    if cell.type != FF or owner(name) is not None or "Q" not in cell.ports:
        continue
    net = cell.ports["Q"].net
    if net is None:
        continue
    loads = set()
    for user in net.users:
        loads.add(owner(user.cell.name))
    if len(loads) == 1 and None not in loads:
        unit = loads.pop()
        members[unit].append(name)
        demand[unit][FF] += 1
        copies[unit] += 1


def enough(have, need, spare):
    for kind in (MULT, EBR):
        if need[kind] and have[kind] < need[kind] + spare:
            return False
    return all(have[kind] * FILL >= need[kind] for kind in (FF, COMB))


# cut each band into regions, left to right
regions = []
for plan, band in zip(PLAN, bands):
    x = 0
    for index, unit in enumerate(plan):
        start = x
        have = Counter()
        if index == len(plan) - 1:
            while x < width:
                have.update(column(x, band))
                x += 1
            if not enough(have, demand[unit], 0):
                fail(f"{unit} does not fit in x {start} to {width - 1}, y {band[0]} to {band[1]}: "
                     f"needs {dict(demand[unit])}, has {dict(have)}")
        else:
            while not enough(have, demand[unit], 1):
                if x >= width:
                    fail(f"{unit} does not fit in band y {band[0]} to {band[1]}")
                have.update(column(x, band))
                x += 1
        regions.append((unit, start, band[0], x - 1, band[1], have))

# Constrain the multipliers, block RAMs and outside copies of a unit to its region, and
# with FLOORPLAN_SCOPE=all its logic as well. The static placer legalizes a constrained
# cell by searching outward from where its analytic step left it, which is slow for
# tens of thousands of logic cells, while the logic follows its fixed blocks anyway.
scope = os.environ.get("FLOORPLAN_SCOPE", "blocks")
if scope not in ("blocks", "all"):
    fail(f"FLOORPLAN_SCOPE must be blocks or all, not {scope}")
print(f"floorplan: scope {scope}")
print(f"floorplan: {'unit':<42} {'x':>9} {'y':>9} {'MULT':>9} {'EBR':>9} {'FF':>13} {'COMB':>13} {'copies':>6} {'beside':>6}")
blocks = []
for name, cell in ctx.cells:
    if cell.type in (MULT, EBR):
        blocks.append((name, cell.type))
# A register that a unit's multiplier or block RAM drives, or that drives one, goes with its
# block. Left free, a few of them were legalised tens of tiles away and set the dsp clock.
def beside_block(cell):
    for port in ("DI", "M", "Q"):
        if port not in cell.ports or cell.ports[port].net is None:
            continue
        net = cell.ports[port].net
        if port == "Q":
            for user in net.users:
                if user.cell.type in (MULT, EBR):
                    return True
        elif net.driver.cell is not None and net.driver.cell.type in (MULT, EBR):
            return True
    return False


for unit, x0, y0, x1, y1, have in regions:
    region = "floorplan_" + unit.split(".", 1)[1]
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    neighbours = 0
    for name in members[unit]:
        cell = ctx.cells[name]
        if scope == "all" or cell.type in (MULT, EBR) or owner(name) is None:
            ctx.constrainCellToRegion(name, region)
        elif cell.type == FF and beside_block(cell):
            ctx.constrainCellToRegion(name, region)
            neighbours += 1
    guests = [name for name, kind in blocks if kind == EBR
              and any(name.startswith(guest + ".") and GUESTS[guest] == unit for guest in GUESTS)]
    if guests and have[EBR] - demand[unit][EBR] < len(guests):
        fail(f"{len(guests)} guest block RAMs do not fit beside {unit}")
    for name in guests:
        ctx.constrainCellToRegion(name, region)
    need = demand[unit]
    shares = " ".join(f"{need[kind]:>4}/{have[kind]:<4}" for kind in (MULT, EBR))
    logic = " ".join(f"{need[kind]:>6}/{have[kind]:<6}" for kind in (FF, COMB))
    print(f"floorplan: {unit:<42} {x0:>4}-{x1:<4} {y0:>4}-{y1:<4} {shares} {logic} {copies[unit]:>6} "
          f"{neighbours:>6}")
    if guests:
        hosted = sorted(guest for guest in GUESTS if GUESTS[guest] == unit)
        print(f"floorplan: {'':<42} and {len(guests)} block RAMs of {', '.join(hosted)}")

# check that every guest found its block RAMs
for guest in GUESTS:
    if not any(name.startswith(guest + ".") and kind == EBR for name, kind in blocks):
        fail(f"no block RAM of {guest} in the design")

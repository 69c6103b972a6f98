# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed level
# ============================================================================

# Run as: openroad -no_init -python -exit scripts/check_floorplan.py LEVEL DB [scan]
# With "scan", only the scan flops and chains are judged (the top's flow).

import fnmatch
import re
import sys
from pathlib import Path

import odb

# The specification's routing layers, by level.
ROUTING_LAYERS = {"lad_port": "M6", "oyapock_lad": "M7"}

# Utilization may lie this far from the level's target, in points. Below:
# the outline is rounded to whole rows and track steps. Above: taps (about
# 1.5 points at 25 um spacing), port buffers and the placement repair's
# buffers and upsizing, which come on top of the synthesized area.
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 6.0

# A chain may run this many times the length of a serpentine over 10 um
# columns of its own flops. Chains are stitched on global placement, and
# legalization and repair move flops after it.
SCAN_COLUMN = 10.0
SCAN_DETOUR = 1.5

# Widest strip along the partition's north edge that its corridor blockages
# may leave open for the vias of its pins, in um.
PIN_STRIP = 0.5

STORAGE = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN = re.compile(r"^SDF")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
EDGES = ("NORTH", "SOUTH", "WEST", "EAST")

results = []


def report(item, passed, detail):
    state = {True: "PASS", False: "FAIL", None: "N/A "}[passed]
    results.append(passed)
    print(f"{state} {item:<12} {detail}")


def read_settings(path):
    """Plain assignments of a config.mk; any other line is an error."""
    settings = {}
    text = path.read_text().replace("\\\n", " ")
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(?:export\s+)?([A-Za-z_]\w*)\s*([:?+]?)=\s*(.*)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        name, kind, value = match.groups()
        if kind == "+" and name in settings:
            settings[name] = f"{settings[name]} {value}"
        elif kind != "?" or name not in settings:
            settings[name] = value.strip()
    return settings


def overlaps(box, low_x, low_y, high_x, high_y):
    return box.xMin() < high_x and low_x < box.xMax() and box.yMin() < high_y and low_y < box.yMax()


def side_of(box, die):
    sides = []
    if box.yMax() >= die.yMax():
        sides.append("NORTH")
    if box.yMin() <= die.yMin():
        sides.append("SOUTH")
    if box.xMin() <= die.xMin():
        sides.append("WEST")
    if box.xMax() >= die.xMax():
        sides.append("EAST")
    return sides


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def check_utilization(block, settings):
    target = float(settings["CORE_UTILIZATION"])
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    # A feed-over corridor holds no rows, so it is not part of the placeable
    # area that the target applies to.
    core = block.getCoreArea()
    micron = block.getDbUnitsPerMicron()
    corridor = round(float(settings.get("CORRIDOR_HEIGHT", 0)) * micron)
    value = 100.0 * area / (core.dx() * (core.dy() - corridor))
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    where = "of the core less the corridor" if corridor else "of the core"
    report("utilization", low <= value <= high, f"{value:.1f}% {where} (target {target:g}%, allowed {low:g} to {high:g})")


def check_keepouts(block, settings, micron):
    if "CORRIDOR_HEIGHT" not in settings:
        report("keep-outs", None, "the level has no feed-over corridor")
        return
    die = block.getDieArea()
    bottom = die.yMax() - round(float(settings["CORRIDOR_HEIGHT"]) * micron)
    layers = settings["CORRIDOR_LAYERS"].split()
    faults = []
    # A blockage may leave a strip for pin vias along the north edge.
    top = die.yMax() - round(PIN_STRIP * micron)
    for layer in layers:
        covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                      and obstruction.getBBox().xMin() <= die.xMin() and obstruction.getBBox().xMax() >= die.xMax()
                      and obstruction.getBBox().yMin() <= bottom and obstruction.getBBox().yMax() >= top
                      for obstruction in block.getObstructions())
        if not covered:
            faults.append(f"no {layer} blockage over the whole corridor")
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not overlaps(box, die.xMin(), bottom, die.xMax(), die.yMax()):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    names = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
                else:
                    names = {box.getTechLayer().getName()}
                for name in names & set(layers):
                    faults.append(f"{net.getName()} has {name} metal in the corridor at ({box.xMin() / micron:.2f}, {box.yMin() / micron:.2f})")
    for row in block.getRows():
        if row.getBBox().yMax() > bottom:
            faults.append(f"row {row.getName()} reaches into the corridor")
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(inst.getBBox(), die.xMin(), bottom, die.xMax(), die.yMax()):
            faults.append(f"cell {inst.getName()} stands in the corridor")
    detail = f"{' and '.join(layers)} blocked over the north {settings['CORRIDOR_HEIGHT']} um, no row, cell, strap or via there"
    report("keep-outs", not faults, "; ".join(faults[:5]) + (f" (and {len(faults) - 5} more)" if len(faults) > 5 else "") if faults else detail)


def check_pins(block, settings, micron):
    die = block.getDieArea()
    groups = {edge: settings.get(f"{edge}_GROUPS", "").split() for edge in EDGES}
    layers = settings["PIN_LAYERS"].split()
    supply_layer = settings.get("SUPPLY_PIN_LAYER")
    bottom = die.yMax() - round(float(settings.get("CORRIDOR_HEIGHT", 0)) * micron)
    faults, signal, supply = [], 0, 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{name} has no pin")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply += 1
            for box in boxes:
                if supply_layer and box.getTechLayer().getName() != supply_layer:
                    faults.append(f"supply pin {name} on {box.getTechLayer().getName()}")
                if "CORRIDOR_HEIGHT" in settings and overlaps(box, die.xMin(), bottom, die.xMax(), die.yMax()):
                    faults.append(f"supply pin {name} in the corridor")
            continue
        signal += 1
        wanted = [edge for edge in EDGES if any(fnmatch.fnmatchcase(name, pattern) for pattern in groups[edge])]
        if len(wanted) != 1:
            faults.append(f"{name} belongs to {len(wanted)} pin groups")
            continue
        for box in boxes:
            if wanted[0] not in side_of(box, die):
                faults.append(f"{name} is not on the {wanted[0].lower()} edge")
            if box.getTechLayer().getName() not in layers:
                faults.append(f"{name} is on {box.getTechLayer().getName()}")
    detail = f"{signal} signal pins on their edges on {'/'.join(layers)}, {supply} supply pins on {supply_layer}"
    report("pins", not faults, "; ".join(faults[:5]) + (f" (and {len(faults) - 5} more)" if len(faults) > 5 else "") if faults else detail)


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        report("macros", None, "the level has no macro")
        return
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MY")]
    report("macros", not wrong, "; ".join(wrong[:5]) if wrong else f"{len(macros)} macros, each R0 or MY")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_port(inst):
    """The port that clocks a register, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver_of(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        if cell.getMaster().getName().startswith("ICG"):
            inputs = [cell.findITerm("CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def next_link(net):
    """The scan input or scan output that a chain net reaches, through buffers.

    A flop's QN also drives its function, through buffers of its own, so every
    buffer is followed, nearest first, until a scan input or scan output."""
    nets, seen = [net], set()
    for _ in range(16):
        following = []
        for net in nets:
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SI":
                    return iterm.getInst()
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    return bterm
            for iterm in net.getITerms():
                if iterm.isInputSignal() and BUFFERS.match(iterm.getInst().getMaster().getName()):
                    following += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
        if not following:
            return None
        nets = following
    return None


def enters_partition(net):
    """Whether a scan input reaches a hardened partition, through buffers."""
    for _ in range(64):
        if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
            return True
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and BUFFERS.match(iterm.getInst().getMaster().getName())]
        if len(buffers) != 1:
            return False
        net = next(iterm for iterm in buffers[0].getITerms() if iterm.isOutputSignal()).getNet()
        if net is None:
            return False
    return False


def hop_length(points):
    return sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))


def serpentine_length(points):
    """Length of a column-first serpentine, down one column and up the next."""
    def key(point):
        column = int(point[0] // SCAN_COLUMN)
        return (column, -point[1] if column % 2 else point[1])
    return hop_length(sorted(points, key=key))


def check_scan(block, settings):
    keep = settings.get("SCAN_EXCLUDE", "").split()
    storage = [inst for inst in block.getInsts() if STORAGE.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in storage
             if not SCAN.match(inst.getMaster().getName()) and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in keep)]
    kept = sum(1 for inst in storage if not SCAN.match(inst.getMaster().getName())) - len(plain)
    scan = [inst for inst in storage if SCAN.match(inst.getMaster().getName())]
    report("scan flops", not plain and bool(scan),
           f"{len(plain)} flops without scan, e.g. {plain[:3]}" if plain else f"{len(scan)} scan flops, {kept} reset synchronizer flops kept")

    inputs = [bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), "scan_in*")]
    if not any(bterm.getNet() is not None and bterm.getNet().getITerms() for bterm in inputs):
        report("scan chains", None, "not stitched yet (the scan inputs drive nothing), so chains are not judged")
        return

    expected = dict(entry.split(":") for entry in settings.get("SCAN_CHAINS", "").split())
    first_stage = settings.get("SYNC_FIRST_STAGE", "").split()
    micron = block.getDbUnitsPerMicron()
    counts, faults, visited, detours = {}, [], set(), []
    through = 0
    for bterm in inputs:
        if bterm.getNet() is None:
            faults.append(f"{bterm.getName()} is not connected")
            continue
        if enters_partition(bterm.getNet()):
            through += 1
            continue
        link, chain = next_link(bterm.getNet()), []
        while isinstance(link, odb.dbInst) and link.getName() not in visited:
            visited.add(link.getName())
            chain.append(link)
            qn = link.findITerm("QN").getNet()
            link = next_link(qn) if qn is not None else None
        if not isinstance(link, odb.dbBTerm):
            faults.append(f"chain from {bterm.getName()} does not reach a scan output")
            continue
        clocks = {clock_port(inst) for inst in chain}
        if len(clocks) != 1:
            faults.append(f"chain from {bterm.getName()} mixes clocks {sorted(map(str, clocks))}")
            continue
        clock = clocks.pop()
        counts[clock] = counts.get(clock, 0) + 1
        points = [(inst.getLocation()[0] / micron, inst.getLocation()[1] / micron) for inst in chain]
        length, reference = hop_length(points), serpentine_length(points)
        detours.append((length / max(reference, 1.0), bterm.getName(), length, reference))
        if chain and any(fnmatch.fnmatchcase(chain[-1].getName(), pattern) for pattern in first_stage):
            faults.append(f"chain from {bterm.getName()} ends on synchronizer stage {chain[-1].getName()}")
    missed = len(scan) - len(visited)
    if missed:
        faults.append(f"{missed} scan flops are on no chain")
    for clock, count in expected.items():
        if counts.get(clock, 0) != int(count):
            faults.append(f"{counts.get(clock, 0)} chains on {clock}, {count} expected")
    report("scan chains", not faults, "; ".join(faults[:5]) if faults else
           ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items())) + " chains"
           + (f", {through} more through partitions, not judged here" if through else ""))

    if not detours:
        report("scan order", False, "no chain could be measured")
        return
    ratio, name, length, reference = max(detours)
    detail = (f"chain from {name} runs {length:,.0f} um against {reference:,.0f} um for a serpentine "
              f"over {SCAN_COLUMN:g} um columns ({ratio:.2f} times, limit {SCAN_DETOUR:g})")
    report("scan order", ratio <= SCAN_DETOUR, detail)


def check_routing(block, settings, tech, level):
    wanted = ROUTING_LAYERS[level]
    setting = settings.get("MAX_ROUTING_LAYER")
    top = tech.findLayer(wanted).getRoutingLevel()
    high = sorted({box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top})
    faults = []
    if setting != wanted:
        faults.append(f"MAX_ROUTING_LAYER is {setting}, the specification's is {wanted}")
    if high:
        faults.append(f"signal pins on {', '.join(high)}")
    report("routing", not faults, "; ".join(faults) if faults else f"signals on {settings.get('MIN_ROUTING_LAYER')} to {wanted}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    if len(arguments) not in (2, 3) or arguments[2:] not in ([], ["scan"]):
        print("usage: check_floorplan.py LEVEL DATABASE [scan]")
        return 2
    level, path = arguments[:2]
    scan_only = arguments[2:] == ["scan"]
    if level not in ROUTING_LAYERS:
        print(f"FAIL level       {level} is no level of this design")
        return 1
    settings_path = Path("flow") / level / "config.mk"
    for needed in (settings_path, Path(path)):
        if not needed.is_file():
            print(f"FAIL input       {needed} is missing")
            print(f"FLOORPLAN FAIL {level}")
            return 1
    settings = read_settings(settings_path)

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        print(f"FAIL input       {path} holds no design")
        print(f"FLOORPLAN FAIL {level}")
        return 1
    micron = block.getDbUnitsPerMicron()

    if scan_only:
        check_scan(block, settings)
    else:
        check_utilization(block, settings)
        check_keepouts(block, settings, micron)
        check_pins(block, settings, micron)
        check_macros(block)
        check_scan(block, settings)
        check_routing(block, settings, database.getTech(), level)

    passed = False not in results
    print(f"FLOORPLAN {'PASS' if passed else 'FAIL'} {level}: {results.count(True)} passed, "
          f"{results.count(False)} failed, {results.count(None)} not applicable")
    return 0 if passed else 1


try:
    status = main(sys.argv[1:])
except Exception as error:
    print(f"FAIL error       {type(error).__name__}: {error}")
    print("FLOORPLAN FAIL")
    status = 1
sys.exit(status)

# ============================================================================
# damage.py : spoil a placed database for the floorplan checker
# ============================================================================

# Run as: openroad -no_init -python -exit damage.py KIND INPUT OUTPUT
# KIND is pin (a lane pin moved to the north edge), corridor (the corridor's
# M6 blockage removed), cell (a placed cell moved into the corridor) or
# scan_rows (each chain of a stitched database restitched row by row, by
# signed height first and 10 um column second).

import sys

import odb

kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

if kind == "pin":
    bterm = block.findBTerm("lane0_valid")
    box = bterm.getBPins()[0].getBoxes()[0]
    shift = die.yMax() - box.yMax()
    layer = box.getTechLayer()
    low_x, low_y, high_x, high_y = box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift
    odb.dbBPin.destroy(bterm.getBPins()[0])
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, low_x, low_y, high_x, high_y)
    pin.setPlacementStatus("PLACED")
elif kind == "corridor":
    for obstruction in list(block.getObstructions()):
        if obstruction.getBBox().getTechLayer().getName() == "M6":
            odb.dbObstruction.destroy(obstruction)
elif kind == "cell":
    inst = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
    x, _ = inst.getLocation()
    inst.setLocation(x, die.yMax() - 2 * inst.getMaster().getHeight())
elif kind == "scan_rows":
    micron = block.getDbUnitsPerMicron()

    def chain_flop(net):
        return next((iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"), None)

    def row_key(inst):
        x, y = inst.getLocation()
        column = int(x / (10 * micron))
        return (-y if column % 2 else y, column)

    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        for _ in range(4):
            loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
            if chain_flop(net) is not None or len(loads) != 1 or loads[0].getMaster().isBlock():
                break
            net = next(iterm for iterm in loads[0].getITerms() if iterm.isOutputSignal()).getNet()
        if chain_flop(net) is None:
            continue
        head, flops, seen = net, [], set()
        flop = chain_flop(net)
        while flop is not None and flop.getName() not in seen:
            seen.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            flop = chain_flop(net) if net is not None else None
        def drives_scan_out(iterm):
            outputs = [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
            return any(net is not None and any(port.getName().startswith("scan_out") for port in net.getBTerms())
                       for net in outputs)

        tail_net = flops[-1].findITerm("QN").getNet()
        tail_loads = [iterm for iterm in tail_net.getITerms() if iterm.isInputSignal() and drives_scan_out(iterm)]
        tail_bterms = [port for port in tail_net.getBTerms() if port.getName().startswith("scan_out")]
        order = sorted(flops, key=row_key)
        previous = head
        for flop in order:
            flop.findITerm("SI").disconnect()
            flop.findITerm("SI").connect(previous)
            previous = flop.findITerm("QN").getNet()
        for iterm in tail_loads:
            iterm.disconnect()
            iterm.connect(previous)
        for tail in tail_bterms:
            tail.disconnect()
            tail.connect(previous)
else:
    sys.exit(f"unknown damage {kind}")

odb.write_db(database, target)

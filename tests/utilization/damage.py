# ============================================================================
# damage.py : damaged copies of a placed database
# ============================================================================

# Run as: openroad -no_init -python -exit damage.py KIND INPUT OUTPUT

import sys

import odb

kind, source, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith("TAPCELL")]

# RVT cells swapped to their SLVT twins until the share passes a third
if kind == "slvt":
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if not name.endswith("_ASAP7_75t_R"):
            continue
        twin = database.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
        if swapped >= len(cells) // 5:
            break

# A quarter of the cells removed, which leaves the core too large
elif kind == "sparse":
    for inst in cells[::4]:
        odb.dbInst_destroy(inst)

# One cell taken off its row
elif kind == "unplaced":
    cells[0].setPlacementStatus("UNPLACED")

else:
    sys.exit(f"unknown damage {kind}")

odb.write_db(database, target)

# ============================================================================
# slvt_swap.py  Copy of a database with RVT cells made SLVT
# ============================================================================
#
#   openroad -python -exit tests/cases/slvt_swap.py --odb IN --out OUT [--share 36]
#
# check_vt.py must fail on the copy: RVT logic cells are swapped for their
# SLVT twins until SLVT holds the given share of the cells.

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--share", type=float, default=36.0)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
if odb.read_db(db, arguments.odb) is None:
    print(f"slvt_swap: cannot read {arguments.odb}")
    sys.exit(1)
block = db.getChip().getBlock()

logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock()
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
wanted = int(len(logic) * arguments.share / 100.0) + 1

swapped = 0
for inst in logic:
    if slvt >= wanted:
        break
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_R"):
        continue
    twin = db.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        slvt += 1
        swapped += 1

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
odb.write_db(db, arguments.out)
if not os.path.isfile(arguments.out):
    print(f"slvt_swap: could not write {arguments.out}")
    sys.exit(1)
print(f"slvt_swap: {swapped} cells swapped, SLVT {100.0 * slvt / len(logic):.1f}% of "
      f"{len(logic)}, written to {arguments.out}")

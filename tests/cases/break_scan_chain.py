# ============================================================================
# break_scan_chain.py  Copy of a database with one chain broken
# ============================================================================
#
#   openroad -python -exit tests/cases/break_scan_chain.py --odb IN --out OUT
#     --mode enable|data|gate [--chain N] [--stage K]
#
# check_scan_shift.py must fail on every copy. In enable mode the K-th flop
# of the chain has its SE tied low, so the chain still traces but the flop
# captures D in shift. In data mode its SI is tied back to its own QN, as
# before stitching. In gate mode the clock gate of that flop, or else the
# first clock gate found, has its SE tied low.

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--mode", choices=("enable", "data", "gate"), required=True)
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--stage", type=int, default=400)
arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

db = odb.dbDatabase.create()
if odb.read_db(db, arguments.odb) is None:
    print(f"break_scan_chain: cannot read {arguments.odb}")
    sys.exit(1)
block = db.getChip().getBlock()


def next_flop(net, depth=0):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SI" and inst.getMaster().getName().startswith("SDFH"):
            return inst
        if pin == "A" and depth < 16 and inst.getMaster().getName().startswith(("BUF", "INV")):
            following = inst.findITerm("Y").getNet()
            if following is not None:
                found = next_flop(following, depth + 1)
                if found is not None:
                    return found
    return None


def clock_gate(flop):
    net = flop.findITerm("CLK").getNet()
    for iterm in net.getITerms() if net is not None else []:
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("ICG"):
            return iterm.getInst()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            return inst
    return None


def tie_low(iterm):
    tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_R"), "scan_break_tie")
    tied = odb.dbNet_create(block, "scan_break_low")
    tie.findITerm("L").connect(tied)
    iterm.disconnect()
    iterm.connect(tied)


# Walk the chain to the chosen stage
net = block.findBTerm(f"scan_in[{arguments.chain}]").getNet()
flop = None
for stage in range(arguments.stage):
    flop = next_flop(net)
    if flop is None:
        print(f"break_scan_chain: chain {arguments.chain} ends before stage {stage + 1}")
        sys.exit(1)
    net = flop.findITerm("QN").getNet()

target = flop
if arguments.mode == "enable":
    tie_low(flop.findITerm("SE"))
elif arguments.mode == "gate":
    target = clock_gate(flop)
    if target is None:
        print("break_scan_chain: no clock gate found")
        sys.exit(1)
    tie_low(target.findITerm("SE"))
else:
    scan_input = flop.findITerm("SI")
    scan_input.disconnect()
    scan_input.connect(flop.findITerm("QN").getNet())

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
odb.write_db(db, arguments.out)
if not os.path.isfile(arguments.out):
    print(f"break_scan_chain: could not write {arguments.out}")
    sys.exit(1)
print(f"break_scan_chain: {arguments.mode} broken at {target.getName()} (stage {arguments.stage} "
      f"of chain {arguments.chain}), written to {arguments.out}")

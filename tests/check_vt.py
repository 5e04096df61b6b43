# ============================================================================
# check_vt.py  SLVT share of the standard cells
# ============================================================================
#
#   openroad -python -exit -no_splash tests/check_vt.py --odb 6_final.odb

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    print("check_vt: FAIL, needs openroad -python (no odb module)")
    sys.exit(1)

SLVT_LIMIT = 35.0
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
            "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
            "ENDCAP_BOTTOMRIGHT")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    if not os.path.isfile(arguments.odb):
        print(f"check_vt: FAIL, no database {arguments.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.odb)
    if db is None or db.getChip() is None:
        print(f"check_vt: FAIL, cannot read {arguments.odb}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Logic cells by flavor. Fillers, decaps and taps hold no logic and would
    # dilute the share, so they are left out, as are the macros.
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    areas = {flavor: 0.0 for flavor in FLAVORS.values()}
    unknown = []
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            skipped += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match is None:
            unknown.append(f"{inst.getName()} ({master.getName()})")
            continue
        flavor = FLAVORS[match.group(1)]
        counts[flavor] += 1
        areas[flavor] += master.getWidth() * master.getHeight() / dbu / dbu

    total = sum(counts.values())
    failures = []
    if unknown:
        failures.append(f"{len(unknown)} cells of no known flavor, e.g. {', '.join(unknown[:3])}")
    if total == 0:
        failures.append("no standard cells found")
        share = float("nan")
    else:
        share = 100.0 * counts["SLVT"] / total
        area_total = sum(areas.values())
        listed = ", ".join(f"{flavor} {counts[flavor]} ({100.0 * counts[flavor] / total:.1f}%)"
                           for flavor in ("LVT", "RVT", "SLVT"))
        print(f"check_vt: {total} logic cells, {skipped} physical cells and macros left out")
        print(f"check_vt: {listed}")
        print(f"check_vt: SLVT area {areas['SLVT']:.1f} of {area_total:.1f} um2 "
              f"({100.0 * areas['SLVT'] / area_total:.1f}%)")
        if not share <= SLVT_LIMIT:
            failures.append(f"SLVT share {share:.2f}% of cells, limit {SLVT_LIMIT:.0f}%")

    for message in failures:
        print(f"FAIL: {message}")
    state = "FAIL" if failures else "PASS"
    print(f"check_vt: {state}, SLVT {share:.2f}% of {total} cells (limit {SLVT_LIMIT:.0f}%)")
    sys.exit(1 if failures else 0)


main()

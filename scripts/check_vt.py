"""Utilization and SLVT share of a pab database (run with openroad -python)."""

import argparse
import os

import odb

# Fill and taps carry no logic, so they count in neither the instances nor the SLVT share.
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of the logic instances")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        print(f"FAIL no database {arguments.database}", flush=True)
        os._exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()

    counts = {"logic": 0, "slvt": 0, "lvt": 0, "other": 0, "physical": 0, "macros": 0}
    area = {"logic": 0, "physical": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            counts["macros"] += 1
            area["macros"] += size
        elif name.startswith(PHYSICAL):
            counts["physical"] += 1
            area["physical"] += size
        else:
            counts["logic"] += 1
            area["logic"] += size
            flavor = "slvt" if name.endswith("_SL") else "lvt" if name.endswith("_L") else "other"
            counts[flavor] += 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    dbu = block.getDbUnitsPerMicron()
    taps = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight()
        for inst in block.getInsts()
        if inst.getMaster().getName().startswith("TAPCELL")
    )
    utilization = 100.0 * (area["logic"] + taps + area["macros"]) / core_area
    share = 100.0 * counts["slvt"] / counts["logic"] if counts["logic"] else 100.0

    print(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")
    print(f"logic instances {counts['logic']} ({area['logic'] / dbu / dbu:.1f} um2), macros {counts['macros']}, "
          f"fill and taps {counts['physical']}")
    print(f"LVT {counts['lvt']}, SLVT {counts['slvt']}, other {counts['other']}")
    print(f"utilization {utilization:.1f}% (cells, taps and macros over the core)")
    failed = False
    if counts["logic"] == 0:
        print("FAIL no logic instances")
        failed = True
    if counts["other"]:
        print(f"FAIL {counts['other']} instances of neither LVT nor SLVT")
        failed = True
    verdict = "ok  " if share <= arguments.max_slvt else "FAIL"
    failed |= share > arguments.max_slvt
    print(f"{verdict} SLVT share {share:.1f}% of the logic instances, at most {arguments.max_slvt:g}%", flush=True)
    if failed:
        # openroad -python turns sys.exit into a traceback, so the exit status is set directly
        os._exit(1)


if __name__ == "__main__":
    main()

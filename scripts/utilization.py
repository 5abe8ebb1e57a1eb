import argparse
import sys

import odb


def l_utilization(block):
    # Cells, taps and macros over the L, in percent, with the areas in um2
    scale = block.getDbUnitsPerMicron()
    die = [(p.x() / scale, p.y() / scale) for p in block.getDieAreaPolygon().getPoints()]
    side = max(x for x, _ in die)
    l_area = 0.75 * side * side
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    return 100.0 * (cells + macros) / l_area, cells, macros, l_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=4.0)
    parser.add_argument("--faults", help="Python file whose apply(block) changes the database first")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.faults:
        faults = {}
        exec(open(args.faults).read(), faults)
        faults["apply"](block)

    percent, cells, macros, l_area = l_utilization(block)
    ok = abs(percent - args.target) <= args.tolerance
    print(f"{'PASS' if ok else 'FAIL'} utilization: {percent:.1f}% over the L of {l_area:.0f} um2 "
          f"({cells:.0f} um2 cells and taps, {macros:.0f} um2 macros), target {args.target:.0f}% "
          f"within {args.tolerance:.0f} points")
    print(f"utilization: {int(ok)} passed, {int(not ok)} failed")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

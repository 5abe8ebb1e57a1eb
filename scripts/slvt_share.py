import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    return FLAVOURS.get(match.group(1), "unknown")


def masters_from_db(path, faults):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if faults:
        namespace = {}
        exec(open(faults).read(), namespace)
        namespace["apply"](block)
    return [inst.getMaster().getName() for inst in block.getInsts() if not inst.getMaster().isBlock()]


def masters_from_netlist(path):
    # A flat netlist with one cell instance per statement, as Yosys and OpenROAD write it
    masters = []
    modules = 0
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
        if not match or match.group(1) in KEYWORDS:
            modules += line.lstrip().startswith("module ")
            continue
        masters.append(match.group(1))
    if modules != 1:
        raise SystemExit(f"FAIL slvt share: {path} holds {modules} modules, and only a flat netlist is counted")
    return [m for m in masters if not re.match(r"fake(ram|regfile)", m)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="OpenROAD database (.odb) or flat Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--faults", help="Python file whose apply(block) changes the database first")
    args = parser.parse_args()

    if args.design.endswith(".odb"):
        masters = masters_from_db(args.design, args.faults)
    else:
        masters = masters_from_netlist(args.design)

    # TALLY
    counts = collections.Counter()
    physical = 0
    strangers = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            physical += 1
            continue
        kind = flavour(master)
        if kind is None or kind == "unknown":
            strangers[master] += 1
        else:
            counts[kind] += 1

    # VERDICT
    total = sum(counts.values())
    breakdown = ", ".join(f"{kind} {counts[kind]}" for kind in ("LVT", "RVT", "SLVT", "SRAM"))
    print(f"cells of {args.design}: {total} ({breakdown}), {physical} taps, fillers and decaps left out")
    if strangers:
        listed = ", ".join(f"{name} {count}" for name, count in strangers.most_common(5))
        print(f"FAIL slvt share: {sum(strangers.values())} cells of no known flavour ({listed})")
        sys.exit(1)
    if total == 0:
        print("FAIL slvt share: no standard cells found")
        sys.exit(1)
    share = 100.0 * counts["SLVT"] / total
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} slvt share: {share:.1f}% of {total} cells, limit {args.limit:.0f}%")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

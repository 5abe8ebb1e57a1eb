import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import l_utilization  # noqa: E402

SRAM_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 4.0
TOP_LAYER = "M7"
BOTTOM_LAYER = "M2"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def config_values(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def bus_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def scan_source(iterm):
    # The instance or port that drives a scan input, looking through repair buffers
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|HB)", inst.getMaster().getName()):
            return inst.getName()
        iterm = inst.findITerm("A")
    return None


def next_in_chain(net):
    # The scan flop whose SI this net reaches through repair buffers, or the scan_out port
    found = []
    nets = [net]
    while nets:
        current = nets.pop()
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif re.match(r"(BUF|HB)", master):
                nets.append(inst.findITerm("Y").getNet())
    return found


def check_chains(block, scan, checks):
    chains = []
    faults = []
    seen = set()
    for index in range(16):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        chain = []
        while net is not None:
            found = next_in_chain(net)
            if len(found) != 1:
                faults.append(f"chain {index} branches or breaks after {len(chain)} flops")
                break
            if isinstance(found[0], str):
                if found[0] != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {found[0]}")
                break
            inst = found[0]
            if inst.getName() in seen:
                faults.append(f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            chain.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    missing = len(scan) - len(seen)
    for index, chain in enumerate(chains):
        if chain and re.search(r"\.u_sync_\w+\.stage_1", chain[-1]):
            faults.append(f"chain {index} ends on a synchronizer's first stage")
        for position, name in enumerate(chain):
            first = re.match(r"(.*\.u_sync_\w+)\.stage_1(.*)$", name)
            seconds = (f"{first.group(1)}.stage_2{first.group(2)}", f"{first.group(1)}.data_out{first.group(2)}") \
                if first else ()
            if first and (position + 1 == len(chain) or chain[position + 1] not in seconds):
                faults.append(f"{name} is not followed by its second stage")
    balanced = lengths and max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths))
    checks.expect("chains", not faults and not missing and balanced,
                  f"16 chains of {min(lengths)} to {max(lengths)} flops, {missing} scan flops on no chain, "
                  f"{len(faults)} faults {faults[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("config")
    parser.add_argument("--faults", help="Python file whose apply(block) damages the database first")
    parser.add_argument("--target", type=float, default=UTILIZATION_TARGET)
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.faults:
        faults = {}
        exec(open(args.faults).read(), faults)
        faults["apply"](block)
    checks = Checks()
    run(block, config_values(args.config), args, checks)
    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


def run(block, config, args, checks):
    die = [(um(block, p.x()), um(block, p.y())) for p in block.getDieAreaPolygon().getPoints()]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    side = xs[-1]
    half = side / 2

    # OUTLINE
    # The L is the polygon die, or the square fallback with the north-east quadrant blocked.
    corners = set(die)
    polygon = len(corners) == 6 and (half, half) in corners and (side, half) in corners and (half, side) in corners
    blocked = any(
        box_um(block, b.getBBox()) == (half, half, side, side) and not b.isSoft() for b in block.getBlockages())
    checks.expect("outline", polygon or blocked,
                  f"{'six-vertex L polygon' if polygon else 'square with blocked quadrant' if blocked else 'neither L polygon nor blocked square'}, side {side:.2f} um")

    def in_notch(box, margin=0.0):
        return box[2] > half + margin and box[3] > half + margin

    # UTILIZATION OVER THE L
    utilization, cell_area, macro_area, l_area = l_utilization(block)
    checks.expect("utilization", abs(utilization - args.target) <= args.tolerance,
                  f"{utilization:.1f}% over the L ({cell_area:.0f} um2 cells and taps, {macro_area:.0f} um2 macros, "
                  f"{l_area:.0f} um2 L), target {args.target:.0f}% within {args.tolerance:.0f} points")

    # KEEP-OUTS
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_boxes = [box_um(block, inst.getBBox()) for inst in macros]
    in_quadrant = []
    on_macro = []
    unaligned = 0
    rows = block.getRows()
    site_width = rows[0].getSite().getWidth()
    row_height = rows[0].getSite().getHeight()
    row_x, row_y = rows[0].getOrigin()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        if in_notch(box, 0.001):
            in_quadrant.append(inst.getName())
        if any(overlaps(box, m, -0.001) for m in macro_boxes):
            on_macro.append(inst.getName())
        x, y = inst.getLocation()
        if (x - row_x) % site_width or (y - row_y) % row_height:
            unaligned += 1
    checks.expect("keep-out notch", not in_quadrant,
                  f"{len(in_quadrant)} cells in the scheduler's quadrant {in_quadrant[:3]}")
    # Rows stop 1.08 um short of every macro, so legalization keeps cells off them. Before
    # legalization cells may still overlap a macro, and only the rows are judged.
    row_hits = [row.getName() for row in rows
                if any(overlaps(box_um(block, row.getBBox()), m, 1.0) for m in macro_boxes)]
    if unaligned:
        checks.expect("keep-out macros", not row_hits,
                      f"{len(row_hits)} rows within 1 um of a macro; cells not yet legalized ({unaligned} off the rows)")
    else:
        checks.expect("keep-out macros", not row_hits and not on_macro,
                      f"{len(row_hits)} rows within 1 um of a macro, {len(on_macro)} cells on a macro {on_macro[:3]}")
    stray = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                box = box_um(block, odb.Rect(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
                if in_notch(box, 0.001):
                    stray.append(net.getName())
    checks.expect("keep-out grid", not stray, f"{len(stray)} supply shapes in the scheduler's quadrant")

    # PIN SIDES
    slice_width = side / 4
    wrong = []
    order = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = box_um(block, pins[0].getBBox())
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        base, index = bus_index(name)
        channel = None
        if base == "phy_wdata":
            channel = index // 256
            order.setdefault(channel, []).append((index, x))
        elif base in ("phy_wvalid", "sb_valid", "sb_eye"):
            channel = index
        elif base == "phy_edc":
            channel = index // 16
        elif base == "sb_dq":
            channel = index // 3
        elif base == "sb_delay":
            channel = index // 5
        elif base == "sb_vref":
            channel = index // 4
        if channel is not None:
            ok = box[1] < 0.001 and channel * slice_width <= x <= (channel + 1) * slice_width and layer == "M5"
            where = f"south slice {channel}"
        elif name in ("ck_f", "sb_clk"):
            ok = box[1] < 0.001 and abs(x - half) <= 5.0 and layer == "M5"
            where = "south centre"
        elif base in ("cmd_clk", "cmd_valid", "cmd_op"):
            ok = (abs(box[2] - half) < 0.001 and y >= half and layer == "M4") or \
                 (abs(box[3] - half) < 0.001 and x >= half and layer == "M5")
            where = "notch edges"
        else:
            ok = box[0] < 0.001 and layer == "M4"
            where = "west edge"
        if not ok:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) on {layer}, wanted {where}")
    checks.expect("pin sides", not wrong, f"{len(wrong)} ports off their edge {wrong[:3]}")
    unordered = [c for c, bits in order.items() if [i for i, _ in sorted(bits, key=lambda b: b[1])] != sorted(i for i, _ in bits)]
    checks.expect("pin order", len(order) == 4 and not unordered,
                  f"phy_wdata in DQ order along the south edge in {len(order) - len(unordered)} of 4 slices")

    # MACROS
    bad = []
    for inst, box in zip(macros, macro_boxes):
        name = inst.getName().replace("\\", "")
        orient = inst.getOrient()
        master = inst.getMaster().getName()
        if orient not in SRAM_ORIENTATIONS:
            bad.append(f"{name} {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad.append(f"{name} status {inst.getPlacementStatus()}")
        if in_notch(box, 0.001) or box[0] < 0 or box[1] < 0 or box[2] > side or box[3] > side:
            bad.append(f"{name} outside the L")
        bank = re.search(r"g_bank\[(\d+)\]", name)
        if master == "fakeram7_64x256":
            c = int(bank.group(1))
            centre = (c + 0.5) * slice_width
            # The pin wall (west for R0, east for MY) stands at the slice centre, the body away from it
            facing = (abs(box[0] - centre) <= 5 and box[2] > centre) if orient == "R0" else \
                (abs(box[2] - centre) <= 5 and box[0] < centre) if orient == "MY" else False
            if not (c * slice_width <= box[0] and box[2] <= (c + 1) * slice_width and 15 <= box[1] <= 30 and facing):
                bad.append(f"{name} not in slice {c} 15 to 30 um up with pins to the slice centre")
        elif master == "fakeram_256x128":
            k = int(bank.group(1))
            wanted = "MY" if k % 2 == 0 else "R0"
            if orient != wanted or box[2] > half:
                bad.append(f"{name} {orient} at x {box[0]:.1f}, wanted {wanted} in the west arm")
        elif master == "fakeregfile_64x64":
            if abs((box[0] + box[2]) / 2 - half) > 20 or box[1] > 40:
                bad.append(f"{name} not at the centre of the south arm")
    for i in range(len(macros)):
        for j in range(i + 1, len(macros)):
            if overlaps(macro_boxes[i], macro_boxes[j], -0.001):
                bad.append(f"{macros[i].getName()} overlaps {macros[j].getName()}")
    eye = {int(re.search(r"g_bank\\?\[(\d+)", m.getName()).group(1)): b
           for m, b in zip(macros, macro_boxes) if m.getMaster().getName() == "fakeram_256x128"}
    for c in range(4):
        if c * 2 + 1 in eye and not eye[2 * c][2] < eye[2 * c + 1][0]:
            bad.append(f"eye SRAMs of channel {c} do not face each other")
    if len(eye) == 8 and not min(eye[k][1] for k in range(4)) > max(eye[k][3] for k in range(4, 8)) - 0.001:
        bad.append("eye row A (channels 0 and 1) is not above row B")
    checks.expect("macros", len(macros) == 13 and not bad, f"{len(macros)} macros, {len(bad)} faults {bad[:3]}")

    # SCAN
    plain = []
    scan = []
    self_looped = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan.append(inst)
            if scan_source(inst.findITerm("SI")) == inst.getName():
                self_looped += 1
        elif master.startswith("DFFHQN") and "u_clock_divider" not in inst.getName():
            plain.append(inst.getName())
    checks.expect("scan flops", scan and not plain,
                  f"{len(scan)} SDFH, {len(plain)} plain flops outside the divider {plain[:3]}")
    if self_looped == len(scan):
        print(f"NOTE chains: not stitched yet, every SI takes its own QN ({self_looped} flops); chain order not checked")
    else:
        check_chains(block, scan, checks)

    # ROUTING LAYERS
    top = config.get("MAX_ROUTING_LAYER")
    bottom = config.get("MIN_ROUTING_LAYER")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires() if net.isSpecial() else []:
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getName() in ("M8", "M9", "Pad"):
                    high.add(layer.getName())
    checks.expect("routing layers", top == TOP_LAYER and bottom == BOTTOM_LAYER and not high,
                  f"signals {bottom} to {top}, supply shapes above M7: {sorted(high) or 'none'}")


if __name__ == "__main__":
    main()

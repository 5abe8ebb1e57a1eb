# Bad input for scripts/check_floorplan.py: one fault of each kind that it must catch.
import odb


def apply(block):
    scale = block.getDbUnitsPerMicron()

    # A data pin moved to the west edge
    pin = block.findBTerm("phy_wdata[0]").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBox_destroy(box)
    odb.dbBox_create(pin, layer, 0, 50 * scale, int(0.24 * scale), 50 * scale + 24)

    # A pattern SRAM turned on its side
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeram7_64x256":
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R90")
            break

    # A tap cell in the scheduler's quadrant
    master = block.getDataBase().findMaster("TAPCELL_ASAP7_75t_L")
    stray = odb.dbInst_create(block, master, "stray_tap")
    side = max(p.x() for p in block.getDieAreaPolygon().getPoints())
    stray.setLocation(int(0.75 * side), int(0.75 * side))
    stray.setPlacementStatus("PLACED")

    # A cell moved onto the latency buffer, on the row grid
    row = block.getRows()[0]
    row_x, row_y = row.getOrigin()
    site_width = row.getSite().getWidth()
    row_height = row.getSite().getHeight()
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_64x64":
            macro = inst.getBBox()
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("NAND2"):
            x = row_x + ((macro.xMin() + macro.xMax()) // 2 - row_x) // site_width * site_width
            y = row_y + ((macro.yMin() + macro.yMax()) // 2 - row_y) // row_height * row_height
            inst.setLocation(x, y)
            break

    # A plain flop left among the scan flops
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFHx1"):
            name = inst.getName()
            nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
            odb.dbInst_destroy(inst)
            plain = odb.dbInst_create(block, block.getDataBase().findMaster("DFFHQNx1_ASAP7_75t_L"), name)
            for pin, net in nets.items():
                if net is not None:
                    plain.findITerm(pin).connect(net)
            break

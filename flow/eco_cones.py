"""Writes the edits that give the routed database the fan-in cones of the changed registers."""
import argparse
import re
import sys

import odb


def register_key(name):
    # u_apb_regs.snapshot_request_f$_SDFFE_PP0N_ and the ECO's ...$_DFF_P_ are one register
    return name.replace("\\", "").split("$")[0]


def is_register(inst):
    return inst.getMaster().isSequential() and re.match(r"(DFF|SDF)", inst.getMaster().getName())


def is_leaf(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock() or master.getType() != "CORE"


def flops_by_key(block):
    flops = {}
    for inst in block.getInsts():
        if is_register(inst):
            flops.setdefault(register_key(inst.getName()), []).append(inst)
    return flops


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def tcl_list(items):
    return "{" + " ".join(items) + "}"


class Cones:
    def __init__(self, eco_block, routed_block):
        self.eco_block = eco_block
        self.routed_block = routed_block
        self.routed_flops = flops_by_key(routed_block)
        self.tokens = {}
        self.cells = {}
        self.new_nets = 0

    def leaf_net(self, net):
        # the routed database's net for a register output, port or macro pin of the ECO netlist
        source = driver_of(net)
        if source is None:
            sys.exit(f"{net.getName()} has no driver in the ECO netlist")
        if isinstance(source, odb.dbBTerm):
            bterm = self.routed_block.findBTerm(source.getName())
            if bterm is None or bterm.getNet() is None:
                sys.exit(f"port {source.getName()} is missing in the routed database")
            routed = bterm.getNet()
            loads = [iterm for iterm in routed.getITerms() if iterm.isInputSignal()]
            if len(loads) == 1 and loads[0].getInst().getName().startswith("input"):
                routed = loads[0].getInst().findITerm("Y").getNet()
            return routed.getName()
        inst = source.getInst()
        if is_register(inst):
            matches = self.routed_flops.get(register_key(inst.getName()), [])
            if len(matches) != 1:
                sys.exit(f"register {register_key(inst.getName())} has {len(matches)} flops in the routed database")
            routed_inst = matches[0]
        else:
            routed_inst = self.routed_block.findInst(inst.getName())
            if routed_inst is None:
                sys.exit(f"{inst.getName()} is missing in the routed database")
        routed_pin = routed_inst.findITerm(source.getMTerm().getName())
        if routed_pin is None or routed_pin.getNet() is None:
            sys.exit(f"{routed_inst.getName()}/{source.getMTerm().getName()} drives no net in the routed database")
        return self.nearest(routed_pin.getNet()).getName()

    def nearest(self, net):
        # A leaf that the routed database buffers, such as rst_f, is taken from the buffer output
        # nearest the changed register, not from the root of its tree.
        best = (self.distance(driver_of(net)), net.getName(), net)
        todo = [net]
        while todo:
            for iterm in todo.pop().getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and is_buffer(inst):
                    output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
                    if output is not None:
                        best = min(best, (self.distance(output and driver_of(output)), output.getName(), output))
                        todo.append(output)
        return best[2]

    def distance(self, iterm):
        found, x, y = iterm.getAvgXY()
        return abs(x - self.target[0]) + abs(y - self.target[1])

    def token(self, net):
        # existing:NAME for a net of the routed database, new:N for a net of the copied cone
        name = net.getName()
        if name in self.tokens:
            return self.tokens[name]
        source = driver_of(net)
        if isinstance(source, odb.dbITerm) and is_buffer(source.getInst()):
            # buffers of the ECO netlist are left out: the routed database has its own
            self.tokens[name] = self.token(source.getInst().findITerm("A").getNet())
            return self.tokens[name]
        if isinstance(source, odb.dbITerm) and not is_leaf(source.getInst()):
            self.new_nets += 1
            self.tokens[name] = f"new:{self.new_nets}"
            self.copy(source.getInst())
        else:
            self.tokens[name] = f"existing:{self.leaf_net(net)}"
        return self.tokens[name]

    def copy(self, inst):
        if inst.getName() in self.cells:
            return
        self.cells[inst.getName()] = None
        pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            pins += [iterm.getMTerm().getName(), self.token(iterm.getNet())]
        self.cells[inst.getName()] = (inst.getMaster().getName(), pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_odb", help="the ECO netlist's database, before scan")
    parser.add_argument("routed_odb")
    parser.add_argument("registers", help="changed registers, one a line")
    parser.add_argument("output", help="Tcl file of edits")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    eco_db = odb.dbDatabase.create()
    odb.read_db(eco_db, args.eco_odb)
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, args.routed_odb)
    cones = Cones(eco_db.getChip().getBlock(), routed_db.getChip().getBlock())
    eco_flops = flops_by_key(cones.eco_block)

    registers = []
    for line in open(args.registers):
        wanted = line.strip()
        if not wanted:
            continue
        keys = [key for key in eco_flops if key == wanted or re.fullmatch(re.escape(wanted) + r"\[\d+\]", key)]
        if not keys:
            sys.exit(f"register {wanted} has no flop in the ECO netlist")
        for key in sorted(keys):
            routed = cones.routed_flops.get(key, [])
            if len(routed) != 1 or len(eco_flops[key]) != 1:
                sys.exit(f"register {key}: {len(eco_flops[key])} flops in the ECO netlist, {len(routed)} routed")
            data = eco_flops[key][0].findITerm("D").getNet()
            cones.target = routed[0].getLocation()
            registers.append((routed[0].getName(), cones.token(data)))

    with open(args.output, "w") as out:
        out.write("set eco_registers {\n")
        for flop, root in registers:
            out.write(f"  {tcl_list(['{' + flop + '}', 'D', root])}\n")
        out.write("}\nset eco_cells {\n")
        for index, (name, (master, pins)) in enumerate(sorted(cones.cells.items()), 1):
            pins = " ".join("{" + pin + "}" for pin in pins)
            out.write(f"  {{{args.prefix}_cell_{index} {master} {{{pins}}}}}\n")
        out.write(f"}}\nset eco_new_nets {cones.new_nets}\n")
    print(f"{len(registers)} flops, {len(cones.cells)} cells and {cones.new_nets} nets to copy")


main()

import argparse
import collections
import glob
import gzip
import itertools
import os
import re
import sys

import odb

# Where the asynchronous assertion of a reset can meet a running clock, the synchronizer must be
# followed by one flop of that clock before any logic sees it. No register input, macro pin,
# clock gate enable or output port may be reached from rst_n or apb_presetn without passing such
# a flop.
RESET_PORTS = ("rst_n", "apb_presetn")
FUNCTION_MODE = {"test_mode": 0, "scan_en": 0}
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}


def fail(message):
    print(f"FAIL reset retime: {message}")
    sys.exit(1)


# LIBERTY
# The kit's SS files for the flavours in use, read only for what classifies a cell: pin
# directions and functions, ff and latch groups, and the clock gate attributes.
CELL = re.compile(r"\n[ \t]*cell\s*\(\s*\"?(\w+)")
ITEM = re.compile(
    r"\n[ \t]*(?:(pin|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|(direction|function|next_state|clocked_on|clear|preset|data_in|enable|clock_gating_integrated_cell"
    r"|clock_gate_enable_pin|clock_gate_clock_pin|clock_gate_test_pin)\s*:\s*\"?([^\";]*)\"?\s*;)")
NAME = re.compile(r"[A-Za-z_]\w*")


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.flags = collections.defaultdict(set)
        self.groups = collections.defaultdict(list)
        self.kind = None

    def pins_of(self, attribute):
        return {name for text in self.groups[attribute] for name in NAME.findall(text) if name in self.direction}

    def classify(self):
        outputs = [pin for pin, way in self.direction.items() if way == "output"]
        inputs = {pin for pin, way in self.direction.items() if way == "input"}
        if self.groups["clock_gating_integrated_cell"]:
            self.kind = "clock gate"
            self.clock = self.flags["clock_gate_clock_pin"]
            self.enables = self.flags["clock_gate_enable_pin"] | self.flags["clock_gate_test_pin"]
        elif self.groups["ff"]:
            self.kind = "flop"
            self.clock = self.pins_of("clocked_on")
            self.data = self.pins_of("next_state")
            self.asynchronous = self.pins_of("clear") | self.pins_of("preset")
            self.next_state = expression(self.groups["next_state"][0], inputs)
            self.falling = any(text.strip().startswith("!") for text in self.groups["clocked_on"])
        elif self.groups["latch"]:
            self.kind = "latch"
        elif not self.groups["statetable"] and outputs and all(pin in self.function for pin in outputs):
            self.kind = "logic"
            self.logic = {pin: expression(self.function[pin], inputs) for pin in outputs}
            self.single = len(inputs) == 1 and len(outputs) == 1


def read_liberty(flow_home, masters):
    suffixes = {m.rsplit("_", 1)[-1] for m in masters if "_ASAP7_75t_" in m}
    paths = []
    for path in sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")):
        match = re.search(r"_(LVT|RVT|SLVT|SRAM)_SS_nldm_\d+\.lib", os.path.basename(path))
        if match and FLAVOURS[match.group(1)] in suffixes:
            paths.append(path)
    if suffixes and not paths:
        fail(f"no Liberty under {flow_home}/platforms/asap7/lib/NLDM for the cells in use")

    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if name not in masters:
                continue
            cell = cells[name] = Cell(name)
            pin = None
            for match in ITEM.finditer(text, start, end):
                group, argument, attribute, value = match.groups()
                if group == "pin":
                    pin = argument.strip().strip('"')
                elif group:
                    cell.groups[group].append(argument)
                    pin = None
                elif attribute in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable",
                                   "clock_gating_integrated_cell"):
                    cell.groups[attribute].append(value)
                elif pin is None:
                    continue
                elif attribute == "direction":
                    cell.direction[pin] = value.strip()
                elif attribute == "function":
                    cell.function[pin] = value.strip()
                elif value.strip() == "true":
                    cell.flags[attribute].add(pin)
    for cell in cells.values():
        cell.classify()
    return cells


# BOOLEAN FUNCTIONS
# A small parser for Liberty functions, used to see which input a clock mux or a gate passes in
# the function mode.
def expression(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return lambda values: any(term(values) for term in terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def parse_and():
        factors = [parse_not()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_not())
        return lambda values: all(factor(values) for factor in factors)

    def parse_not():
        if peek() == "!":
            take()
            inner = parse_not()
            return lambda values: not inner(values)
        token = take()
        if token == "(":
            inner = parse_or()
            take()
        elif token in ("0", "1"):
            inner = (lambda constant: lambda values: constant)(token == "1")
        elif token in inputs:
            inner = (lambda name: lambda values: values[name])(token)
        else:
            raise ValueError(f"unknown term {token} in {text}")
        while peek() == "'":
            take()
            inner = (lambda positive: lambda values: not positive(values))(inner)
        return inner

    try:
        function = parse_or()
    except (IndexError, ValueError):
        return None
    names = sorted({name for name in NAME.findall(text) if name in inputs})
    return names, function


# NETLIST
class Design:
    def __init__(self, cells):
        self.cells = cells
        self.constants = {}
        self.unclassified = set()

    def cell(self, inst):
        master = inst.getMaster()
        if master.isBlock():
            return None
        cell = self.cells.get(master.getName())
        if cell is None or cell.kind is None:
            self.unclassified.add(master.getName())
        return cell

    def constant(self, net, depth=0):
        """The net's value in the function mode, or None if it is not constant."""
        if net is None or depth > 16:
            return None
        if net.getId() in self.constants:
            return self.constants[net.getId()]
        value = None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT" and bterm.getName() in FUNCTION_MODE:
                value = FUNCTION_MODE[bterm.getName()]
        driver = self.driver(net)
        if value is None and driver is not None:
            cell = self.cell(driver.getInst())
            if cell is not None and cell.kind == "logic" and cell.logic.get(driver.getMTerm().getName()):
                names, function = cell.logic[driver.getMTerm().getName()]
                values = {}
                for name in names:
                    values[name] = self.constant(driver.getInst().findITerm(name).getNet(), depth + 1)
                if all(v is not None for v in values.values()):
                    value = int(function(values))
        self.constants[net.getId()] = value
        return value

    @staticmethod
    def driver(net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        return drivers[0] if len(drivers) == 1 else None

    def relevant(self, inst, parsed):
        """The inputs of a function that still matter in the function mode, with the values of
        the constant ones."""
        names, function = parsed
        fixed = {name: self.constant(inst.findITerm(name).getNet()) for name in names}
        free = [name for name in names if fixed[name] is None]
        if len(free) > 8:
            return free, fixed, free
        relevant = []
        for name in free:
            others = [other for other in free if other != name]
            for bits in itertools.product((0, 1), repeat=len(others)):
                values = dict(fixed, **dict(zip(others, bits)))
                if function(dict(values, **{name: 0})) != function(dict(values, **{name: 1})):
                    relevant.append(name)
                    break
        return relevant, fixed, free

    def passed_input(self, inst, cell, pin):
        """The one input that a logic cell's output follows in the function mode, and whether it
        is inverted, or None."""
        if cell.logic.get(pin) is None:
            return None
        _, function = cell.logic[pin]
        relevant, fixed, free = self.relevant(inst, cell.logic[pin])
        if len(relevant) != 1 or len(free) > 8:
            return None
        name = relevant[0]
        outcomes = set()
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(fixed, **dict(zip(free, bits)))
            outcomes.add(function(values) == values[name])
        if len(outcomes) != 1:
            return None
        return name, not outcomes.pop()

    def clock_root(self, inst, cell):
        """The port or cell output that a flop's clock comes from, and whether it captures on the
        root's falling edge. Clock buffers, clock gates and the test muxes are passed."""
        if len(cell.clock) != 1:
            return f"{len(cell.clock)} clock pins", False
        net = inst.findITerm(next(iter(cell.clock))).getNet()
        falling = cell.falling
        for _ in range(256):
            if net is None:
                return "undriven", falling
            ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
            if ports:
                return ports[0], falling
            driver = self.driver(net)
            if driver is None:
                return f"net {net.getName()}", falling
            source = driver.getInst()
            source_cell = self.cell(source)
            output = driver.getMTerm().getName()
            if source_cell is not None and source_cell.kind == "clock gate":
                net = source.findITerm(next(iter(source_cell.clock))).getNet()
                continue
            if source_cell is not None and source_cell.kind == "logic":
                passed = self.passed_input(source, source_cell, output)
                if passed:
                    net = source.findITerm(passed[0]).getNet()
                    falling ^= passed[1]
                    continue
            return f"{source.getName()}/{output}", falling
        return "loop", falling

    def fan_out(self, nets):
        """Endpoints that the nets reach through combinational cells, as (kind, name, inst, pin,
        straight), straight being True when only buffers and inverters lie on the way."""
        endpoints = {}
        seen = {}
        queue = collections.deque((net, True) for net in nets)
        while queue:
            net, straight = queue.popleft()
            if net is None or seen.get(net.getId()) in (True, straight):
                continue
            seen[net.getId()] = straight
            for bterm in net.getBTerms():
                if bterm.getIoType() != "INPUT":
                    endpoints.setdefault(bterm.getName(), ["output ports", bterm.getName(), None, None, False])
                    endpoints[bterm.getName()][4] |= straight
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                cell = self.cell(inst)
                if inst.getMaster().isBlock():
                    kind = "macro pins"
                elif cell is None or cell.kind is None:
                    kind = "unclassified pins"
                elif cell.kind == "logic":
                    for output in cell.logic:
                        queue.append((inst.findITerm(output).getNet(), straight and cell.single))
                    continue
                elif cell.kind == "clock gate":
                    kind = "clock gate enables" if pin in cell.enables else "clock pins"
                elif cell.kind == "latch":
                    kind = "latch pins"
                elif pin in cell.asynchronous:
                    kind = "asynchronous pins"
                elif pin in cell.clock:
                    kind = "clock pins"
                elif pin in cell.data and cell.next_state and pin not in self.relevant(inst, cell.next_state)[0]:
                    kind = "scan inputs"
                elif pin in cell.data and cell.asynchronous:
                    kind = "reset flop inputs"
                elif pin in cell.data:
                    kind = "register inputs"
                else:
                    kind = "unclassified pins"
                name = f"{inst.getName()}/{pin}"
                endpoints.setdefault(name, [kind, name, inst, pin, False])
                endpoints[name][4] |= straight
        return [tuple(endpoint) for endpoint in endpoints.values()]


def tally(endpoints):
    counts = collections.Counter(kind for kind, *_ in endpoints)
    return ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts, key=lambda k: (-counts[k], k)))


def examples(endpoints, count=4):
    """The first name of each kind, most common kind first, then more of the first kind."""
    by_kind = collections.defaultdict(list)
    for kind, name, *_ in endpoints:
        by_kind[kind].append(name)
    kinds = sorted(by_kind, key=lambda k: (-len(by_kind[k]), k))
    names = [by_kind[kind][0] for kind in kinds]
    names += by_kind[kinds[0]][1:] if kinds else []
    return ", ".join(names[:count])


def stem(names):
    prefix = os.path.commonprefix(names)
    if len(names) > 1 and "." in prefix:
        return prefix.rsplit(".", 1)[0]
    return re.sub(r"\$.*", "", names[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{args.odb} holds no block")
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    design = Design(read_liberty(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), masters))
    failures = []

    # RESET PORTS
    # A plain two-flop synchronizer may take a reset port on its first stage's D, through
    # buffers and inverters alone. Only the pin that a flop captures with scan_en at 0 counts as
    # its D. A reset that reaches SI or SE fails, because shift would capture it unretimed.
    asynchronous = {}
    for port in RESET_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            failures.append(f"no port {port} or no net on it")
            continue
        endpoints = design.fan_out([bterm.getNet()])
        first_stages = []
        wrong = []
        for endpoint in endpoints:
            kind, name, inst, pin, straight = endpoint
            if kind == "asynchronous pins":
                asynchronous.setdefault(inst.getName(), (inst, port))
            elif kind == "register inputs" and straight:
                first_stages.append(endpoint)
            else:
                wrong.append(endpoint)
        reset_cells = {inst.getName() for kind, _, inst, *_ in endpoints if kind == "asynchronous pins"}
        listed = f" ({examples(first_stages)})" if first_stages else ""
        print(f"{port}: reaches {len(reset_cells)} reset flops and {len(first_stages)} plain synchronizer "
              f"first stages{listed}")
        if not reset_cells:
            failures.append(f"{port} reaches no asynchronous set or reset pin")
        if wrong:
            failures.append(f"{port} reaches {len(wrong)} endpoints other than reset pins and "
                            f"synchronizer first stages: {tally(wrong)} ({examples(wrong)})")

    # SYNCHRONIZER OUTPUTS
    # Reset flops that feed one another's D are one synchronizer. Between them they may reach the
    # D of exactly one flop without reset pins, the flop that retimes the reset.
    reach = {}
    links = collections.defaultdict(set)
    for name, (inst, _) in asynchronous.items():
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        reach[name] = design.fan_out(nets)
        for kind, _, target, *_ in reach[name]:
            if kind == "reset flop inputs" and target.getName() in asynchronous:
                links[name].add(target.getName())
                links[target.getName()].add(name)

    groups = []
    placed = set()
    for name in sorted(asynchronous):
        if name in placed:
            continue
        members = []
        pending = [name]
        while pending:
            member = pending.pop()
            if member in placed:
                continue
            placed.add(member)
            members.append(member)
            pending.extend(links[member])
        groups.append(sorted(members))
    if not groups:
        failures.append("no reset synchronizer found")

    for members in groups:
        label = stem(members)
        ports = sorted({asynchronous[m][1] for m in members})
        feeds = {m for m in members if any(kind == "reset flop inputs" for kind, *_ in reach[m])}
        last = [m for m in members if m not in feeds] or members[-1:]
        endpoints = [e for m in members for e in reach[m]]
        outside = [e for e in endpoints if e[0] == "reset flop inputs" and e[2].getName() not in asynchronous]
        retiming = [e for e in endpoints if e[0] == "register inputs"]
        wrong = [e for e in endpoints if e[0] not in ("reset flop inputs", "register inputs")] + outside
        if len(retiming) != 1 or wrong:
            failures.append(f"{label} from {' and '.join(ports)}, last stage {last[0]}, drives "
                            f"{tally(retiming + wrong) or 'nothing'} directly, where the D of exactly one "
                            f"retiming flop is allowed ({examples(retiming + wrong)})")
            continue

        # CLOCK OF THE RETIMING FLOP
        _, _, flop, pin, _ = retiming[0]
        flop_cell = design.cell(flop)
        roots = {}
        for inst in [asynchronous[m][0] for m in members] + [flop]:
            root, falling = design.clock_root(inst, design.cell(inst))
            roots[inst.getName()] = f"{root} {'falling' if falling else 'rising'}"
        clock = roots[flop.getName()]
        print(f"synchronizer {label} ({', '.join(ports)}): {len(members)} reset flops, last {last[0]}, "
              f"retimed by {flop.getName()} ({flop_cell.name} {pin}) on {clock}, endpoints: {tally(endpoints)}")
        others = sorted({root for root in roots.values() if root != clock})
        if others:
            failures.append(f"{label}: retiming flop {flop.getName()} is clocked from {clock}, "
                            f"its synchronizer from {', '.join(others)}")

    # VERDICT
    if design.unclassified:
        failures.append(f"cells of no known kind on the reset paths: {', '.join(sorted(design.unclassified)[:5])}")
    for failure in failures:
        print(f"FAIL reset retime: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS reset retime: {len(groups)} synchronizers from {' and '.join(RESET_PORTS)}, each retimed "
          f"by exactly one flop of its own clock before any logic")


if __name__ == "__main__":
    main()

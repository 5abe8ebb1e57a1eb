import argparse
import os
import re
import sys

import odb

STAGE_1 = re.compile(r"\.stage_1(\\?\[\d+\\?\])?\$")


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


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_buffer_or_inverter(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def same(a, b):
    return a is not None and b is not None and a.getId() == b.getId()


def master_name(inst):
    return inst.getMaster().getName()


# CHAIN TRACE

def scan_loads(net):
    """Scan inputs that a net reaches through buffers."""
    loads = []
    nets = [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                loads.append(inst)
            elif is_buffer(master_name(inst)) and pin == "A" and inst.findITerm("Y").getNet():
                nets.append(inst.findITerm("Y").getNet())
    return loads


def reaches_port(net, port):
    """True if a net reaches an output port through buffers."""
    nets = [net]
    while nets:
        net = nets.pop()
        if any(b.getName() == port for b in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() and is_buffer(master_name(inst)) and iterm.getMTerm().getName() == "A":
                if inst.findITerm("Y").getNet():
                    nets.append(inst.findITerm("Y").getNet())
    return False


def trace_chains(block, chains):
    """Each chain from scan_in[i] to scan_out[i]: (flops, problem or None)."""
    traced = []
    limit = sum(1 for inst in block.getInsts() if is_scan_flop(master_name(inst))) + 1
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        flops = []
        problem = None
        while True:
            if net is None:
                problem = "unconnected net"
                break
            loads = scan_loads(net)
            if flops and reaches_port(net, f"scan_out[{chain}]"):
                if loads:
                    problem = f"{flops[-1]} feeds scan_out[{chain}] and {len(loads)} scan inputs"
                break
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs after {flops[-1] if flops else f'scan_in[{chain}]'}"
                break
            inst = loads[0]
            if not is_scan_flop(master_name(inst)):
                problem = f"{inst.getName()} ({master_name(inst)}) is not a scan flop"
                break
            flops.append(inst.getName())
            if len(flops) > limit:
                problem = "loop"
                break
            net = inst.findITerm("QN").getNet()
        traced.append((flops, problem))
    return traced


# CLOCK DOMAINS AND SYNCHRONIZERS

def clock_source(net, test_mode, cache):
    start = net.getId() if net else None
    if start in cache:
        return cache[start]
    source = "loop"
    for _ in range(64):
        if net is None:
            source = "undriven"
            break
        if net.getBTerms():
            source = net.getBTerms()[0].getName()
            break
        out = driver(net)
        if out is None:
            source = "undriven"
            break
        inst = out.getInst()
        master = master_name(inst)
        if is_buffer_or_inverter(master):
            net = inst.findITerm("A").getNet()
        elif master.startswith("ICG") or is_flop(master):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("AO22") and same(inst.findITerm("B2").getNet(), test_mode):
            net = inst.findITerm("A1").getNet()
        elif master.startswith("AO22") and same(inst.findITerm("A2").getNet(), test_mode):
            net = inst.findITerm("B1").getNet()
        else:
            source = f"{inst.getName()}/{out.getMTerm().getName()}"
            break
    cache[start] = source
    return source


def source_flop(net):
    for _ in range(16):
        if net is None or net.getBTerms():
            return None
        out = driver(net)
        if out is None:
            return None
        inst = out.getInst()
        if is_flop(master_name(inst)):
            return inst
        if not is_buffer_or_inverter(master_name(inst)):
            return None
        net = inst.findITerm("A").getNet()
    return None


def data_loads(net):
    """Flops whose D a net reaches through buffers and inverters, and its other loads. Scan
    inputs and scan outputs are not counted."""
    flops = []
    others = 0
    nets = [net]
    while nets:
        net = nets.pop()
        others += sum(1 for b in net.getBTerms() if not b.getName().startswith("scan_out["))
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = master_name(inst)
            pin = iterm.getMTerm().getName()
            if is_flop(master) and pin == "D":
                flops.append(inst)
            elif is_flop(master) and pin == "SI":
                continue
            elif is_buffer_or_inverter(master) and pin == "A" and inst.findITerm("Y").getNet():
                nets.append(inst.findITerm("Y").getNet())
            else:
                others += 1
    return flops, others


def synchronizers(block):
    """Stage lists, first stage first, and the named stages that are not clean synchronizers."""
    test_mode = block.findBTerm("test_mode").getNet()
    cache = {}
    scan = [inst for inst in block.getInsts() if is_scan_flop(master_name(inst))]
    domain = {inst.getName(): clock_source(inst.findITerm("CLK").getNet(), test_mode, cache) for inst in scan}

    named = [inst for inst in scan if STAGE_1.search(inst.getName())]
    named_names = {inst.getName() for inst in named}
    candidates = []
    for inst in scan:
        if STAGE_1.search(inst.getName()):
            continue
        source = source_flop(inst.findITerm("D").getNet())
        if source is None:
            continue
        source_clock = domain.get(source.getName()) or clock_source(source.findITerm("CLK").getNet(), test_mode, cache)
        if source_clock != domain[inst.getName()]:
            candidates.append(inst)

    following = {}
    broken = []
    for inst in named + candidates:
        flops, others = data_loads(inst.findITerm("QN").getNet())
        clean = len(flops) == 1 and others == 0 and flops[0].getName() in domain
        if inst.getName() in named_names:
            if len(flops) == 1:
                following[inst.getName()] = flops[0].getName()
            if not clean:
                broken.append(inst.getName())
        elif clean:
            following[inst.getName()] = flops[0].getName()

    later = set(following.values())
    groups = []
    for first in following:
        if first in later:
            continue
        stages = [first]
        while stages[-1] in following:
            stages.append(following[stages[-1]])
        groups.append(stages)
    return groups, broken


# REPORT

def read_report(path):
    report = {"chains": {}, "sync": [], "off": [], "flops": {}, "header": None}
    problems = []
    try:
        lines = open(path).readlines()
    except OSError as error:
        return report, [f"cannot read it ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "design" and len(words) >= 4:
            report["header"] = dict(zip(words[::2], words[1::2]))
        elif words[0] == "chain" and len(words) == 12:
            report["chains"][int(words[1])] = dict(zip(words[2::2], words[3::2]))
        elif words[0] == "sync" and len(words) >= 3:
            report["sync"].append(words[1:])
        elif words[0] == "off" and len(words) >= 3:
            report["off"].append(words[1])
        elif words[0] == "flop" and len(words) == 6:
            report["flops"].setdefault(int(words[1]), []).append((int(words[2]), words[3]))
        else:
            problems.append(f"line {number} not understood: {line.strip()[:80]}")
    if report["header"] is None:
        problems.append("no design line")
    if not report["chains"]:
        problems.append("no chain lines")
    if not report["flops"]:
        problems.append("no flop lines")
    return report, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("report")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--faults", help="Python file whose apply(block) damages the database first")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"FAIL database: no file {args.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.faults:
        faults = {}
        exec(open(args.faults).read(), faults)
        faults["apply"](block)
    checks = Checks()
    run(block, args, checks)
    print(f"check_chains: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


def run(block, args, checks):
    report, problems = read_report(args.report)
    checks.expect("report", not problems, f"{args.report}: {'; '.join(problems[:3]) or 'every line read'}")

    # CHAINS IN THE DATABASE
    ports = sum(1 for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName()))
    checks.expect("chain count", ports == args.chains and len(report["chains"]) == args.chains,
                  f"{ports} scan_in ports, {len(report['chains'])} chains in the report, {args.chains} wanted")

    traced = trace_chains(block, ports)
    broken = [f"chain {c}: {problem}" for c, (_, problem) in enumerate(traced) if problem]
    checks.expect("chain trace", not broken,
                  f"{len(broken)} of {ports} chains do not run from scan_in to scan_out through scan flops {broken[:3]}")

    different = []
    for chain, (flops, _) in enumerate(traced):
        listed = [name for _, name in sorted(report["flops"].get(chain, []))]
        if flops != listed:
            at = next((i for i, (a, b) in enumerate(zip(flops, listed)) if a != b), min(len(flops), len(listed)))
            different.append(f"chain {chain} from position {at} ({len(flops)} in database, {len(listed)} in report)")
    checks.expect("report order", not different, f"{len(different)} chains differ from the report {different[:3]}")

    lengths = [len(flops) for flops, _ in traced]
    checks.expect("balance", lengths and max(lengths) - min(lengths) <= 1,
                  f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")

    # SCAN ENABLES
    # The shift constraints make the D pins of the APB scan flops false because scan_en, held at 1,
    # reaches every SE pin. Each SE net must lead back to the scan_en port through buffers only.
    enable = block.findBTerm("scan_en")
    loose = []
    for inst in block.getInsts():
        if not is_scan_flop(master_name(inst)):
            continue
        net = inst.findITerm("SE").getNet()
        for _ in range(64):
            if net is None or net.getBTerms():
                break
            source = driver(net)
            if source is None or not is_buffer(master_name(source.getInst())):
                net = None
                break
            net = source.getInst().findITerm("A").getNet()
        if net is None or not any(same(b, enable) for b in net.getBTerms()):
            loose.append(inst.getName())
    checks.expect("scan enables", enable is not None and not loose,
                  f"{len(loose)} scan flops whose SE is not reached from scan_en through buffers alone {loose[:2]}")

    # COVERAGE
    scan = {inst.getName() for inst in block.getInsts() if is_scan_flop(master_name(inst))}
    seen = {}
    for chain, (flops, _) in enumerate(traced):
        for name in flops:
            seen.setdefault(name, []).append(chain)
    missing = sorted(scan - set(seen))
    repeated = sorted(name for name, chains in seen.items() if len(chains) > 1)
    checks.expect("coverage", not missing and not repeated,
                  f"{len(scan)} scan flops, {len(missing)} on no chain {missing[:2]}, {len(repeated)} on several {repeated[:2]}")

    # FLOPS THAT STAY OFF
    # Their outputs must reach no scan input, and none of them may stand on a chain.
    off = [inst for inst in block.getInsts() if master_name(inst).startswith("DFFASRHQN")
           or (is_flop(master_name(inst)) and inst.getName().startswith("u_clock_reset.u_clock_divider."))]
    feeding = [inst.getName() for inst in off if inst.findITerm("QN").getNet() and scan_loads(inst.findITerm("QN").getNet())]
    on_chain = [inst.getName() for inst in off if inst.getName() in seen]
    checks.expect("off-chain flops", off and not feeding and not on_chain,
                  f"{len(off)} reset-synchronizer and divider flops, {len(feeding)} feed a scan input {feeding[:2]}, "
                  f"{len(on_chain)} on a chain")

    # SYNCHRONIZERS
    groups, unclean = synchronizers(block)
    position = {}
    for chain, (flops, _) in enumerate(traced):
        for index, name in enumerate(flops):
            position[name] = (chain, index)
    split = []
    for stages in groups:
        places = [position.get(name) for name in stages]
        first = places[0]
        if None in places or any(p != (first[0], first[1] + i) for i, p in enumerate(places)):
            split.append(stages[0])
    checks.expect("synchronizer order", groups and not split and not unclean,
                  f"{len(groups)} synchronizers, {len(split)} not adjacent and in order {split[:2]}, "
                  f"{len(unclean)} named first stages that feed more than their next stage {unclean[:2]}")

    listed = sorted(tuple(stages) for stages in report["sync"])
    found = sorted(tuple(stages) for stages in groups)
    checks.expect("synchronizer list", listed == found,
                  f"{len(found)} found in the database, {len(listed)} in the report")

    not_last = {name for stages in groups for name in stages[:-1]}
    bad_ends = [f"chain {c}: {flops[-1]}" for c, (flops, _) in enumerate(traced) if flops and flops[-1] in not_last]
    checks.expect("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a stage other than the last {bad_ends[:2]}")


if __name__ == "__main__":
    main()

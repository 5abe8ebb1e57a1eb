# Bad input for scripts/check_chains.py: one fault of each kind that it must catch.
import odb


def si_loads(net):
    loads = []
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            loads.append(iterm)
        elif iterm.getInst().getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
            loads += si_loads(iterm.getInst().findITerm("Y").getNet())
    return loads


def port_load(block, chain):
    """The input that scan_out[chain] is fed from: its first buffer's input, or the port itself."""
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    load = block.findBTerm(f"scan_out[{chain}]")
    while True:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return load
        load = driver.getInst().findITerm("A")
        net = load.getNet()


def chains(block):
    orders = {}
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]"):
        order = []
        loads = si_loads(block.findBTerm(f"scan_in[{chain}]").getNet())
        while len(loads) == 1:
            order.append(loads[0].getInst())
            loads = si_loads(order[-1].findITerm("QN").getNet())
        orders[chain] = order
        chain += 1
    return orders


def rewire(load, net):
    load.disconnect()
    load.connect(net)


def apply(block):
    orders = chains(block)
    where = {inst.getName(): (chain, index) for chain, order in orders.items() for index, inst in enumerate(order)}
    swap_chain, swap_index = where["u_apb_regs.u_sync_snapshot_request.stage_1$_DFF_P_"]
    request_chain, request_index = where["u_apb_regs.u_sync_request.stage_1$_DFF_P_"]
    spare = [c for c, order in orders.items() if not any(".u_sync_" in inst.getName() for inst in order)]

    # Synchronizer stages swapped
    order = orders[swap_chain]
    first, second = order[swap_index], order[swap_index + 1]
    incoming = first.findITerm("SI").getNet()
    following = (order[swap_index + 2].findITerm("SI") if swap_index + 2 < len(order)
                 else port_load(block, swap_chain))
    rewire(second.findITerm("SI"), incoming)
    rewire(first.findITerm("SI"), second.findITerm("QN").getNet())
    rewire(following, first.findITerm("QN").getNet())

    # A chain cut after a first stage, which leaves the rest of it on no chain
    rewire(port_load(block, request_chain), orders[request_chain][request_index].findITerm("QN").getNet())
    orders[request_chain][request_index + 1].findITerm("SI").disconnect()

    # One flop moved from the end of a chain to the end of another
    short, long = spare[0], spare[1]
    moved = orders[short][-1]
    rewire(port_load(block, short), orders[short][-2].findITerm("QN").getNet())
    rewire(moved.findITerm("SI"), orders[long][-1].findITerm("QN").getNet())
    rewire(port_load(block, long), moved.findITerm("QN").getNet())

    # A reset synchronizer stage feeding the head of a chain
    reset_stage = block.findInst("u_clock_reset.u_reset_f.stage_1$_DFF_PN1_")
    rewire(orders[spare[2]][0].findITerm("SI"), reset_stage.findITerm("QN").getNet())

    # A scan enable taken from a functional net
    flop = orders[spare[3]][0]
    rewire(flop.findITerm("SE"), flop.findITerm("QN").getNet())
